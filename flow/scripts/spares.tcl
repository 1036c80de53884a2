# ============================================================================
# spares.tcl
# Spare cells in the free sites of release 1.2
# ============================================================================

# SPARES_PHASE selects the session:
#   dump   filler cells, standard cells and control registers with their
#          places, for spares_plan.py
#   place  the plan (SPARES_PLAN, written by spares_plan.py), legalized with
#          every start cell locked, ties connected, global route of the ties
# Routing and the reports are eco.tcl's sessions.
set phase $::env(SPARES_PHASE)
set start_time [clock seconds]

read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc physical_only {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]}]
}

# ----------------------------------------------------------------------------
# Dump session
# ----------------------------------------------------------------------------

if {$phase eq "dump"} {
  set out [open $::env(OUTPUT_PLACES) w]
  set core [$block getCoreArea]
  puts $out [format "core %.3f %.3f %.3f %.3f" [microns [$core xMin]] [microns [$core yMin]] \
               [microns [$core xMax]] [microns [$core yMax]]]
  set row [lindex [$block getRows] 0]
  puts $out [format "site %.3f %.3f" [microns [[$row getSite] getWidth]] [microns [[$row getSite] getHeight]]]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set place [format "%.3f %.3f %.3f %.3f" [microns [$box xMin]] [microns [$box yMin]] \
                 [microns [$box xMax]] [microns [$box yMax]]]
    if {[$master isBlock] || [$master isPad] || [string match *IOPad* [$master getName]]} {
      puts $out "macro [$inst getName] $place"
    } elseif {[physical_only $inst]} {
      puts $out "free $place"
    } elseif {[regexp {^sg13g2_(s?df|dl[lh])} [$master getName]]} {
      puts $out "register [$inst getName] [$master getName] $place"
    } else {
      puts $out "cell [$inst getName] [$master getName] $place"
    }
  }
  close $out
  write_def $::env(OUTPUT_DEF)
  exit
}

# ----------------------------------------------------------------------------
# Place session
# ----------------------------------------------------------------------------

proc cell_state {} {
  set state [dict create]
  foreach inst [$::block getInsts] {
    if {[physical_only $inst]} continue
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

set cells_before [cell_state]
set ::spare_cells {}
set ::spare_ties  {}

# Commands of the plan
proc spare_cell {name master x y} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "Spares: no master $master"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "Spares: instance $name exists"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  lappend ::spare_cells $inst
}

proc spare_tie {tie net_name pins} {
  if {[$::block findNet $net_name] ne "NULL"} {
    error "Spares: net $net_name exists"
  }
  set net [odb::dbNet_create $::block $net_name]
  [[$::block findInst $tie] findITerm L_LO] connect $net
  foreach pin $pins {
    lassign [split $pin /] inst_name term_name
    set term [[$::block findInst $inst_name] findITerm $term_name]
    if {$term eq "NULL" || [$term getNet] ne "NULL"} {
      error "Spares: pin $pin is missing or already connected"
    }
    $term connect $net
  }
  lappend ::spare_ties $net
}

source flow/scripts/routing_layers.tcl
set_global_routing_layer_adjustment Metal1 0.80
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

remove_fillers
global_route -start_incremental
source $::env(SPARES_PLAN)
puts "Spares: [llength $::spare_cells] cells and [llength $::spare_ties] tie nets from the plan"

# Only the new cells move in legalization
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::spare_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Supplies first: global_connect skips a dont_touch cell without a word
global_connect

# Spares keep still and whole through later repair
foreach inst $::spare_cells {
  $inst setDoNotTouch 1
}
foreach net $::spare_ties {
  $net setDoNotTouch 1
}

# Start cells must be exactly where they were
set moved 0
dict for {name state} $cells_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $state} {
    puts "Spares: start cell $name moved, resized or removed"
    incr moved
  }
}
if {$moved} {
  error "Spares: $moved start cells changed"
}

# Every spare input on a tie, every output open, every supply pin joined
set open_supplies 0
set open_inputs 0
set driven_outputs 0
foreach inst $::spare_cells {
  foreach term [$inst getITerms] {
    set connected [expr {[$term getNet] ne "NULL"}]
    if {[$term getSigType] in {POWER GROUND}} {
      incr open_supplies [expr {!$connected}]
      continue
    }
    if {[$term isInputSignal] && !$connected} {
      incr open_inputs
    } elseif {[$term isOutputSignal] && $connected && ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      incr driven_outputs
    }
  }
}
if {$open_inputs || $driven_outputs || $open_supplies} {
  error "Spares: $open_inputs open inputs, $driven_outputs connected outputs and $open_supplies open supply pins"
}

global_route -end_incremental -congestion_report_file $::env(REPORTS)/spares_congestion.rpt
check_placement -verbose
puts "FIGURE spares place: [llength $::spare_cells] cells added, 0 start cells moved, [llength $::spare_ties] nets to route"
write_db $::env(OUTPUT_ODB)
puts "Run time: [expr {([clock seconds] - $start_time) / 60}] min"
