# ============================================================================
# global_route.tcl
# Global routing, antenna repair and timing repair on routes
# ============================================================================

read_db $::env(INPUT_ODB)

set ::env(TIMING_CORNERS) "slow fast"
set ::clock_tree_built 1
source flow/scripts/timing_setup.tcl
source flow/scripts/routing_layers.tcl
source flow/scripts/mixed_corners.tcl
source flow/scripts/buffer_chains.tcl

set_propagated_clock [all_clocks]
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}
unset_dont_touch [get_cells *.u_stage1]

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Metal2 holds the SRAM pins and most cell pins, so it keeps the most room
# for the detailed router.
set_global_routing_layer_adjustment Metal1 0.80
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

pin_access
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $::env(REPORTS)/12_congestion.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Diodes go in first, so that the repairs below see their load. Each is
# planned with a margin on every ratio, since the detailed router's wires
# differ from the global routes.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
global_connect

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# Extracted wires load more than the global routes, so slew and capacitance
# are repaired with 20 % to spare
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
if {[remove_buffer_chains]} {
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -sequence "unbuffer,sizeup,swap,clone" -verbose
}
# The router's incremental maze stopped hold repair on global-route
# parasitics (GRT-0183, heap underflow, on a scan net across an SRAM row).
# Hold is repaired on the same parasitics read back from a file, with new
# nets estimated from placement, inside an incremental routing session, so
# that the new cells are routed once legal.
set hold_spef $::env(REPORTS)/12_hold_func.spef
estimate_parasitics -global_routing -spef_file $hold_spef
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $hold_spef]_$corner.spef
}
global_route -start_incremental
repair_timing -hold -hold_margin 0.05 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/12_congestion_repair.rpt

check_placement -verbose
check_antennas -report_file $::env(REPORTS)/12_antennas.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $::env(OUTPUT_ODB)
