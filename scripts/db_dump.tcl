# ============================================================================
# db_dump.tcl
# A sorted text dump of a database, to compare two builds by content
# ============================================================================
#
# The .odb bytes can hold what a database does not show (object order, ids),
# so two builds are compared on this dump instead. Each line is one object:
#   I <instance> <master> <x> <y> <orientation> <status>
#   N <net> <signal type> <wire type> <connected terms, sorted>
#   G <net> <layer> <box>                    one line a global-routing guide
#   R <net> <normalized DEF routing>         one line a wire segment or via
#   S <special net> <normalized DEF routing> one line a special wire
#   B <block terminal> <net> <direction>
#   O <obstruction or blockage>
# and the file is sorted. Routing comes from the block's DEF, whose segments
# are split at NEW and sorted, so the dump does not depend on the order in
# which a router stored them.
#
# INPUT_ODB  database to dump
# DUMP       text file to write; DUMP.order lists instances and nets in the
#            database's own order

read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set out_name $::env(DUMP)
set lines {}

foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  lappend lines [list I [$inst getName] [[$inst getMaster] getName] $x $y \
                   [$inst getOrient] [$inst getPlacementStatus]]
}

foreach net [$block getNets] {
  set terms {}
  foreach term [$net getITerms] {
    lappend terms "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  foreach term [$net getBTerms] {
    lappend terms "PIN/[$term getName]"
  }
  lappend lines [concat [list N [$net getName] [$net getSigType] [$net getWireType]] \
                   [lsort $terms]]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend lines [list G [$net getName] [[$guide getLayer] getName] \
                     [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

foreach term [$block getBTerms] {
  lappend lines [list B [$term getName] [[$term getNet] getName] [$term getIoType]]
}

foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set owner [$obstruction getInstance]
  lappend lines [list O obstruction [[$box getTechLayer] getName] \
                   [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                   [expr {$owner eq "NULL" ? "-" : [$owner getName]}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend lines [list O blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                   [$blockage isSoft] [$blockage getMaxDensity]]
}

# Routing from the DEF: every wire segment and via of every net
set def_file "$out_name.def"
write_def $def_file
set def [open $def_file r]
set section ""
set net ""
set entry ""
proc flush_entry {} {
  upvar lines lines section section net net entry entry
  if {$entry eq ""} return
  set kind [expr {$section eq "SPECIALNETS" ? "S" : "R"}]
  set routed [string first "+ ROUTED" $entry]
  if {$routed < 0} {
    set routed [string first "+ FIXED" $entry]
  }
  if {$routed >= 0} {
    set wiring [string range $entry $routed end]
    regsub {^\+ (ROUTED|FIXED) } $wiring "NEW " wiring
    regsub { ;\s*$} $wiring "" wiring
    # Properties after the wiring (+ USE, + SHAPE outside a segment)
    regsub -all {\s+\+ USE \S+} $wiring "" wiring
    foreach segment [lrange [split [string map {" NEW " "\x01"} " $wiring"] "\x01"] 1 end] {
      lappend lines [list $kind $net [string trim [regsub -all {\s+} $segment " "]]]
    }
  }
  set entry ""
}
while {[gets $def line] >= 0} {
  if {[regexp {^(NETS|SPECIALNETS) } $line -> name]} {
    set section $name
    continue
  }
  if {[regexp {^END (NETS|SPECIALNETS)} $line]} {
    flush_entry
    set section ""
    continue
  }
  if {$section eq ""} continue
  if {[regexp {^\s*- (\S+)} $line -> name]} {
    flush_entry
    set net $name
    set entry ""
  }
  append entry " [string trim $line]"
  if {[string match "*;" [string trim $line]]} {
    flush_entry
  }
}
close $def
file delete $def_file

set out [open $out_name w]
foreach line [lsort $lines] {
  puts $out [join $line " "]
}
close $out
puts "db_dump: [llength $lines] lines in $out_name"

# The order in which the database holds its instances and nets, which the
# tools iterate in: two databases with equal dumps but another order can
# still route differently
set out [open "$out_name.order" w]
foreach inst [$block getInsts] {
  puts $out "I [$inst getName]"
}
foreach net [$block getNets] {
  puts $out "N [$net getName]"
}
close $out
