# ============================================================================
# stream_gds.tcl
# DEF and fill keep-out areas of a gfr_chip database
# ============================================================================

read_db $::env(INPUT_ODB)

set block [ord::get_db_block]

write_def $::env(OUTPUT_DEF)

# ----------------------------------------------------------------------------
# Areas for the fill step
# ----------------------------------------------------------------------------

# One box a line in micrometres (the die, the core, the monitor, its halo,
# every standard-cell row and every macro), the macro masters and the via
# count, so that the fill script needs no DEF parser
proc box_line {kind rect} {
  format "%-8s %10.3f %10.3f %10.3f %10.3f" $kind \
    [ord::dbu_to_microns [$rect xMin]] [ord::dbu_to_microns [$rect yMin]] \
    [ord::dbu_to_microns [$rect xMax]] [ord::dbu_to_microns [$rect yMax]]
}

set areas [open $::env(OUTPUT_AREAS) w]
puts $areas [box_line die  [$block getDieArea]]
puts $areas [box_line core [$block getCoreArea]]

set monitors {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ts_monitor"} {
    lappend monitors $inst
  }
}
if {[llength $monitors] != 1} {
  error "expected one ts_monitor instance, found [llength $monitors]"
}
set monitor [lindex $monitors 0]
if {![$monitor isPlaced]} {
  error "the monitor [$monitor getName] is not placed"
}
set monitor_box [$monitor getBBox]
puts $areas [box_line monitor $monitor_box]

set halo [ord::microns_to_dbu $::env(MONITOR_HALO)]
set halo_box [odb::Rect]
$halo_box init [expr {[$monitor_box xMin] - $halo}] [expr {[$monitor_box yMin] - $halo}] \
               [expr {[$monitor_box xMax] + $halo}] [expr {[$monitor_box yMax] + $halo}]
puts $areas [box_line halo $halo_box]

# The floorplan covers the halo with a placement blockage. A halo of another
# size here means MONITOR_HALO differs from the one the floorplan was made with.
set blockage_found 0
foreach blockage [$block getBlockages] {
  set rect [$blockage getBBox]
  if {[$rect xMin] == [$halo_box xMin] && [$rect yMin] == [$halo_box yMin] &&
      [$rect xMax] == [$halo_box xMax] && [$rect yMax] == [$halo_box yMax]} {
    set blockage_found 1
  }
}
if {!$blockage_found} {
  error "no placement blockage matches the monitor halo [box_line halo $halo_box]"
}

foreach row [$block getRows] {
  puts $areas [box_line row [$row getBBox]]
}

# SRAMs, pads, bond pads and the monitor: every master that is not a core cell
set macro_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match CORE* [$master getType]]} continue
  puts $areas [box_line block [$inst getBBox]]
  dict set macro_masters [$master getName] 1
}
foreach name [dict keys $macro_masters] {
  puts $areas "master   $name"
}

# Vias of special and signal routing, for a count in the stream
set vias 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        incr vias
      }
    }
  }
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      incr vias
    }
  }
}
puts $areas "vias     $vias"
close $areas

puts "die [box_line {} [$block getDieArea]]"
puts "halo [box_line {} $halo_box]"
puts "rows [llength [$block getRows]], macros [dict size $macro_masters] masters, vias $vias"
