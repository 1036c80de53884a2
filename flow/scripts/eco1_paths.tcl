# ============================================================================
# eco1_paths.tcl
# Slack of the endpoints that ECO 1 changed, on one database
# ============================================================================

# One mode (STAGE_SDC, MODE) at one corner (ECO_CORNER), extracted as
# sign-off extracts, so that release 1.1's database and the ECO's are timed
# alike. ECO1_PINS lists the endpoints (instance/pin); each must be timed.
# Prints one line a pin and side:
#   PATH <mode> <corner> <setup|hold> <pin> <slack ns> <startpoint>

read_db $::env(INPUT_ODB)
set ::env(TIMING_CORNERS) $::env(ECO_CORNER)
set ::clock_tree_built 1
source flow/scripts/timing_setup.tcl
source flow/scripts/extraction.tcl
set_propagated_clock [all_clocks]

extract_corner $::env(ECO_CORNER)
set spef [file rootname $::env(OUTPUT_REPORT)].spef
write_spef $spef
read_spef -corner $::env(ECO_CORNER) $spef

set out [open $::env(OUTPUT_REPORT) w]
foreach pin_name $::env(ECO1_PINS) {
  set pin [get_pins $pin_name]
  foreach {side name} {max setup min hold} {
    set paths [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      error "$pin_name is not timed in mode $::env(MODE)"
    }
    set path [lindex $paths 0]
    set line [format "PATH %-5s %-4s %-5s %-62s %7.3f  from %s" $::env(MODE) $::env(ECO_CORNER) $name \
                $pin_name [sta::time_sta_ui [$path slack]] [get_full_name [get_property $path startpoint]]]
    puts $line
    puts $out $line
  }
}
close $out
