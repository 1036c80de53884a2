# ============================================================================
# bonding_list.tcl
# Bonding list of the pad ring to the flat pack
# ============================================================================
# Run with openroad: INPUT_ODB and OUTPUT_RST set.
# FAULT plants one known defect in memory first (unconnected, shared_lead,
# crossed), so the checks can be seen to fail.

read_db $::env(INPUT_ODB)

set block  [ord::get_db_block]
set fault  [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]
set errors 0

proc fail {message} {
  global errors
  puts "FAIL: $message"
  incr errors
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Difference of two angles in degrees, within -180 to 180
proc angle_difference {first second} {
  set difference [expr {fmod($first - $second, 360.0)}]
  if {$difference > 180.0} {
    set difference [expr {$difference - 360.0}]
  } elseif {$difference < -180.0} {
    set difference [expr {$difference + 360.0}]
  }
  return $difference
}

if {$fault ni {"" unconnected shared_lead crossed}} {
  error "unknown fault $fault"
}

# ----------------------------------------------------------------------------
# Package
# ----------------------------------------------------------------------------

set lead_count 80
set side_leads 20
set pad_count  77

# Direction of each lead from the package centre. Lead 1 is the northmost
# lead of the west side, and the numbers run counter-clockwise from the top.
set pi [expr {acos(-1.0)}]
for {set lead 1} {$lead <= $lead_count} {incr lead} {
  set side   [expr {($lead - 1) / $side_leads}]
  set offset [expr {-1.0 + (($lead - 1) % $side_leads + 0.5) * 2.0 / $side_leads}]
  switch $side {
    0 { set x -1.0;      set y [expr {-$offset}] }
    1 { set x $offset;   set y -1.0 }
    2 { set x 1.0;       set y $offset }
    3 { set x [expr {-$offset}]; set y 1.0 }
  }
  set lead_angle($lead) [expr {atan2($y, $x) * 180.0 / $pi}]
}

# ----------------------------------------------------------------------------
# Pads and their bond pads
# ----------------------------------------------------------------------------

set die      [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0}]

if {$fault eq "unconnected"} {
  [[$block findInst IO_BOND_u_pad_rx_data_5] findITerm pad] disconnect
}

