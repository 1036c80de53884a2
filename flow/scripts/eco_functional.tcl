# ============================================================================
# eco_functional.tcl
# Functional ECO on a routed database
# ============================================================================

# FUNCTIONAL_PHASE selects the session, and FUNCTIONAL_NAME (eco1, eco2)
# names the ECO's figures, reports and hold cells:
#   netlist  the start database's netlist and cell places, for eco_patch.py
#   patch    the patch (FUNCTIONAL_PATCH, written by eco_patch.py), the new cells
#            placed beside their pins, hold on the changed endpoints in the
#            functional mode, legalization of the new cells alone
#   shift    hold on the changed scan endpoints in the shift mode
#   repair   slew, capacitance, setup and hold on the routed database
# Extraction, routing and the reports are eco.tcl's sessions.
set phase $::env(FUNCTIONAL_PHASE)
set eco_name $::env(FUNCTIONAL_NAME)
set start_time [clock seconds]

read_db $::env(INPUT_ODB)
set block [ord::get_db_block]

proc elapsed {} {
  return "[expr {([clock seconds] - $::start_time) / 60}] min"
}

proc physical_only {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]}]
}

# ----------------------------------------------------------------------------
# Netlist session
# ----------------------------------------------------------------------------

if {$phase eq "netlist"} {
  write_verilog $::env(OUTPUT_NETLIST)
  set out [open $::env(OUTPUT_PLACES) w]
  foreach inst [$block getInsts] {
    if {[physical_only $inst]} continue
    set box [$inst getBBox]
    puts $out [format "%s %.3f %.3f" [$inst getName] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]]
  }
  close $out
  exit
}

# ----------------------------------------------------------------------------
# Timing setup, as the release's repair sessions
# ----------------------------------------------------------------------------

set ::env(TIMING_CORNERS) "slow fast"
set ::clock_tree_built 1
source flow/scripts/timing_setup.tcl
source flow/scripts/routing_layers.tcl
source flow/scripts/mixed_corners.tcl
source flow/scripts/extraction.tcl

set_propagated_clock [all_clocks]
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

set_global_routing_layer_adjustment Metal1 0.80
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

proc signal_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    lappend nets $net
  }
  return $nets
}

# Routed nets take the extraction of the session's input (FUNCTIONAL_SPEF, one
# file a corner); nets without wires are estimated from placement
proc load_parasitics {} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $::env(FUNCTIONAL_SPEF)]_$corner.spef
  }
  set estimated 0
  foreach net [signal_nets] {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
      est::estimate_parasitic_net [sta::find_net [$net getName]]
      incr estimated
    }
  }
  puts "Parasitics: extracted, $estimated unrouted nets estimated from placement"
}

remove_fillers
global_route -start_incremental
load_parasitics

