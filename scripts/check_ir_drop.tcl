# ============================================================================
# check_ir_drop.tcl
# Static IR drop of the core supply rails
# ============================================================================
# Run with openroad: INPUT_ODB, PLATFORM_DIR, KIT_LIB_DIR and STAGE_SDC set,
# IR_DIR optional (build/ir). FAULT plants one defect in memory first
# (weak_grid), so the check can be seen to fail.

read_db $::env(INPUT_ODB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]
set work  [expr {[info exists ::env(IR_DIR)] ? $::env(IR_DIR) : "build/ir"}]
set errors {}
file mkdir $work

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

set corner       typ
set supply       1.20
set drop_limit   0.03
set activity     0.2
set rails        {VDD u_pad_vdd_* VSS u_pad_vss_*}
set platform     $::env(PLATFORM_DIR)

# ----------------------------------------------------------------------------
# Typical corner
# ----------------------------------------------------------------------------

# The flow's timing setup knows only the slow and fast corners
define_corners $corner
foreach lib [list \
    $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $::env(KIT_LIB_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
    $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    views/ts_monitor/ts_monitor.lib] {
  read_liberty -corner $corner $lib
}
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $work/gfr_chip_typ.spef
read_spef -corner $corner $work/gfr_chip_typ.spef

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Vectorless: every input toggles at the given activity per period of the
# fastest clock, and every clock at its SDC frequency. The activity is given
# as a density, because -activity divides by a clock period that reads zero
# until timing has been updated.
set fastest_period 1e9
foreach clock [all_clocks] {
  set fastest_period [expr {min($fastest_period, [get_property $clock period])}]
}
set_power_activity -input -density [expr {$activity / $fastest_period}]

# Tie-cell outputs would take the input activity, so they are held at
# their constant level
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_tie*" *] {
  set level [expr {[string match *tiehi [get_property $cell ref_name]] ? 1 : 0}]
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set_power_activity -pins $pin -density 0 -duty $level
  }
}
report_power -scene $corner

# Order of the figures: internal, switching, leakage, total
set groups {total sequential combinational clock macro pad}
set scene_keys(-scene) $corner
set figures [sta::design_power [sta::parse_scene scene_keys]]
set index 0
foreach group $groups {
  set power($group) [lrange $figures $index [expr {$index + 3}]]
  incr index 4
}
foreach figure $power(total) {
  if {[catch {expr {$figure >= 0 && $figure < 1e3}} finite] || !$finite} {
    error "design power $power(total) W is not a usable figure"
  }
}

# ----------------------------------------------------------------------------
# Grid resistance
# ----------------------------------------------------------------------------

# The timing setup of the flow stores the wire model's layer resistance in
# the database, which for Metal1 is ten times the sheet value. The grid is
# solved with the resistances of the tech LEF instead.
set lef [open $platform/lef/sg13g2_tech.lef]
set layer_name ""
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer_name $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer_name} {
    set layer_name ""
  } elseif {$layer_name ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> value]} {
    set layer [$tech findLayer $layer_name]
    if {$layer ne "NULL"} {
      $layer setResistance $value
    }
  }
}
close $lef

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

# Three of every four core straps on the top metals taken out, the ring kept
proc thin_straps {net_name layer_name keep} {
  set layer [$::tech findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set straps {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
      set width [expr {$vertical ? [$wire getDX] : [$wire getDY]}]
      if {abs([ord::dbu_to_microns $width] - 4.0) > 0.01} continue
      lappend straps [list [expr {$vertical ? [$wire xMin] : [$wire yMin]}] $wire]
    }
  }
  set positions [lsort -integer -unique [lmap strap $straps {lindex $strap 0}]]
  set removed {}
  foreach strap $straps {
    lassign $strap position wire
    if {[lsearch -exact -integer $positions $position] % $keep != 0} {
      lappend removed [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      odb::dbSBox_destroy $wire
    }
  }

  # Vias landing on a removed strap go with it, so no island is left
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} continue
      set via [$wire getTechVia]
      if {$via eq "NULL"} {
        set via [$wire getBlockVia]
      }
      if {[$via getBottomLayer] ne $layer && [$via getTopLayer] ne $layer} continue
      lassign [$wire getViaXY] x y
      foreach box $removed {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          odb::dbSBox_destroy $wire
          break
        }
      }
    }
  }
  puts [format "weak_grid: %d of %d %s straps of %s removed" [llength $removed] [llength $straps] $layer_name $net_name]
}