set pads {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![string match "sg13g2_IOPad*" $cell]} continue
  set name [$inst getName]

  set bond [$block findInst IO_BOND_$name]
  if {$bond eq "NULL"} {
    fail "$name has no bond pad"
    continue
  }
  set net [[$bond findITerm pad] getNet]
  if {$net eq "NULL"} {
    fail "bond pad of $name has no net"
    continue
  }
  if {[llength [$net getBTerms]] == 0} {
    fail "net [$net getName] of $name has no chip port"
  }
  set pad_pin [$inst findITerm pad]
  if {$pad_pin ne "NULL" && [$pad_pin getNet] ne $net} {
    fail "pad pin of $name is not on its bond pad's net [$net getName]"
  }

  set box [$bond getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set distances [list \
    South [expr {$y - [$die yMin]}] North [expr {[$die yMax] - $y}] \
    West  [expr {$x - [$die xMin]}] East  [expr {[$die xMax] - $x}]]
  set edge  [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  set angle [expr {atan2($y - $centre_y, $x - $centre_x) * 180.0 / $pi}]
  lappend pads [list $name $cell [$net getName] $edge \
                  [um [expr {round($x - [$die xMin])}]] [um [expr {round($y - [$die yMin])}]] $angle]
}

if {[llength $pads] != $pad_count} {
  fail "[llength $pads] bonded pads, not $pad_count"
}

# Counter-clockwise order seen from the top, from the west edge's middle
set pads [lsort -real -index 6 $pads]

# ----------------------------------------------------------------------------
# Lead assignment
# ----------------------------------------------------------------------------

# Pads take leads in their own cyclic order, so no two wires cross. For each
# lead of the first pad, a dynamic programme places the three spare leads so
# that the sum of squared angle differences is least, and the best start wins.
set spare [expr {$lead_count - [llength $pads]}]
set best_cost  ""
set best_leads {}
for {set first 1} {$first <= $lead_count} {incr first} {
  # cost(i,j): pads 0 to i bonded, pad i on the j-th lead from the first
  array unset cost
  array unset from
  for {set i 0} {$i < [llength $pads]} {incr i} {
    set pad_angle [lindex $pads $i 6]
    for {set j $i} {$j <= $i + $spare} {incr j} {
      set lead [expr {($first - 1 + $j) % $lead_count + 1}]
      set local [expr {[angle_difference $pad_angle $lead_angle($lead)] ** 2}]
      if {$i == 0} {
        set cost(0,$j) $local
        continue
      }
      # A supply pair keeps two neighbouring leads, to keep its loop small
      set previous ""
      set nearest [expr {$i - 1}]
      if {[string map {vdd vss} [lindex $pads $i 0]] eq [string map {vdd vss} [lindex $pads $nearest 0]]} {
        set nearest [expr {$j - 1}]
      }
      for {set k $nearest} {$k < $j} {incr k} {
        if {![info exists cost([expr {$i - 1}],$k)]} continue
        if {$previous eq "" || $cost([expr {$i - 1}],$k) < $cost([expr {$i - 1}],$previous)} {
          set previous $k
        }
      }
      if {$previous eq ""} continue
      set cost($i,$j)  [expr {$cost([expr {$i - 1}],$previous) + $local}]
      set from($i,$j) $previous
    }
  }
  set last [expr {[llength $pads] - 1}]
  set end ""
  for {set j $last} {$j <= $last + $spare} {incr j} {
    if {[info exists cost($last,$j)] && ($end eq "" || $cost($last,$j) < $cost($last,$end))} {
      set end $j
    }
  }
  if {$end eq "" || ($best_cost ne "" && $cost($last,$end) >= $best_cost)} continue
  set best_cost $cost($last,$end)
  set best_leads {}
  for {set i $last} {$i >= 0} {incr i -1} {
    set best_leads [linsert $best_leads 0 [expr {($first - 1 + $end) % $lead_count + 1}]]
    if {$i > 0} {
      set end $from($i,$end)
    }
  }
}

switch $fault {
  shared_lead {
    lset best_leads 20 [lindex $best_leads 21]
  }
  crossed {
    set lead [lindex $best_leads 30]
    lset best_leads 30 [lindex $best_leads 31]
    lset best_leads 31 $lead
  }
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every lead at most once
array unset pad_on_lead
foreach pad $pads lead $best_leads {
  if {$lead eq "" || $lead < 1 || $lead > $lead_count} {
    fail "[lindex $pad 0] has no lead"
    continue
  }
  if {[info exists pad_on_lead($lead)]} {
    fail "lead $lead bonded to both $pad_on_lead($lead) and [lindex $pad 0]"
  }
  set pad_on_lead($lead) [lindex $pad 0]
}

# Walking the pads counter-clockwise, the leads must go once round the
# package in the same sense, or two wires cross.
set turn 0
set count [llength $best_leads]
for {set i 0} {$i < $count} {incr i} {
  set lead [lindex $best_leads $i]
  set next [lindex $best_leads [expr {($i + 1) % $count}]]
  set step [expr {($next - $lead + $lead_count) % $lead_count}]
  if {$step == 0 || $step > $spare + 1} {
    fail "leads $lead and $next of [lindex $pads $i 0] and\
          [lindex $pads [expr {($i + 1) % $count}] 0] break the cyclic order"
  }
  incr turn $step
}
if {$turn != $lead_count} {
  fail "the leads go [expr {$turn / double($lead_count)}] times round the package, not once"
}

if {$errors} {
  puts "BONDING LIST FAILED: $errors errors"
  exit 1
}

# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

array unset row
foreach pad $pads lead $best_leads {
  set row($lead) $pad
}
set unconnected {}
for {set lead 1} {$lead <= $lead_count} {incr lead} {
  if {![info exists row($lead)]} {
    lappend unconnected $lead
  }
}

proc next_lead {lead step} {
  global lead_count
  return [expr {($lead - 1 + $step + $lead_count) % $lead_count + 1}]
}

proc package_side {lead} {
  global side_leads
  return [lindex {west south east north} [expr {($lead - 1) / $side_leads}]]
}

proc wrap {text} {
  set lines {}
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length "$line $word"] > 78} {
      lappend lines $line
      set line $word
    } else {
      set line [string trimleft "$line $word"]
    }
  }
  lappend lines $line
  return [join $lines \n]
}

