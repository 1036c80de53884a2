# ============================================================================
# mixed_corners.tcl
# Transmit pins out of sessions with two corners
# ============================================================================

# With slow and fast loaded together, the forwarded clock tx_clk takes its
# latency from both, and the transmit pins read about 4 ns short for setup
# and hold. Repair in such a session would chase those paths, so they are
# cut here and judged in single-corner sessions, as sign-off does.
if {[llength $::env(TIMING_CORNERS)] > 1} {
  set_false_path -to   [get_ports {tx_data[*] tx_valid tx_sol}]
  set_false_path -from [get_ports tx_ready]
}
