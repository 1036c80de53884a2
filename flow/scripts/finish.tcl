# ============================================================================
# finish.tcl
# Antenna round, extraction and final reports
# ============================================================================

read_db $::env(INPUT_ODB)
source flow/scripts/routing_layers.tcl

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Each round of diodes needs another detailed route, so a round runs only
# where the routed design still breaks a ratio.
set_thread_count 8
set violations [check_antennas -report_file $::env(REPORTS)/14_antennas_before.rpt]
if {$violations > 0} {
  # The fill cells leave no room for diodes, so they come out for the round
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -droute_end_iter 64 -or_seed 1 -output_drc $::env(REPORTS)/14_route_drc.rpt
  set violations [check_antennas -report_file $::env(REPORTS)/14_antennas.rpt]
}
puts "Antenna violations after the last round: $violations"

check_placement -verbose
write_db $::env(OUTPUT_ODB)

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

# The slow corner alone, so that the forwarded clock keeps one corner's
# latency
set ::env(TIMING_CORNERS) slow
set ::clock_tree_built 1
source flow/scripts/timing_setup.tcl
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