# Runs of unconnected leads, with the pads on either side
set gaps {}
foreach lead $unconnected {
  if {[info exists row([next_lead $lead -1])]} {
    set last $lead
    while {![info exists row([next_lead $last 1])]} {
      set last [next_lead $last 1]
    }
    set before [next_lead $lead -1]
    set after  [next_lead $last 1]
    set leads [expr {$lead == $last ? "Lead $lead is" : "Leads $lead to $last are"}]
    lappend gaps "$leads unconnected, on the [package_side $lead] side between\
                  [lindex $row($before) 0] (lead $before) and [lindex $row($after) 0] (lead $after)."
  }
}

# Lead range of each die edge, from the pads on either side of its ends
set edge_rows {}
set count [llength $pads]
foreach edge {South East North West} {
  set number 0
  for {set i 0} {$i < $count} {incr i} {
    if {[lindex $pads $i 3] ne $edge} continue
    incr number
    if {[lindex $pads [expr {($i - 1 + $count) % $count}] 3] ne $edge} {
      set first [lindex $best_leads $i]
    }
    if {[lindex $pads [expr {($i + 1) % $count}] 3] ne $edge} {
      set last [lindex $best_leads $i]
    }
  }
  lappend edge_rows [format "%-5s  %4d  %d to %d" $edge $number $first $last]
}

set rule    "=====  ====================  ====================  ============  =====  ========  ========"
set heading "Lead   Pad                   Cell                  Net           Edge     x (um)    y (um)"

set out [open $::env(OUTPUT_RST) w]
puts $out "..
   ===========================================================================
   bonding.rst
   Bonding list of the GFR chip
   ===========================================================================

=====================================
GFR chip: bonding list
=====================================

This file is generated from the placed pad ring by scripts/bonding_list.tcl
(make bonding-list). Change the generator, not this file.

1. Package
==========

The die is bonded in the predecessor's 80-lead ceramic flat pack, which has 20
leads on each side. The die is mounted in the centre of the cavity with its
north edge towards the north side of the package. Seen from the top, lead 1 is
the northmost lead of the west side, and the leads are numbered
counter-clockwise. Leads 1 to 20 run down the west side, 21 to 40 along the
south side from west to east, 41 to 60 up the east side and 61 to 80 along the
north side from east to west.

2. Lead assignment
==================

The pads are bonded to the leads in the same counter-clockwise order, so no
two bond wires cross. Of all such assignments, the one is used in which each
lead lies most nearly in the direction of its pad as seen from the die centre
(least sum of squared angle differences, with the leads evenly spaced on a
square). This keeps the wires as short and as near to radial as the order
allows. The two pads of a supply pair always take neighbouring leads, so that
the supply loop stays small.

The die edges are bonded to the leads given in the following table. Because
the die is long and the cavity square, the south pads need more leads than
one side of the package holds and continue onto the west and east sides.

=====  ====  ========
Edge   Pads  Leads
=====  ====  ========
[join $edge_rows \n]
=====  ====  ========

[wrap "The [llength $pads] pads use [llength $pads] of the $lead_count leads. [join $gaps { }]\
        The unconnected leads fall where the pads are sparsest against the leads,\
        so they cost the least angle."]

3. Bonding list
===============

The leads are listed in the following table. Pad positions are the centres
of the 70 x 70 um bond pads, measured from the south-west corner of the die.

$rule
$heading
$rule"
for {set lead 1} {$lead <= $lead_count} {incr lead} {
  if {[info exists row($lead)]} {
    lassign $row($lead) name cell net edge x y
    puts $out [format "%-5d  %-20s  %-20s  %-12s  %-5s  %8.2f  %8.2f" $lead $name $cell $net $edge $x $y]
  } else {
    puts $out [format "%-5d  %-20s  %-20s  %s" $lead "" "" NC]
  }
}
puts $out $rule
close $out

puts "bonding list: [llength $pads] pads on $lead_count leads, unconnected leads $unconnected"
set largest 0.0
foreach pad $pads lead $best_leads {
  set largest [expr {max($largest, abs([angle_difference [lindex $pad 6] $lead_angle($lead)]))}]
}
puts [format "angle differences: sum of squares %.1f deg2, largest %.1f deg" $best_cost $largest]
