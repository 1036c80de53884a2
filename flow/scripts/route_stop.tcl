# ============================================================================
# route_stop.tcl
# Stop a routing stage whose detailed routing ends with violations
# ============================================================================
#
# The detailed router writes its final violations to the -output_drc
# report, three lines a marker (violation type, sources, box), and an empty
# report when none is left. A routing stage calls route_markers after each
# detailed_route: with markers left it prints their count and the report's
# first markers, writes the database beside its output for inspection and
# ends the session with an error, so that make stops at the stage that made
# them (run 28 went on to sign-off with four shorts). A missing report or a
# line that is not part of a marker stops it too.

# Remove a report left from an earlier round, so that only this round's counts
proc route_report_clear {report} {
  file delete -force $report
}

proc route_markers {report label} {
  if {![file exists $report]} {
    puts "ROUTE STOP $label: the router wrote no violation report ($report)"
    exit 1
  }
  set file [open $report]
  set text [read $file]
  close $file
  set markers 0
  set unparsed {}
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^violation type:} $line]} {
      incr markers
    } elseif {![regexp {^\s+(srcs:|bbox = )} $line]} {
      lappend unparsed $line
    }
  }
  if {[llength $unparsed] > 0} {
    puts "ROUTE STOP $label: [llength $unparsed] lines of $report are not part of a marker:"
    puts [join [lrange $unparsed 0 9] "\n"]
    exit 1
  }
  puts "FIGURE $label: the detailed router left $markers violations"
  if {$markers == 0} {
    return 0
  }
  puts "ROUTE STOP $label: the detailed router ended with $markers violations ($report):"
  puts [join [lrange [split [string trim $text] "\n"] 0 29] "\n"]
  if {[info exists ::env(OUTPUT_ODB)]} {
    set kept "[file rootname $::env(OUTPUT_ODB)]_violations.odb"
    write_db $kept
    puts "ROUTE STOP $label: database kept as $kept"
  }
  exit 1
}
