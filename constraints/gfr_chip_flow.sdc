# =============================================================================
# gfr_chip_flow.sdc
# Implementation flow constraints of gfr_chip
# =============================================================================

# test_mode and scan_en have no case analysis here, so that the flow times
# the scan and reset bypass paths beside the functional ones and repairs
# their hold too. The sign-off files hold them at each mode's values.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name core_clk   -period 8.51 [get_ports core_clk]
create_clock -name rx_clk     -period 10.0 [get_ports rx_clk]
create_clock -name tx_ref_clk -period 10.0 [get_ports tx_ref_clk]

create_generated_clock -name tx_clk -source [get_ports tx_ref_clk] -divide_by 1 [get_ports tx_clk]

# The transmit pins are timed against the forwarded clock at its port, which
# lies behind a delay line and an output pad. Propagate that family from the
# start, or placement sees a 4 ns miss that the clock tree takes back.
set_propagated_clock [get_clocks {tx_ref_clk tx_clk}]

set_clock_uncertainty -setup 0.256 [get_clocks core_clk]
set_clock_uncertainty -setup 0.300 [get_clocks {rx_clk tx_ref_clk tx_clk}]
set_clock_uncertainty -hold  0.050 [all_clocks]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

set_timing_derate -cell_delay -early 0.90 [get_lib_cells */ts_monitor]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */ts_monitor]

# The analog pads have a typical view only, so they get the same margin.
set_timing_derate -cell_delay -early 0.90 [get_cells {u_pad_avdd u_pad_avss}]
set_timing_derate -cell_delay -late  1.10 [get_cells {u_pad_avdd u_pad_avss}]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]

set_load 10.0 [all_outputs]
set_load  4.0 [get_ports rx_ready]

# -----------------------------------------------------------------------------
# Receive link
# -----------------------------------------------------------------------------

set rx_inputs [get_ports {rx_data[*] rx_valid rx_sol}]
set_input_delay  -clock rx_clk -max  4.5 $rx_inputs
set_input_delay  -clock rx_clk -min  1.0 $rx_inputs

set_output_delay -clock rx_clk -max  5.0 [get_ports rx_ready]
set_output_delay -clock rx_clk -min -1.0 [get_ports rx_ready]

# -----------------------------------------------------------------------------
# Transmit link
# -----------------------------------------------------------------------------

set tx_outputs [get_ports {tx_data[*] tx_valid tx_sol}]
set_output_delay -clock tx_clk -max  4.0 $tx_outputs
set_output_delay -clock tx_clk -min -1.0 $tx_outputs

set_input_delay  -clock tx_clk -max  5.0 [get_ports tx_ready]
set_input_delay  -clock tx_clk -min  0.0 [get_ports tx_ready]

# -----------------------------------------------------------------------------
# Test ports
# -----------------------------------------------------------------------------

# test_mode and scan_en are set for a whole test session or a whole shift
# and capture sequence, and each sign-off mode holds them by case analysis,
# so their own transitions are never timed. They are still buffered as
# ordinary nets.
set_false_path -from [get_ports {test_mode scan_en}]

# The scan pins carry chain data alone and are bounded as in the functional
# mode. Shift mode times them against the tester's 40 ns period.
set_output_delay -clock core_clk -max 0.0 [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {scan_out[*]}]
if {[llength [get_pins -quiet */SCD]]} {
  set_max_delay 8.5 -ignore_clock_latency -from [get_ports {scan_in[*]}]
  set_false_path -hold -from [get_ports {scan_in[*]}]
  set_max_delay 8.5 -ignore_clock_latency -to [get_ports {scan_out[*]}]
  set_false_path -hold -to [get_ports {scan_out[*]}]
}

# A chain passes from one domain or clock edge to the next through a lockup
# latch, whose transparent half period covers the hold of the next flop.
# The hop behind each latch is bounded like a crossing.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches]} {
  set_max_delay 8.5 -ignore_clock_latency -from $lockup_latches -to [get_pins */SCD]
  set_false_path -hold -from $lockup_latches -to [get_pins */SCD]
}

# -----------------------------------------------------------------------------
# Status
# -----------------------------------------------------------------------------

# The status flags are held until cleared and read with no clock.
set_max_delay 8.5 -ignore_clock_latency -to [get_ports {status[*]}]

# -----------------------------------------------------------------------------
# Reset
# -----------------------------------------------------------------------------

# rst_n is asynchronous. In shift mode it reaches every register's clear pin
# through the synchronizer bypass, so its whole tree is bounded.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------

# Gray pointers and quasi-static flags enter a domain at a synchronizer's
# first stage. Hold has no meaning there, and the data path must stay
# shorter than a period of either clock.
set sync_inputs [get_pins *.bit_sync*.u_stage1/D]
set_max_delay 8.5 -ignore_clock_latency -to $sync_inputs
set_false_path -hold -to $sync_inputs

# FIFO words are read in the other domain straight from the storage
# registers, which stay still from their write until the Gray pointer that
# covers them has passed its synchronizer.
set rx_storage [get_cells u_core.u_rx_link.u_fifo.entry*.value*]
set_max_delay 8.5 -ignore_clock_latency -from $rx_storage -to [get_clocks core_clk]
set_false_path -hold -from $rx_storage -to [get_clocks core_clk]
set tx_storage [get_cells u_core.u_tx_link.u_fifo.entry*.value*]
set_max_delay 8.5 -ignore_clock_latency -from $tx_storage -to [get_clocks tx_ref_clk]
set_false_path -hold -from $tx_storage -to [get_clocks tx_ref_clk]

# -----------------------------------------------------------------------------
# Scan chain hops between domains
# -----------------------------------------------------------------------------

# A chain passes from one domain to the next through a lockup latch, which
# gives the hop half a shift cycle of hold in shift mode. The functional
# clocks here are unrelated, so such a hop is bounded like a crossing. The
# scan pins exist only once the chains are stitched: read this file again
# after that step.
set scan_pins [get_pins -quiet */SCD]
if {[llength $scan_pins]} {
  foreach launch {core_clk rx_clk tx_ref_clk} {
    foreach capture {core_clk rx_clk tx_ref_clk} {
      if {$launch eq $capture} continue
      set_max_delay 8.5 -ignore_clock_latency -from [get_clocks $launch] -through $scan_pins -to [get_clocks $capture]
      set_false_path -hold -from [get_clocks $launch] -through $scan_pins -to [get_clocks $capture]
    }
  }
}