switch $fault {
  "" {}
  weak_grid {
    foreach net_name {VDD VSS} {
      foreach layer_name {TopMetal1 TopMetal2} {
        thin_straps $net_name $layer_name 4
      }
    }
  }
  default {
    error "unknown fault $fault"
  }
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# Each supply pad feeds its rail at the bond-pad end of its pin, the shape
# on the top layer farthest from the core. The pad cell's own metal from
# there to its supply bands is not in its abstract, so the solver joins the
# pin's shapes through its terminal connections.
set die    [$block getDieArea]
set centre [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
set top_layer [$tech findLayer TopMetal2]

proc feed_point {inst net_name} {
  lassign $::centre centre_x centre_y
  set best ""
  set best_distance -1
  foreach term [$inst getITerms] {
    if {[$term getNet] eq "NULL" || [[$term getNet] getName] ne $net_name} continue
    foreach geometry [$term getGeometries] {
      lassign $geometry layer rect
      if {$layer ne $::top_layer} continue
      set x [expr {([$rect xMin] + [$rect xMax]) / 2}]
      set y [expr {([$rect yMin] + [$rect yMax]) / 2}]
      set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
      if {$distance > $best_distance} {
        set best_distance $distance
        set best [list $x $y [expr {min([$rect dx], [$rect dy])}]]
      }
    }
  }
  if {$best eq ""} {
    error "[$inst getName] has no $net_name shape on [$::top_layer getName]"
  }
  return $best
}

foreach {net_name pattern} $rails {
  set pads {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend pads $inst
    }
  }
  if {![llength $pads]} {
    error "no supply pad matches $pattern"
  }
  set voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
  set_pdnsim_net_voltage -net $net_name -voltage $voltage -corner $corner

  set sources($net_name) $work/$net_name.vsrc
  set file [open $sources($net_name) w]
  foreach inst $pads {
    lassign [feed_point $inst $net_name] x y size
    puts $file [format "%.3f,%.3f,%.3f,%.3f" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
      [ord::dbu_to_microns $size] $voltage]
    lappend feeds($net_name) [format "%s (%.1f, %.1f)" [$inst getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  close $file
}

# ----------------------------------------------------------------------------
# IR drop
# ----------------------------------------------------------------------------

foreach {net_name pattern} $rails {
  set voltage_file $work/${net_name}_voltage.csv
  file delete $voltage_file
  if {[catch {analyze_power_grid -net $net_name -corner $corner -vsrc $sources($net_name) \
      -voltage_file $voltage_file -error_file $work/${net_name}_errors.rpt} message]} {
    lappend errors "$net_name not solved: $message"
    continue
  }

  # Worst cell pin from the voltages at every supply pin on the net
  set worst_drop -1.0
  set worst_pin ""
  set pins 0
  set file [open $voltage_file]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst_name term_name layer_name x y voltage
    set pin_drop [expr {$net_name eq "VDD" ? $supply - $voltage : $voltage}]
    incr pins
    if {$pin_drop > $worst_drop} {
      set worst_drop $pin_drop
      set worst_pin [format "%s/%s at (%.1f, %.1f)" $inst_name $term_name $x $y]
    }
  }
  close $file
  if {!$pins} {
    lappend errors "$net_name solution lists no supply pins"
    continue
  }
  set drop($net_name) $worst_drop
  set place($net_name) $worst_pin
  set count($net_name) $pins
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts [format "corner    %s, %.2f V, vectorless (input activity %.2f, clocks at their SDC frequency)" \
  $corner $supply $activity]
puts "          a vectorless estimate, not the sign-off workload"
foreach group $groups {
  lassign $power($group) internal switching leakage total
  puts [format "power     %-13s %9.3f mW   internal %8.3f  switching %8.3f  leakage %8.5f" \
    $group [expr {1e3 * $total}] [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}]]
}
foreach {net_name pattern} $rails {
  puts [format "sources   %-4s %s" $net_name [join $feeds($net_name) ", "]]
}
set limit [expr {1e3 * $drop_limit * $supply}]
foreach {net_name pattern} $rails {
  if {![info exists drop($net_name)]} continue
  set millivolts [expr {1e3 * $drop($net_name)}]
  puts [format "%-4s      worst %s %7.2f mV  %5.2f %% of %.2f V  limit %.1f mV   %d pins, worst %s" \
    $net_name [expr {$net_name eq "VDD" ? "drop" : "rise"}] $millivolts \
    [expr {100 * $drop($net_name) / $supply}] $supply $limit $count($net_name) $place($net_name)]
  if {$millivolts > $limit} {
    lappend errors [format "%s %.2f mV (%.2f %%) over the limit of %.1f mV" $net_name $millivolts \
      [expr {100 * $drop($net_name) / $supply}] $limit]
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $errors]} {
  puts "FAIL ir_drop [join $errors {; }]"
  exit 1
}
puts [format "PASS ir_drop VDD %.2f mV, VSS %.2f mV at %.1f mW (%s, %.2f V, limit %.1f mV)" \
  [expr {1e3 * $drop(VDD)}] [expr {1e3 * $drop(VSS)}] [expr {1e3 * [lindex $power(total) 3]}] \
  $corner $supply $limit]
