# ============================================================================
# detail_route.tcl
# Fill cells and detailed routing on Metal1 to Metal5
# ============================================================================

read_db $::env(INPUT_ODB)
source flow/scripts/routing_layers.tcl

# ----------------------------------------------------------------------------
# Fill cells
# ----------------------------------------------------------------------------

# Fill cells go in before routing. Decap cells are left out, because they
# break M1.b in the kit's DRC deck.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# The stage fails when the router leaves a violation (route_stop.tcl)
source flow/scripts/route_stop.tcl
route_report_clear $::env(REPORTS)/13_route_drc.rpt
set_thread_count 8
detailed_route \
  -droute_end_iter      64 \
  -or_seed              1 \
  -output_drc           $::env(REPORTS)/13_route_drc.rpt \
  -verbose 1
route_markers $::env(REPORTS)/13_route_drc.rpt detail_route

check_antennas -report_file $::env(REPORTS)/13_antennas.rpt

write_db $::env(OUTPUT_ODB)
