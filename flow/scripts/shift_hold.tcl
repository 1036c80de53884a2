# ============================================================================
# shift_hold.tcl
# Hold repair of the scan shift mode on global routes
# ============================================================================

# In shift mode the three clocks shift in phase, so paths between their
# domains and every scan hop are timed for hold, which the flow constraints
# leave out. They are repaired here with the shift constraints, at the slow
# and fast corners.
read_db $::env(INPUT_ODB)

set ::env(TIMING_CORNERS) "slow fast"
set ::clock_tree_built 1
source flow/scripts/timing_setup.tcl
source flow/scripts/routing_layers.tcl
source flow/scripts/mixed_corners.tcl

set_propagated_clock [all_clocks]
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}
unset_dont_touch [get_cells *.u_stage1]

estimate_parasitics -global_routing
report_worst_slack -min -digits 3

# Global-route parasitics from a file, as in global_route.tcl (GRT-0183)
set hold_spef $::env(REPORTS)/12_hold_shift.spef
estimate_parasitics -global_routing -spef_file $hold_spef
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $hold_spef]_$corner.spef
}
global_route -start_incremental
repair_timing -hold -hold_margin 0.05 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/12_congestion_shift.rpt
global_connect

check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -min -digits 3

write_db $::env(OUTPUT_ODB)