# Cells by name with master and place, and nets by name with their pins
proc cell_state {} {
  set state [dict create]
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

proc net_state {} {
  set state [dict create]
  foreach net [signal_nets] {
    set pins {}
    foreach term [$net getITerms] {
      lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

set cells_before [cell_state]
set nets_before  [net_state]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc term_centre {term} {
  set box [[$term getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A new cell starts at the mean of the placed cells on its nets, so that it
# sits beside its drivers and loads; cells whose nets reach only new cells
# follow in the next round
proc place_new_cells {names} {
  set left $names
  for {set round 0} {$round < 4 && [llength $left]} {incr round} {
    set next {}
    foreach name $left {
      set inst [$::block findInst $name]
      set sum_x 0
      set sum_y 0
      set count 0
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
          lassign [term_centre $other] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      if {$count == 0} {
        lappend next $name
        continue
      }
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
    }
    set left $next
  }
  if {[llength $left]} {
    error "ECO: no placed neighbour for [join $left {, }]"
  }
}

# Legalization moves only what the ECO added or resized: every other cell is
# locked. Every net whose pins changed or moved then loses its wires, and the
# router connects it again. The count goes to the report.
proc legalize_changes {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $::cells_before $name] &&
        [lindex [dict get $::cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved 0
  set nets [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $::cells_before $name] && [dict get $::cells_before $name] eq $now} continue
    if {[dict exists $::cells_before $name]} {
      incr moved
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name pins} [net_state] {
    if {![dict exists $::nets_before $name] || [dict get $::nets_before $name] ne $pins} {
      dict set nets $name [$::block findNet $name]
    }
  }
  set destroyed {}
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend destroyed $name
  }
  puts "FIGURE $::eco_name $::phase: $moved start cells moved or resized, [llength $destroyed] nets to route"
  set out [open $::env(REPORTS)/${::eco_name}_${::phase}_nets.txt w]
  puts $out [join [lsort $destroyed] "\n"]
  close $out
}

# Hold on the given endpoints: one delay cell at a time beside the endpoint
# while its worst hold slack, over both corners, is under the margin
proc repair_endpoint_hold {pins margin prefix} {
  set inserted 0
  foreach pin_name $pins {
    for {set round 0} {$round < 4} {incr round} {
      sta::find_timing
      set pin [get_pins $pin_name]
      set paths [find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
      if {![llength $paths]} {
        error "Hold: $pin_name is not timed in this mode"
      }
      set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
      puts [format "Hold: %s %.3f ns" $pin_name $slack]
      if {$slack >= $margin} break
      set term [sta::sta_to_db_pin $pin]
      lassign [term_centre $term] x y
      set name ${prefix}_[incr inserted]
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [[$term getNet] getName] -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $name -net_name ${name}_net
      foreach net [get_nets -of_objects [get_pins -of_objects [get_cells $name]]] {
        est::estimate_parasitic_net $net
      }
      puts "Hold: delay cell $name added before $pin_name"
    }
  }
  return $inserted
}

# Setup and hold of the changed endpoints, worst over both corners
proc report_endpoints {pins label} {
  foreach pin_name $pins {
    set pin [get_pins $pin_name]
    foreach {side name} {max setup min hold} {
      set paths [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {![llength $paths]} continue
      puts [format "FIGURE %s %-6s %-5s %-60s %7.3f ns" $::eco_name $label $name $pin_name \
              [sta::time_sta_ui [[lindex $paths 0] slack]]]
    }
  }
}

# The data and scan inputs of the added and changed registers
proc changed_endpoints {pin_names} {
  set pins {}
  foreach name $::eco_changed_registers {
    foreach pin $pin_names {
      set inst [$::block findInst $name]
      if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
        lappend pins $name/$pin
      }
    }
  }
  return $pins
}

# A patch of whole cones keeps synthesis's unbuffered nets, and takes start
# nets to new loads far from their drivers, which break slew and setup
# (run 44: -4.69 ns at slow on a start nor3_1 driving 0.29 pF). Slew,
# capacitance and setup are repaired as in the release's first repair
# pass, without its clock balancing: the resizer may size start cells and
# buffer start nets, and legalization then moves only new and resized
# cells. With SIZING_ONLY, on routed nets, setup is repaired by sizing
# alone, which keeps every routed net.
proc repair_new_logic {sizing_only} {
  load_parasitics
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  if {$sizing_only} {
    repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
  } else {
    repair_timing -setup -setup_margin 0.05 -skip_buffer_removal -verbose
    repair_design -slew_margin 20 -cap_margin 20 -verbose
  }
  puts "FIGURE $::eco_name repair: [llength [$::block getInsts]] cells after slew, capacitance and setup repair"
}

# The hold margin of the release's repair sessions (eco.tcl): 100 ps beyond
# the constraints' uncertainty
set hold_margin 0.1

# ----------------------------------------------------------------------------
# Patch session
# ----------------------------------------------------------------------------

if {$phase eq "patch"} {
  source $::env(FUNCTIONAL_PATCH)
  puts "ECO: [llength $::eco_new_cells] cells added, [llength $::eco_removed_cells] removed, [llength $::eco_removed_nets] nets removed"
  place_new_cells $::eco_new_cells
  foreach name [lsort -unique $::eco_touched_nets] {
    set net [sta::find_net $name]
    if {$net ne "" && $net ne "NULL"} {
      est::estimate_parasitic_net $net
    }
  }
  set endpoints [changed_endpoints {D}]
  report_endpoints $endpoints before

  if {[info exists ::env(FUNCTIONAL_REPAIR)] && $::env(FUNCTIONAL_REPAIR)} {
    repair_new_logic 0
    report_endpoints $endpoints repaired
  }

  puts "Hold cells, functional mode: [repair_endpoint_hold $endpoints $hold_margin ${eco_name}_hold_func]"
  report_endpoints $endpoints after
}

# ----------------------------------------------------------------------------
# Shift session
# ----------------------------------------------------------------------------

if {$phase eq "shift"} {
  set ::eco_changed_registers [split [string trim [read [open $::env(FUNCTIONAL_REGISTERS)]]] "\n"]
  set endpoints [changed_endpoints {SCD}]
  report_endpoints $endpoints before
  puts "Hold cells, shift mode: [repair_endpoint_hold $endpoints $hold_margin ${eco_name}_hold_shift]"
  report_endpoints $endpoints after
}

# ----------------------------------------------------------------------------
# Repair session on the routed database
# ----------------------------------------------------------------------------

# Slew, capacitance and setup by sizing on the routed and extracted nets,
# then hold at every endpoint in the functional mode
if {$phase eq "repair"} {
  repair_new_logic 1
  repair_timing -hold -hold_margin $hold_margin -verbose
}

legalize_changes
global_route -end_incremental -congestion_report_file $::env(REPORTS)/${eco_name}_congestion_$phase.rpt
check_placement -verbose
write_db $::env(OUTPUT_ODB)
puts "Run time: [elapsed]"
