# ============================================================================
# cts_repair.tcl
# Setup or hold repair on the built clock trees
# ============================================================================

# With two corners loaded, the forwarded clock's latency mixes them and the
# transmit pins read 3 ns short. Setup is therefore repaired with the slow
# corner alone, and hold afterwards with both, so that a hold buffer never
# costs setup at the slow corner.
set phase $::env(REPAIR_PHASE)
set ::env(TIMING_CORNERS) [expr {$phase eq "setup" ? "slow" : "slow fast"}]

read_db $::env(INPUT_ODB)
set ::clock_tree_built 1
source flow/scripts/timing_setup.tcl
source flow/scripts/routing_layers.tcl
source flow/scripts/mixed_corners.tcl
source flow/scripts/buffer_chains.tcl

set_propagated_clock [all_clocks]
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}
unset_dont_touch [get_cells *.u_stage1]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Setup reads about 0.6 ns worse at global route than here, so setup is
# repaired with margin. Extracted wires load more than the estimate, so slew
# and capacitance are repaired with 20 % to spare. The hold margin covers the
# spread between the placement estimate and extraction.
if {$phase eq "setup"} {
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.3 -repair_tns 100 -verbose
  if {[remove_buffer_chains]} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 0.3 -repair_tns 100 -sequence "unbuffer,sizeup,swap,clone" -verbose
  }
  # The transmit pins miss hold only at the slow corner, where the forwarded
  # clock's delay line is longest, and only a session of one corner sees them.
  repair_timing -hold -hold_margin 0.1 -verbose
} else {
  repair_timing -hold -hold_margin 0.1 -verbose
}

# ----------------------------------------------------------------------------
# Legalization and reports
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

write_db $::env(OUTPUT_ODB)
