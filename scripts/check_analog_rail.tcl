# ============================================================================
# check_analog_rail.tcl
# Static drop and current density of the monitor rails
# ============================================================================
# Run with openroad: INPUT_ODB and PLATFORM_DIR set. FAULT plants one defect
# in memory first (narrow_rail, open_rail), so the check can be seen to fail.

read_db $::env(INPUT_ODB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]
set errors {}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# Judged on supply and return together, which is what the monitor sees
set load_current 3.0
set drop_limit   6.0
set rails        {AVDD u_pad_avdd AVSS u_pad_avss}
set monitor      [$block findInst u_monitor]

# Resistance and DC current limits of the tech LEF: ohm per square and mA
# per um of width on a routing layer, ohm and mA per cut on a cut layer.
# They are read from the LEF, because after the timing setup the database
# holds the wire model's layer resistance instead.
set lef [open $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef]
set layer_name ""
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer_name $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer_name} {
    set layer_name ""
  } elseif {$layer_name eq ""} {
    continue
  } elseif {[regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
    set current_limit($layer_name) $value
  } elseif {[regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> value]} {
    set layer_resistance($layer_name) $value
  }
}
close $lef

proc lef_resistance {layer_name} {
  if {![info exists ::layer_resistance($layer_name)]} {
    error "no resistance for $layer_name in the tech LEF"
  }
  return $::layer_resistance($layer_name)
}

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

# Rail wires of a net redrawn narrower or shorter at the pad end
proc redraw_wires {net_name width shortening} {
  set net [$::block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      lassign [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] x1 y1 x2 y2
      odb::dbSBox_destroy $wire
      set middle [expr {($x1 + $x2) / 2}]
      set half [expr {$width > 0 ? [ord::microns_to_dbu $width] / 2 : ($x2 - $x1) / 2}]
      odb::dbSBox_create $swire $layer [expr {$middle - $half}] $y1 [expr {$middle + $half}] \
        [expr {$y2 - [ord::microns_to_dbu $shortening]}] STRIPE
    }
  }
}

switch $fault {
  "" {}
  narrow_rail {
    redraw_wires AVDD 2.0 0
  }
  open_rail {
    redraw_wires AVSS 0 10.0
  }
  default {
    error "unknown fault $fault"
  }
}

# ----------------------------------------------------------------------------
# Network
# ----------------------------------------------------------------------------

proc position {axis x y} {
  return [expr {$axis eq "x" ? $x : $y}]
}

proc wire_at {wires layer x y} {
  set index 0
  foreach wire $wires {
    lassign $wire wire_layer x1 y1 x2 y2
    if {$wire_layer eq $layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return $index
    }
    incr index
  }
  return -1
}

# Station on a wire, or the pin it lies in
proc node {index station} {
  upvar terminals terminals
  foreach terminal $terminals($index) {
    lassign $terminal name low high
    if {$station >= $low && $station <= $high} {
      return $name
    }
  }
  return "$index:$station"
}

