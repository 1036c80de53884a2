# =============================================================================
# gfr_chip_func.sdc
# Functional mode constraints of gfr_chip
# =============================================================================

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Functional mode: the reset synchronizers are in use and every scan
# flip-flop takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name core_clk   -period 8.51 [get_ports core_clk]
create_clock -name rx_clk     -period 10.0 [get_ports rx_clk]
create_clock -name tx_ref_clk -period 10.0 [get_ports tx_ref_clk]

# Forwarded clock: tx_ref_clk through its delay line and output pad. The
# transmit pins are timed from its edge at the port, so its latency must be
# propagated wherever this file is read.
create_generated_clock -name tx_clk -source [get_ports tx_ref_clk] -divide_by 1 [get_ports tx_clk]

set_clock_uncertainty -setup 0.256 [get_clocks core_clk]
set_clock_uncertainty -setup 0.300 [get_clocks {rx_clk tx_ref_clk tx_clk}]
set_clock_uncertainty -hold  0.050 [all_clocks]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The monitor has one provisional view, so it gets twice the margin.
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

# The link budgets count from the clock edge at its pin. The port registers
# sit on clock branches of their own, so no tree mean is used.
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
# Scan ports
# -----------------------------------------------------------------------------

set_output_delay -clock core_clk -max 0.0 [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {scan_out[*]}]

# scan_in carries chain data alone, which no register takes while scan_en is
# low, so it is bounded like an asynchronous pin, with no budget and no hold.
# scan_out is held low by its scan_en gate in this mode. Before the chains are
# stitched the pins reach nothing.
if {[llength [get_pins -quiet */SCD]]} {
  set_max_delay 8.5 -ignore_clock_latency -from [get_ports {scan_in[*]}]
  set_false_path -hold -from [get_ports {scan_in[*]}]
}

# -----------------------------------------------------------------------------
# Status
# -----------------------------------------------------------------------------

# The status flags are held until cleared and read by the payload at any
# time, with no clock. Their path from the flag registers is bounded instead.
set_max_delay 8.5 -ignore_clock_latency -to [get_ports {status[*]}]

# -----------------------------------------------------------------------------
# Reset
# -----------------------------------------------------------------------------

# rst_n is asynchronous. It reaches only the reset synchronizers, whose
# second stage removes any timing relation, so only its spread is bounded.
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

# A chain passes from one domain or clock edge to the next through a lockup
# latch. With scan_en low (case analysis above) no flip-flop takes its scan
# input, so the hop behind each latch is bounded like a crossing and has no
# hold check. scripts/check_floorplan.tcl proves that every SCE pin follows
# the scan_en pad through buffers alone. The latches exist only once the
# chains are stitched.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches]} {
  set_max_delay 8.5 -ignore_clock_latency -from $lockup_latches -to [get_pins */SCD]
  set_false_path -hold -from $lockup_latches -to [get_pins */SCD]
}
