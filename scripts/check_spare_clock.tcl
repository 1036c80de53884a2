# ============================================================================
# check_spare_clock.tcl
# A core_clk leaf within reach of each spare cluster
# ============================================================================

read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]

# The kit's fanout limit of 8 binds the tree, and a later metal-only change
# draws at most this far from a leaf to a spare flip-flop's clock pin
set fanout_limit 8
set reach        150.0
set failures     0

proc fail {message} {
  puts "FAIL spare_clock: $message"
  incr ::failures
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc loads {net} {
  set count 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      incr count
    }
  }
  return $count
}

# ----------------------------------------------------------------------------
# The core_clk tree
# ----------------------------------------------------------------------------

# Pads, buffers, inverters and clock gates from the core_clk pin; a leaf is
# a buffer of true polarity whose net reaches a register clock pin
set port [$block findBTerm core_clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail "no core_clk port"
  exit 1
}
set queue   [list [list [$port getNet] 0 0]]
set seen    [dict create]
set buffers {}
set leaves  {}
while {[llength $queue]} {
  lassign [lindex $queue 0] net inverted gated
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set sinks 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst   [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(s?df|dl[lh])} $master] && [[$term getMTerm] getName] eq "CLK"} {
      incr sinks
      continue
    }
    if {![regexp {^sg13g2_(IOPad\w+|buf_\d+|inv_\d+|s?lgcp_\d+)$} $master]} continue
    set is_inverter [string match sg13g2_inv_* $master]
    set is_gate     [string match sg13g2_*lgcp_* $master]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] [expr {$inverted ^ $is_inverter}] [expr {$gated || $is_gate}]]
        if {[string match sg13g2_buf_* $master] || $is_inverter} {
          lappend buffers [list $inst [$output getNet] [expr {$inverted ^ $is_inverter}] [expr {$gated || $is_gate}]]
        }
      }
    }
  }
}
foreach entry $buffers {
  lassign $entry inst net inverted gated
  set count [loads $net]
  set limit [expr {$fault eq "full_leaves" ? $count : $fanout_limit}]
  set has_sink 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [regexp {^sg13g2_(s?df|dl[lh])} [[[$term getInst] getMaster] getName]]} {
      set has_sink 1
    }
  }
  lappend leaves [list $inst $count [expr {$limit - $count}] $inverted $gated $has_sink]
}
if {![llength $leaves]} {
  fail "no buffer found on the core_clk tree"
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_c\d+)_sdfrbpq} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
  }
}
if {![dict size $clusters]} {
  fail "no spare flip-flop found"
}

set lines {}
set from_leaf 0
set from_buffer 0
foreach cluster [lsort [dict keys $clusters]] {
  set sum_x 0.0
  set sum_y 0.0
  set flops [dict get $clusters $cluster]
  foreach inst $flops {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $flops]}]
  set y [expr {$sum_y / [llength $flops]}]
  set best_leaf   ""
  set best_buffer ""
  foreach leaf $leaves {
    lassign $leaf inst count room inverted gated has_sink
    if {$room < 1 || $inverted} continue
    lassign [centre $inst] leaf_x leaf_y
    set distance [expr {hypot($leaf_x - $x, $leaf_y - $y)}]
    if {$has_sink && !$gated && $distance <= $reach &&
        ($best_leaf eq "" || $distance < [lindex $best_leaf 1])} {
      set best_leaf [list $inst $distance $count]
    }
    if {!$gated && ($best_buffer eq "" || $distance < [lindex $best_buffer 1])} {
      set best_buffer [list $inst $distance $count]
    }
  }
  if {$best_leaf ne ""} {
    lassign $best_leaf inst distance count
    lappend lines [format "%-10s (%7.1f, %7.1f)  %d flip-flops  leaf %-40s %6.1f um  loads %d of %d" \
                     $cluster $x $y [llength $flops] [$inst getName] $distance $count $fanout_limit]
    incr from_leaf
  } elseif {$best_buffer ne ""} {
    lassign $best_buffer inst distance count
    lappend lines [format "%-10s (%7.1f, %7.1f)  %d flip-flops  no leaf with room within %g um, nearest tree buffer with room %s %6.1f um  loads %d of %d" \
                     $cluster $x $y [llength $flops] $reach [$inst getName] $distance $count $fanout_limit]
    incr from_buffer
  } else {
    fail "$cluster: no core_clk leaf or tree buffer with room for one more load"
  }
}

set out [open $::env(REPORT) w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
puts "spare_clock: [dict size $clusters] clusters, $from_leaf with a leaf within $reach um, $from_buffer with a tree buffer named, [llength $leaves] core_clk tree buffers"
if {$failures} {
  exit 1
}
puts "PASS spare_clock"