# Each wire is a line of resistors along its long side, cut at every via row
# and pin edge. The pad's core-side pin and the monitor's pin are each one
# node. The pad cell's own metal to the bond pad is not in its abstract.
proc rail_network {net_name pad} {
  set net [$::block findNet $net_name]
  set wires {}
  set cuts {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        lappend wires [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getBlockVia]
      }
      lassign [$shape getViaXY] via_x via_y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "CUT"} continue
        lappend cuts [list $layer [$via getBottomLayer] [$via getTopLayer] \
          [expr {$via_x + ([$box xMin] + [$box xMax]) / 2}] [expr {$via_y + ([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  if {![llength $wires]} {
    error "$net_name has no rail wires"
  }

  # Stations along each wire
  set index 0
  foreach wire $wires {
    lassign $wire layer x1 y1 x2 y2
    set along($index) [expr {$x2 - $x1 >= $y2 - $y1 ? "x" : "y"}]
    set stations($index) [expr {$along($index) eq "x" ? [list $x1 $x2] : [list $y1 $y2]}]
    set terminals($index) {}
    incr index
  }

  # Pins: the pad's core-side pin and the monitor's supply pin
  foreach {node term} [list pad [$pad findITerm pad] load [$::monitor findITerm $net_name]] {
    set touched 0
    foreach geometry [$term getGeometries] {
      lassign $geometry layer rect
      set index 0
      foreach wire $wires {
        lassign $wire wire_layer x1 y1 x2 y2
        set low_x  [expr {max($x1, [$rect xMin])}]
        set high_x [expr {min($x2, [$rect xMax])}]
        set low_y  [expr {max($y1, [$rect yMin])}]
        set high_y [expr {min($y2, [$rect yMax])}]
        if {$wire_layer eq $layer && $low_x <= $high_x && $low_y <= $high_y} {
          set low  [position $along($index) $low_x $low_y]
          set high [position $along($index) $high_x $high_y]
          lappend stations($index) $low $high
          lappend terminals($index) [list $node $low $high]
          set touched 1
        }
        incr index
      }
    }
    if {!$touched} {
      error "$net_name reaches no shape of [[$term getInst] getName]/[[$term getMTerm] getName]"
    }
  }

  # Cuts grouped by the stations they join
  set groups [dict create]
  foreach cut $cuts {
    lassign $cut cut_layer bottom top x y
    set lower [wire_at $wires $bottom $x $y]
    set upper [wire_at $wires $top $x $y]
    if {$lower < 0 || $upper < 0} continue
    set lower_station [position $along($lower) $x $y]
    set upper_station [position $along($upper) $x $y]
    lappend stations($lower) $lower_station
    lappend stations($upper) $upper_station
    dict incr groups [list [$cut_layer getName] $lower $lower_station $upper $upper_station]
  }

  # Wires on one layer that overlap are joined at the middle of the overlap
  set joins {}
  for {set first 0} {$first < [llength $wires]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $wires]} {incr second} {
      lassign [lindex $wires $first] layer_a ax1 ay1 ax2 ay2
      lassign [lindex $wires $second] layer_b bx1 by1 bx2 by2
      if {$layer_a ne $layer_b} continue
      set low_x [expr {max($ax1, $bx1)}]; set high_x [expr {min($ax2, $bx2)}]
      set low_y [expr {max($ay1, $by1)}]; set high_y [expr {min($ay2, $by2)}]
      if {$low_x > $high_x || $low_y > $high_y} continue
      set x [expr {($low_x + $high_x) / 2}]
      set y [expr {($low_y + $high_y) / 2}]
      lappend stations($first) [position $along($first) $x $y]
      lappend stations($second) [position $along($second) $x $y]
      lappend joins [list $first [position $along($first) $x $y] $second [position $along($second) $x $y]]
    }
  }

  # Elements: node, node, ohms, layer, width in um or cut count
  set elements {}
  set index 0
  foreach wire $wires {
    set layer [lindex $wire 0]
    lassign [lrange $wire 1 end] x1 y1 x2 y2
    set width [um [expr {$along($index) eq "x" ? $y2 - $y1 : $x2 - $x1}]]
    set sheet [lef_resistance [$layer getName]]
    set previous ""
    foreach station [lsort -integer -unique $stations($index)] {
      set here [node $index $station]
      if {$previous ne "" && $here ne [lindex $previous 0]} {
        set length [um [expr {$station - [lindex $previous 1]}]]
        lappend elements [list [lindex $previous 0] $here [expr {$sheet * $length / $width}] [$layer getName] $width]
      }
      set previous [list $here $station]
    }
    incr index
  }
  dict for {key count} $groups {
    lassign $key cut_name lower lower_station upper upper_station
    lappend elements [list [node $lower $lower_station] [node $upper $upper_station] \
      [expr {double([lef_resistance $cut_name]) / $count}] $cut_name $count]
  }
  foreach join $joins {
    lassign $join first first_station second second_station
    lappend elements [list [node $first $first_station] [node $second $second_station] 1e-6 join 1]
  }
  return $elements
}

# Nodal analysis with the pad pin as reference and the load drawn at the
# monitor pin. Ohms and mA give mV.
proc solve {elements current} {
  set linked [dict create]
  foreach element $elements {
    lassign $element a b
    dict lappend linked $a $b
    dict lappend linked $b $a
  }
  set reached [dict create pad 1]
  set pending {pad}
  while {[llength $pending]} {
    set here [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {![dict exists $linked $here]} continue
    foreach next [dict get $linked $here] {
      if {![dict exists $reached $next]} {
        dict set reached $next 1
        lappend pending $next
      }
    }
  }
  if {![dict exists $reached load]} {
    return {}
  }

  set nodes {}
  foreach name [dict keys $reached] {
    if {$name ne "pad"} {
      lappend nodes $name
    }
  }
  set size [llength $nodes]
  for {set i 0} {$i < $size} {incr i} {
    set number([lindex $nodes $i]) $i
    for {set j 0} {$j <= $size} {incr j} {
      set matrix($i,$j) 0.0
    }
  }
  set matrix($number(load),$size) $current
  foreach element $elements {
    lassign $element a b resistance
    if {![dict exists $reached $a]} continue
    set conductance [expr {1.0 / $resistance}]
    foreach {p q} [list $a $b $b $a] {
      if {$p eq "pad"} continue
      set matrix($number($p),$number($p)) [expr {$matrix($number($p),$number($p)) + $conductance}]
      if {$q ne "pad"} {
        set matrix($number($p),$number($q)) [expr {$matrix($number($p),$number($q)) - $conductance}]
      }
    }
  }

  # Gaussian elimination with partial pivoting
  for {set k 0} {$k < $size} {incr k} {
    set pivot $k
    for {set i [expr {$k + 1}]} {$i < $size} {incr i} {
      if {abs($matrix($i,$k)) > abs($matrix($pivot,$k))} {
        set pivot $i
      }
    }
    if {abs($matrix($pivot,$k)) < 1e-12} {
      error "singular rail network at node [lindex $nodes $k]"
    }
    if {$pivot != $k} {
      for {set j $k} {$j <= $size} {incr j} {
        set swap $matrix($k,$j)
        set matrix($k,$j) $matrix($pivot,$j)
        set matrix($pivot,$j) $swap
      }
    }
    for {set i [expr {$k + 1}]} {$i < $size} {incr i} {
      set factor [expr {$matrix($i,$k) / $matrix($k,$k)}]
      if {$factor == 0.0} continue
      for {set j $k} {$j <= $size} {incr j} {
        set matrix($i,$j) [expr {$matrix($i,$j) - $factor * $matrix($k,$j)}]
      }
    }
  }
  set voltages [dict create pad 0.0]
  for {set i [expr {$size - 1}]} {$i >= 0} {incr i -1} {
    set sum $matrix($i,$size)
    for {set j [expr {$i + 1}]} {$j < $size} {incr j} {
      set sum [expr {$sum - $matrix($i,$j) * $value($j)}]
    }
    set value($i) [expr {$sum / $matrix($i,$i)}]
    dict set voltages [lindex $nodes $i] $value($i)
  }
  return $voltages
}

# ----------------------------------------------------------------------------
# Drop and current density
# ----------------------------------------------------------------------------

set total_drop 0.0
set worst_ratio 0.0
set worst_place ""
foreach {net_name pad_name} $rails {
  if {[catch {rail_network $net_name [$block findInst $pad_name]} elements]} {
    lappend errors $elements
    puts [format "%-5s  %s" $net_name $elements]
    continue
  }
  set voltages [solve $elements $load_current]
  if {![llength $voltages]} {
    lappend errors "$net_name has no path from $pad_name to the monitor"
    puts [format "%-5s  open between %s and u_monitor" $net_name $pad_name]
    continue
  }
  set drop [dict get $voltages load]
  set total_drop [expr {$total_drop + $drop}]
  puts [format "%-5s  %s %6.3f mV at %.1f mA   %.4f ohm   %d elements" $net_name \
    [expr {$net_name eq "AVDD" ? "drop" : "rise"}] $drop $load_current [expr {$drop / $load_current}] \
    [llength $elements]]

  set densities [dict create]
  foreach element $elements {
    lassign $element a b resistance layer_name size
    if {$layer_name eq "join" || ![dict exists $voltages $a]} continue
    set current [expr {abs([dict get $voltages $a] - [dict get $voltages $b]) / $resistance}]
    set density [expr {$current / $size}]
    if {![dict exists $densities $layer_name] || $density > [dict get $densities $layer_name]} {
      dict set densities $layer_name $density
    }
  }
  foreach layer_name [lsort [dict keys $densities]] {
    if {![info exists current_limit($layer_name)]} {
      lappend errors "no DC current limit for $layer_name in the tech LEF"
      continue
    }
    set density [dict get $densities $layer_name]
    set unit [expr {[[$tech findLayer $layer_name] getType] eq "CUT" ? "mA/cut" : "mA/um "}]
    set ratio [expr {$density / $current_limit($layer_name)}]
    puts [format "       %-9s %8.4f %s  limit %5.2f  %5.1f %%" $layer_name $density $unit \
      $current_limit($layer_name) [expr {100 * $ratio}]]
    if {$ratio > $worst_ratio} {
      set worst_ratio $ratio
      set worst_place "$net_name $layer_name"
    }
    if {$ratio > 1.0} {
      lappend errors [format "%s %s carries %.3f %s, limit %.2f" $net_name $layer_name $density \
        [string trim $unit] $current_limit($layer_name)]
    }
  }
}
puts [format "total  %6.3f mV supply and return, limit %.1f mV" $total_drop $drop_limit]

if {$total_drop >= $drop_limit} {
  lappend errors [format "supply and return drop %.3f mV, limit %.1f mV" $total_drop $drop_limit]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $errors]} {
  puts "FAIL analog_rail [join $errors {; }]"
  exit 1
}
puts [format "PASS analog_rail %.3f mV at %.1f mA (limit %.1f mV), worst density %.1f %% of limit on %s" \
  $total_drop $load_current $drop_limit [expr {100 * $worst_ratio}] $worst_place]
