# ============================================================================
# clock_balance.tcl
# Delay padding of a built clock tree towards its latest sink
# ============================================================================
# The tree builder balances its own estimate, and the branches that the
# flow adds afterwards (long-wire repeaters, clock gates and SRAM pins moved
# between tree nets) are not balanced at all. balance_clock_tree walks a
# tree from its root net with propagated clock arrivals, finds the latest
# sink, and puts a chain of buffers in front of the highest branch whose
# sinks are all early by more than the tolerance, so that the branch's
# latest sink reaches the tree's latest. A branch that holds a late sink is
# not padded; its early children are. Rounds repeat on fresh arrivals, so
# that errors of the delay estimate are taken out lower in the tree.
#
# Sinks are flip-flop clock pins, SRAM clock pins and the monitor's clock
# pin, which counts its internal insertion and a lead for the fast corner.
# Lockup latches and the given deliberate offsets are left out: they take
# whatever arrives.
#
# The caller has read the timing setup, set propagated clocks and loaded
# parasitics. REFRESH is a script that brings the parasitics up to date
# after buffers were inserted.

namespace eval clock_balance {
  variable sram_master    RM_IHPSG13_1P_512x64_c2_bm_bist
  variable monitor_master ts_monitor
  # The monitor's internal insertion is 0.8 ns at every corner, as its one
  # provisional view gives, while the tree's own delay at fast is about
  # 0.43 of that at slow (run 23: register means 7.86 and 3.41 ns). Balanced
  # at slow with 0.8 ns, the monitor came out 0.10 ns after the register
  # mean at slow and 0.42 ns after it at fast, against 0.40 at either
  # corner (specification, section 5.4). An arrival 0.37 ns earlier at slow
  # moves it about 0.16 ns earlier at fast, so the trees are balanced with
  # the monitor counted at 0.8 + 0.37 ns, which leaves it about 0.27 ns
  # before the mean at slow and 0.27 ns after it at fast.
  variable monitor_insertion 1.17
  variable chain_cell     sg13g2_buf_2
  # Delay of one chain buffer at the slow corner, refined after each round
  variable stage_delay    0.12
  variable inserted       0
  # Nets whose loads changed, for a caller that refreshes them one by one
  variable touched        {}
  # First buffer, padded pin and length of each chain
  variable chains         {}
}

proc clock_balance::arrival {term} {
  set pin [sta::find_pin [[$term getInst] getName]/[[$term getMTerm] getName]]
  foreach vertex [$pin vertices] {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path ne "" && $path ne "NULL"} {
      return [sta::time_sta_ui [$path arrival]]
    }
  }
  return ""
}

# Output pin name of a tree node, or "" if the cell is no tree node
proc clock_balance::node_output {master} {
  if {[string match sg13g2_buf_* $master]} {
    return X
  } elseif {[string match sg13g2_inv_* $master]} {
    return Y
  } elseif {[string match sg13g2_*lgcp_* $master]} {
    return GCLK
  }
  return ""
}

# Kind of a load pin: node, sink or other
proc clock_balance::kind {term} {
  variable sram_master
  variable monitor_master
  set inst   [$term getInst]
  set master [[$inst getMaster] getName]
  set pin    [[$term getMTerm] getName]
  if {[node_output $master] ne ""} {
    return [expr {$pin in {A CLK} ? "node" : "other"}]
  }
  if {$master eq $sram_master && $pin eq "A_CLK"} {
    return sink
  }
  if {$master eq $monitor_master && $pin eq "CLK"} {
    return sink
  }
  if {[string match sg13g2_*df* $master] && $pin eq "CLK"} {
    return sink
  }
  return other
}

proc clock_balance::excluded {inst exclude} {
  set name [$inst getName]
  if {[string match scan_lockup_* $name]} {
    return 1
  }
  foreach pattern $exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Sink arrival, with the monitor's internal insertion
proc clock_balance::sink_arrival {term} {
  variable monitor_master
  variable monitor_insertion
  set value [arrival $term]
  if {$value ne "" && [[[$term getInst] getMaster] getName] eq $monitor_master} {
    set value [expr {$value + $monitor_insertion}]
  }
  return $value
}

# Latest counted sink below a net; fills the array latest(netId)
proc clock_balance::latest_below {net exclude} {
  upvar #0 ::clock_balance::latest latest
  set result ""
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    switch [kind $term] {
      node {
        set inst [$term getInst]
        set out [[$inst findITerm [node_output [[$inst getMaster] getName]]] getNet]
        if {$out eq "NULL"} continue
        set value [latest_below $out $exclude]
      }
      sink {
        if {[excluded [$term getInst] $exclude]} continue
        set value [sink_arrival $term]
      }
      default {
        continue
      }
    }
    if {$value ne "" && ($result eq "" || $value > $result)} {
      set result $value
    }
  }
  set latest([$net getId]) $result
  return $result
}

# All counted sink arrivals below a net
proc clock_balance::sinks_below {net exclude} {
  set values {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    switch [kind $term] {
      node {
        set inst [$term getInst]
        set out [[$inst findITerm [node_output [[$inst getMaster] getName]]] getNet]
        if {$out ne "NULL"} {
          lappend values {*}[sinks_below $out $exclude]
        }
      }
      sink {
        if {![excluded [$term getInst] $exclude]} {
          set value [sink_arrival $term]
          if {$value ne ""} {
            lappend values [list $value [[$term getInst] getName]]
          }
        }
      }
    }
  }
  return $values
}

# Branches to pad: pairs of load term and delay
proc clock_balance::plan {net target tolerance exclude} {
  upvar #0 ::clock_balance::latest latest
  set pads {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    switch [kind $term] {
      node {
        set inst [$term getInst]
        set out [[$inst findITerm [node_output [[$inst getMaster] getName]]] getNet]
        if {$out eq "NULL" || $latest([$out getId]) eq ""} continue
        set early [expr {$target - $latest([$out getId])}]
        # A branch early by less than about half a stage gets no chain, so
        # its early children are looked at instead. Without this, a trial
        # repair on run 23's routed database left the weight store's gated
        # registers 0.39 ns early below a branch 0.06 ns early, which was
        # neither padded nor entered.
        if {$early > $tolerance && $early >= 0.6 * $::clock_balance::stage_delay} {
          lappend pads [list [padding_point $term] $early]
        } else {
          lappend pads {*}[plan $out $target $tolerance $exclude]
        }
      }
      sink {
        if {[excluded [$term getInst] $exclude]} continue
        set value [sink_arrival $term]
        if {$value eq ""} continue
        set early [expr {$target - $value}]
        # A single sink is padded only when it is well off, since each
        # chain costs cells
        if {$early > 2 * $tolerance} {
          lappend pads [list $term $early]
        }
      }
    }
  }
  return $pads
}

# A chain of buffers in front of one load pin. A macro's pin lies on its
# edge, so the chain stands beside the pin, not at the cell's origin.
proc clock_balance::pad {term stages tag} {
  variable chain_cell
  variable inserted
  variable touched
  variable chains
  set inst [$term getInst]
  set pin_name [$inst getName]/[[$term getMTerm] getName]
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set chain {}
  for {set stage 0} {$stage < $stages} {incr stage} {
    set net [[$term getNet] getName]
    set name clkpad_${tag}_[incr inserted]
    insert_buffer -buffer_cell $chain_cell -net $net -load_pins [get_pins $pin_name] \
      -location $location -buffer_name $name -net_name ${name}_net
    # The buffer and its net may have a number appended: read them back
    set new_net [$term getNet]
    foreach other [$new_net getITerms] {
      if {[$other isOutputSignal]} {
        lappend chain [[$other getInst] getName]
      }
    }
    lappend touched $net [$new_net getName]
  }
  # Each buffer goes between the previous one and the pin, so the first
  # inserted is the chain's input
  lappend chains [list [lindex $chain 0] $term $stages]
  return $chain
}

# Delay of one stage, from the chains in place: the chain's input to the
# padded pin, over its stages, so that the load of the padded pin counts
proc clock_balance::measured_stage_delay {} {
  variable chains
  variable stage_delay
  set block [ord::get_db_block]
  set total 0.0
  set stages 0
  foreach entry $chains {
    lassign $entry first term count
    set inst [$block findInst $first]
    if {$inst eq "NULL"} continue
    set in  [arrival [$inst findITerm A]]
    set out [arrival $term]
    if {$in eq "" || $out eq ""} continue
    set total [expr {$total + $out - $in}]
    incr stages $count
  }
  if {$stages >= 4} {
    set stage_delay [expr {$total / $stages}]
  }
  return $stage_delay
}

proc clock_balance::figures {root exclude} {
  set pairs [lsort -real -index 0 [sinks_below $root $exclude]]
  set values [lmap pair $pairs {lindex $pair 0}]
  set low  [lindex $values 0]
  set high [lindex $values end]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [llength $values] $low $high $mean [lindex $pairs 0 1] [lindex $pairs end 1]
}

# Pads the tree below root_net. The target is the latest sink at the
# first round and never rises, so that a chain that comes out longer than
# planned does not move it for every other branch; a chain overshoots by
# at most 0.4 of a stage. Returns the number of buffers
# inserted.
proc balance_clock_tree {root_net tolerance rounds tag refresh {exclude {}} {max_stages 12}} {
  set total 0
  set target ""
  for {set round 1} {$round <= $rounds} {incr round} {
    sta::find_timing
    array unset ::clock_balance::latest
    set latest [clock_balance::latest_below $root_net $exclude]
    if {$target eq "" || $latest < $target} {
      set target $latest
    }
    lassign [clock_balance::figures $root_net $exclude] count low high mean earliest latest_name
    puts [format "Clock balance %s round %d: %d sinks, %.3f to %.3f ns, mean %.3f, spread %.3f ns, target %.3f (earliest %s, latest %s)" \
      $tag $round $count $low $high $mean [expr {$high - $low}] $target $earliest $latest_name]
    set pads [clock_balance::plan $root_net $target $tolerance $exclude]
    if {![llength $pads]} break
    set unit [clock_balance::measured_stage_delay]

    set cells 0
    set branches 0
    foreach entry $pads {
      lassign $entry term early
      set stages [expr {min($max_stages, int(floor($early / $unit + 0.4)))}]
      if {$stages < 1} continue
      clock_balance::pad $term $stages ${tag}$round
      incr cells $stages
      incr branches
    }
    puts [format "Clock balance %s round %d: %d branches padded with %d buffers (%.3f ns a stage)" \
      $tag $round $branches $cells $unit]
    incr total $cells
    if {!$cells} break
    uplevel #0 $refresh
  }
  sta::find_timing
  array unset ::clock_balance::latest
  lassign [clock_balance::figures $root_net $exclude] count low high mean earliest latest_name
  puts [format "Clock balance %s after: %d sinks, %.3f to %.3f ns, mean %.3f, spread %.3f ns, %d buffers (earliest %s, latest %s)" \
    $tag $count $low $high $mean [expr {$high - $low}] $total $earliest $latest_name]
  return $total
}

# ----------------------------------------------------------------------------
# Padding taken off again
# ----------------------------------------------------------------------------

# The clock stage pads the tree on placement estimates, and the routed
# tree's arrivals differ from them branch by branch: in run 23 the padded
# registers spread 6.22 to 6.45 ns at the clock stage and 6.84 to 8.13 ns
# once routed (slow, with the 5 % OCV). Padding only adds delay, so the
# repair after routing raised every branch to the latest routed one, the
# clock stage's chains included: without its chains no sink arrived after
# 6.87 ns, and the padded tree's latest register took 8.44 ns. Before the
# routed tree is padded again, the chain stages that keep a branch later
# than the latest unpadded arrival are taken off.
#
# The target is the latest sink arrival less the chain delay on its path,
# over all sinks. From the root down, each chain whose branch's latest sink,
# less what was taken off above it, lies later than the target loses as
# many of its stages as that excess holds, from its end. The stages taken
# off stay in place, their first input unconnected and the chain's load
# moved to the net in front of them, so that the incremental router, which
# has crashed on a
# deleted net, and the parasitic estimator, which stops on a net without
# pins, see only changed pins. A later session without either deletes them
# (remove_unconnected_padding). The chain's input net keeps its extracted
# parasitics until it is routed again, a few micrometres short of the moved
# load: the resizer stops (EST-0104) on a net that was extracted and then
# estimated.

proc clock_balance::padding_stage {term} {
  set inst [$term getInst]
  if {![string match clkpad_* [$inst getName]]} {
    return 0
  }
  set out [[$inst findITerm X] getNet]
  expr {$out ne "NULL" && [llength [input_loads $out]] == 1}
}

proc clock_balance::stage_delay_of {inst} {
  set in  [arrival [$inst findITerm A]]
  set out [arrival [$inst findITerm X]]
  if {$in eq "" || $out eq ""} {
    return 0.0
  }
  expr {$out - $in}
}

# Half perimeter of a net's pins, in micrometres
proc clock_balance::net_span {net} {
  set box [$net getTermBBox]
  ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]
}

# Where a branch's chain goes in. A chain stage on a net longer than
# long_net is padded behind itself, so that the long net keeps its pins and
# the wire it was routed and extracted with: in run 24 the first repair pass
# put a chain in front of such a stage, the long net lost its wire, and
# routed again across an SRAM row it came out 0.5 ns slower than the
# extraction that the balance had used, which left 1.0 ns of skew.
proc clock_balance::padding_point {term {long_net 100}} {
  if {[kind $term] eq "node" && [padding_stage $term] && [net_span [$term getNet]] > $long_net} {
    set out [[[$term getInst] findITerm X] getNet]
    return [lindex [input_loads $out] 0]
  }
  return $term
}

# Latest sink arrival less the chain delay above it, below a net
proc clock_balance::unpadded_latest {net padding exclude} {
  set result ""
  foreach term [input_loads $net] {
    switch [kind $term] {
      node {
        set inst [$term getInst]
        set out [[$inst findITerm [node_output [[$inst getMaster] getName]]] getNet]
        if {$out eq "NULL"} continue
        set below $padding
        if {[string match clkpad_* [$inst getName]]} {
          set below [expr {$padding + [stage_delay_of $inst]}]
        }
        set value [unpadded_latest $out $below $exclude]
      }
      sink {
        if {[excluded [$term getInst] $exclude]} continue
        set value [sink_arrival $term]
        if {$value eq ""} continue
        set value [expr {$value - $padding}]
      }
      default {
        continue
      }
    }
    if {$value ne "" && ($result eq "" || $value > $result)} {
      set result $value
    }
  }
  return $result
}

# Stages to take off below a net: a list of chains, each the list of its
# first stages to go
proc clock_balance::trim_plan {net target removed exclude} {
  upvar #0 ::clock_balance::latest latest
  set plan {}
  foreach term [input_loads $net] {
    if {[kind $term] ne "node"} continue
    set inst [$term getInst]
    set out [[$inst findITerm [node_output [[$inst getMaster] getName]]] getNet]
    if {$out eq "NULL"} continue
    if {![padding_stage $term]} {
      if {$latest([$out getId]) ne ""} {
        lappend plan {*}[trim_plan $out $target $removed $exclude]
      }
      continue
    }
    # The chain: stages that each drive only the next
    set run [list $inst]
    while 1 {
      set next [lindex [input_loads $out] 0]
      if {[kind $next] ne "node" || ![padding_stage $next]} break
      set inst [$next getInst]
      lappend run $inst
      set out [[$inst findITerm X] getNet]
    }
    if {$latest([$out getId]) eq ""} continue
    set excess [expr {$latest([$out getId]) - $removed - $target}]
    # Stages go from the chain's end, and the first stays when its input
    # net is long, so that a long net keeps its pins and its wire
    # (padding_point)
    set count 0
    set taken_delay 0.0
    foreach stage $run {
      set delay [stage_delay_of $stage]
      if {$taken_delay + $delay > $excess + 0.02} break
      incr count
      set taken_delay [expr {$taken_delay + $delay}]
    }
    if {$count == [llength $run] && [net_span [$term getNet]] > 100} {
      incr count -1
      set taken_delay [expr {$taken_delay - [stage_delay_of [lindex $run 0]]}]
    }
    set taken [lrange $run end-[expr {$count - 1}] end]
    if {!$count} {
      set taken {}
    }
    if {[llength $taken]} {
      lappend plan $taken
    }
    lappend plan {*}[trim_plan $out $target [expr {$removed + $taken_delay}] $exclude]
  }
  return $plan
}

# Takes the padding that the routed tree no longer needs off the tree below
# root_net. Returns the number of stages taken off.
proc trim_clock_padding {root_net {exclude {}}} {
  sta::find_timing
  array unset ::clock_balance::latest
  clock_balance::latest_below $root_net $exclude
  set target [clock_balance::unpadded_latest $root_net 0.0 $exclude]
  lassign [clock_balance::figures $root_net $exclude] count low high mean
  set plan [clock_balance::trim_plan $root_net $target 0.0 $exclude]
  set stages 0
  foreach taken $plan {
    set first [lindex $taken 0]
    set last  [lindex $taken end]
    set input [[$first findITerm A] getNet]
    set load  [lindex [clock_balance::input_loads [[$last findITerm X] getNet]] 0]
    [$first findITerm A] disconnect
    $load disconnect
    $load connect $input
    incr stages [llength $taken]
  }
  puts [format "Clock padding trim %s: %d sinks, %.3f to %.3f ns, latest unpadded %.3f ns; %d stages taken off %d chains" \
    [$root_net getName] $count $low $high $target $stages [llength $plan]]
  return $stages
}

# Deletes the stages that trim_clock_padding took off, which hang from an
# unconnected input, and their nets. Returns the number of cells deleted.
proc remove_unconnected_padding {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match clkpad_* [$inst getName]]} continue
      set input [[$inst findITerm A] getNet]
      if {$input ne "NULL"} {
        set driven 0
        foreach term [$input getITerms] {
          if {[$term isOutputSignal]} {
            set driven 1
          }
        }
        if {$driven || [llength [$input getBTerms]]} continue
      }
      odb::dbInst_destroy $inst
      incr removed
      set found 1
    }
  }
  foreach net [$block getNets] {
    if {[string match clkpad_* [$net getName]] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  return $removed
}

# ----------------------------------------------------------------------------
# Touch-up of the routed tree
# ----------------------------------------------------------------------------

# The second repair pass balances the routed tree of the first, and its own
# chains and trimmed stages are routed again afterwards. In run 27 the core
# registers spread 0.17 ns in that balance and 0.44 ns at slow once routed
# and extracted as sign-off extracts, against 0.40 (specification, section
# 5.4): seven groups of registers behind padding stages came out late, and
# two gated branches (a corner-turn slice's capture clock, the weight
# store's write clock) early. The third pass narrows the spread on the
# routed tree, with edits on short nets only, whose new wires move arrivals
# by picoseconds where a long clock net routed again moved them by up to
# 0.5 ns (run 24):
#   - the window of width goal that holds the most sinks is found; if it
#     ends after the ceiling (the insertion budget), windows from the
#     ceiling upwards are planned in turn, and the first whose plan keeps
#     the predicted spread within the goal is taken; a trim that leaves a
#     branch late is made too, and the chains below it take the rest;
#   - padding stages come off the branches whose latest sink lies after the
#     window, from the chain's end, as long as no sink below falls before
#     it, no guarded sink (an SRAM clock) below comes more than max_lead
#     before the earliest counted sink, and the first stage taken has an
#     input net shorter than short;
#   - chains go in front of the branches whose latest sink lies before the
#     window, where the padded pin's net is shorter than short; a branch on
#     a longer net is entered instead.

# Earliest counted sink below a net; fills the array earliest(netId)
proc clock_balance::earliest_below {net exclude} {
  upvar #0 ::clock_balance::earliest earliest
  set result ""
  foreach term [input_loads $net] {
    switch [kind $term] {
      node {
        set inst [$term getInst]
        set out [[$inst findITerm [node_output [[$inst getMaster] getName]]] getNet]
        if {$out eq "NULL"} continue
        set value [earliest_below $out $exclude]
      }
      sink {
        if {[excluded [$term getInst] $exclude]} continue
        set value [sink_arrival $term]
      }
      default {
        continue
      }
    }
    if {$value ne "" && ($result eq "" || $value < $result)} {
      set result $value
    }
  }
  set earliest([$net getId]) $result
  return $result
}

# Earliest sink below a net among the instances that match guard (the SRAM
# clocks); fills the array guarded(netId)
proc clock_balance::guarded_below {net guard} {
  upvar #0 ::clock_balance::guarded guarded
  set result ""
  foreach term [input_loads $net] {
    switch [kind $term] {
      node {
        set inst [$term getInst]
        set out [[$inst findITerm [node_output [[$inst getMaster] getName]]] getNet]
        if {$out eq "NULL"} continue
        set value [guarded_below $out $guard]
      }
      sink {
        set value ""
        foreach pattern $guard {
          if {[string match $pattern [[$term getInst] getName]]} {
            set value [sink_arrival $term]
            break
          }
        }
      }
      default {
        continue
      }
    }
    if {$value ne "" && ($result eq "" || $value < $result)} {
      set result $value
    }
  }
  set guarded([$net getId]) $result
  return $result
}

# Trim plan for the window from start to end whose guarded sinks stay no
# more than max_lead before the earliest counted sink: the floor starts at
# the window's start less max_lead and rises to the planned earliest counted
# sink less max_lead until the plan meets it. Returns the plan, the floor,
# the planned earliest and latest counted sink and the earliest guarded one.
proc clock_balance::guarded_plan {root_net start end exclude short guard max_lead} {
  set floor ""
  if {$max_lead ne "" && [llength $guard]} {
    set floor [expr {$start - $max_lead}]
  }
  for {set round 1} {1} {incr round} {
    set plan [touch_trim_plan $root_net $start $end 0.0 $exclude $short $floor]
    lassign [planned_range $root_net $plan $exclude $guard] low high guarded
    if {$floor eq "" || $guarded eq "" || $low - $guarded <= $max_lead + 1e-4 || $round == 6} {
      break
    }
    set floor [expr {max($floor + 0.005, $low - $max_lead)}]
  }
  list $plan $floor $low $high $guarded
}

# Earliest and latest counted sink and earliest guarded sink below root_net
# once the chains of plan are taken off, from the arrivals that the plan was
# made from
proc clock_balance::planned_range {root_net plan exclude guard} {
  set chains [dict create]
  foreach taken $plan {
    set delay 0.0
    foreach stage $taken {
      set delay [expr {$delay + [stage_delay_of $stage]}]
    }
    dict set chains [[lindex $taken 0] getName] [list $delay [lindex $taken end]]
  }
  set counted ""
  set latest ""
  set guarded ""
  set pending [list [list $root_net 0.0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net removed
    foreach term [input_loads $net] {
      switch [kind $term] {
        node {
          set inst [$term getInst]
          set extra 0.0
          if {[dict exists $chains [$inst getName]]} {
            lassign [dict get $chains [$inst getName]] extra inst
          }
          set out [[$inst findITerm [node_output [[$inst getMaster] getName]]] getNet]
          if {$out ne "NULL"} {
            lappend pending [list $out [expr {$removed + $extra}]]
          }
        }
        sink {
          set value [sink_arrival $term]
          if {$value eq ""} continue
          set value [expr {$value - $removed}]
          set name [[$term getInst] getName]
          if {![excluded [$term getInst] $exclude]} {
            if {$counted eq "" || $value < $counted} {
              set counted $value
            }
            if {$latest eq "" || $value > $latest} {
              set latest $value
            }
          }
          foreach pattern $guard {
            if {[string match $pattern $name]} {
              if {$guarded eq "" || $value < $guarded} {
                set guarded $value
              }
              break
            }
          }
        }
      }
    }
  }
  list $counted $latest $guarded
}

# Start of the window of width goal over the sorted values that holds the
# most of them
proc clock_balance::densest_window {values goal} {
  set values [lsort -real $values]
  set count [llength $values]
  set best_start [lindex $values 0]
  set best 0
  set last 0
  for {set first 0} {$first < $count} {incr first} {
    set start [lindex $values $first]
    while {$last < $count && [lindex $values $last] <= $start + $goal} {
      incr last
    }
    if {$last - $first > $best} {
      set best [expr {$last - $first}]
      set best_start $start
    }
  }
  list $best_start $best
}

# Stages to take off the late branches below a net: a list of chains, each
# the list of its stages to go
proc clock_balance::touch_trim_plan {net low high removed exclude short floor} {
  upvar #0 ::clock_balance::latest latest
  upvar #0 ::clock_balance::earliest earliest
  upvar #0 ::clock_balance::guarded guarded
  set plan {}
  foreach term [input_loads $net] {
    if {[kind $term] ne "node"} continue
    set inst [$term getInst]
    set out [[$inst findITerm [node_output [[$inst getMaster] getName]]] getNet]
    if {$out eq "NULL" || $latest([$out getId]) eq ""} continue
    if {![padding_stage $term]} {
      lappend plan {*}[touch_trim_plan $out $low $high $removed $exclude $short $floor]
      continue
    }
    set run [list $inst]
    while 1 {
      set next [lindex [input_loads $out] 0]
      if {[kind $next] ne "node" || ![padding_stage $next]} break
      set inst [$next getInst]
      lappend run $inst
      set out [[$inst findITerm X] getNet]
    }
    if {$latest([$out getId]) eq ""} continue
    set late [expr {$latest([$out getId]) - $removed}]
    set room [expr {$earliest([$out getId]) - $removed - $low}]
    # A guarded sink below (an SRAM clock) stays at or after the floor
    if {$floor ne "" && $guarded([$out getId]) ne ""} {
      set room [expr {min($room, $guarded([$out getId]) - $removed - $floor)}]
    }
    # From the chain's end, as many stages as bring the latest sink into
    # the window without taking the earliest out of it
    set count 0
    set taken_delay 0.0
    foreach stage [lreverse $run] {
      if {$late - $taken_delay <= $high} break
      set delay [stage_delay_of $stage]
      if {$taken_delay + $delay > $room} break
      incr count
      set taken_delay [expr {$taken_delay + $delay}]
    }
    # The first stage taken keeps a long input net's pins
    while {$count > 0} {
      set first [lindex $run end-[expr {$count - 1}]]
      if {[net_span [[$first findITerm A] getNet]] <= $short} break
      set taken_delay [expr {$taken_delay - [stage_delay_of $first]}]
      incr count -1
    }
    # A trim that leaves the branch late still helps: the chains below
    # take the rest
    if {$count} {
      lappend plan [lrange $run end-[expr {$count - 1}] end]
    }
    lappend plan {*}[touch_trim_plan $out $low $high [expr {$removed + $taken_delay}] $exclude $short $floor]
  }
  return $plan
}

# Chains for the early branches below a net: pairs of load term and delay
proc clock_balance::touch_pad_plan {net low middle exclude short} {
  upvar #0 ::clock_balance::latest latest
  set pads {}
  foreach term [input_loads $net] {
    switch [kind $term] {
      node {
        set inst [$term getInst]
        set out [[$inst findITerm [node_output [[$inst getMaster] getName]]] getNet]
        if {$out eq "NULL" || $latest([$out getId]) eq ""} continue
        set point [padding_point $term]
        if {$latest([$out getId]) < $low && [net_span [$point getNet]] <= $short} {
          lappend pads [list $point [expr {$middle - $latest([$out getId])}]]
        } else {
          lappend pads {*}[touch_pad_plan $out $low $middle $exclude $short]
        }
      }
      sink {
        if {[excluded [$term getInst] $exclude]} continue
        set value [sink_arrival $term]
        if {$value ne "" && $value < $low && [net_span [$term getNet]] <= $short} {
          lappend pads [list $term [expr {$middle - $value}]]
        }
      }
    }
  }
  return $pads
}

# Takes the late branches' padding off the routed tree below root_net.
# Returns the window found, as a list of its start and end. The caller
# reloads the parasitics before touch_up_pad. The sinks that match guard
# (the SRAM clocks) are kept no more than max_lead before the earliest
# counted sink, as the plan predicts them.
proc touch_up_trim {root_net goal exclude {short 150} {ceiling ""} {guard {}} {max_lead ""} {step 0.02} {tolerance 0.03} {long_short ""}} {
  sta::find_timing
  array unset ::clock_balance::latest
  array unset ::clock_balance::earliest
  array unset ::clock_balance::guarded
  clock_balance::latest_below $root_net $exclude
  clock_balance::earliest_below $root_net $exclude
  clock_balance::guarded_below $root_net $guard
  set values [lmap pair [clock_balance::sinks_below $root_net $exclude] {lindex $pair 0}]
  lassign [clock_balance::figures $root_net $exclude] count low high mean
  lassign [clock_balance::densest_window $values $goal] start inside
  set natural [expr {$start + $goal}]
  # A window that ends after the ceiling is tried from the ceiling upwards,
  # in steps, up to where it lies by itself; the first whose plan keeps the
  # predicted spread within goal and tolerance is taken, else the one with
  # the least predicted spread. Run 29's tree came out of the second pass at
  # 5.522 to 5.889 ns, and a window forced down to the ceiling left it at
  # 4.973 to 5.586 ns, since the branches on long nets kept their padding.
  set ends [list $natural]
  if {$ceiling ne "" && $natural > $ceiling} {
    set ends {}
    for {set end $ceiling} {$end < $natural - 1e-6} {set end [expr {$end + $step}]} {
      lappend ends $end
    }
    lappend ends $natural
  }
  # Trims end at nets under short first; if no window at the ceiling then
  # keeps the spread, the search runs again with trims on nets under
  # long_short, and its window is taken if it ends lower
  set limits [list $short]
  if {$long_short ne ""} {
    lappend limits $long_short
  }
  set chosen ""
  foreach limit $limits {
    set best ""
    foreach end $ends {
      set start [expr {$end - $goal}]
      lassign [clock_balance::guarded_plan $root_net $start $end $exclude $limit $guard $max_lead] \
        plan floor planned_low planned_high planned_guarded
      set spread [expr {$planned_high - $planned_low}]
      puts [format "Clock touch-up plan for %.3f to %.3f ns, nets under %g um: %d chains, predicted %.3f to %.3f ns (spread %.3f), earliest guarded sink %s ns" \
        $start $end $limit [llength $plan] $planned_low $planned_high $spread \
        [expr {$planned_guarded eq "" ? "none" : [format %.3f $planned_guarded]}]]
      if {$best eq "" || $spread < [lindex $best 0] - 1e-6} {
        set best [list $spread $start $end $plan $floor $limit]
      }
      if {$spread <= $goal + $tolerance} {
        break
      }
    }
    if {$chosen eq "" || [lindex $best 2] < [lindex $chosen 2] - 1e-6} {
      set chosen $best
    }
    if {[lindex $chosen 2] <= [lindex $ends 0] + 1e-6 && [lindex $chosen 0] <= $goal + $tolerance} {
      break
    }
  }
  lassign $chosen spread start end plan floor limit
  set inside 0
  foreach value $values {
    if {$value >= $start && $value <= $end} {
      incr inside
    }
  }
  set stages 0
  foreach taken $plan {
    set first [lindex $taken 0]
    set last  [lindex $taken end]
    set input [[$first findITerm A] getNet]
    set load  [lindex [clock_balance::input_loads [[$last findITerm X] getNet]] 0]
    [$first findITerm A] disconnect
    $load disconnect
    $load connect $input
    incr stages [llength $taken]
  }
  set guarded_low $::clock_balance::guarded([$root_net getId])
  puts [format "Clock touch-up %s: %d sinks, %.3f to %.3f ns, mean %.3f, spread %.3f ns; window %.3f to %.3f ns holds %d; %d stages taken off %d late branches, nets under %g um, predicted spread %.3f ns; earliest guarded sink %s ns, floor %s ns" \
    [$root_net getName] $count $low $high $mean [expr {$high - $low}] $start $end $inside $stages [llength $plan] $limit $spread \
    [expr {$guarded_low eq "" ? "none" : [format %.3f $guarded_low]}] [expr {$floor eq "" ? "none" : [format %.3f $floor]}]]
  list $start $end
}

# Pads the early branches of the routed tree below root_net into the window
# that touch_up_trim found. Returns the number of buffers inserted.
proc touch_up_pad {root_net window tag refresh exclude {short 150}} {
  lassign $window start end
  sta::find_timing
  array unset ::clock_balance::latest
  clock_balance::latest_below $root_net $exclude
  set middle [expr {($start + $end) / 2.0}]
  set pads [clock_balance::touch_pad_plan $root_net $start $middle $exclude $short]
  set unit $::clock_balance::stage_delay
  set cells 0
  foreach entry $pads {
    lassign $entry term early
    # At least one stage, and no more than keep the branch before the end
    set stages [expr {max(1, int(floor($early / $unit + 0.4)))}]
    set latest [expr {$middle - $early}]
    while {$stages > 1 && $latest + $stages * $unit > $end} {
      incr stages -1
    }
    clock_balance::pad $term $stages $tag
    incr cells $stages
  }
  uplevel #0 $refresh
  sta::find_timing
  array unset ::clock_balance::latest
  lassign [clock_balance::figures $root_net $exclude] count low high mean earliest latest_name
  puts [format "Clock touch-up %s after: %d branches padded with %d buffers (%.3f ns a stage); %d sinks, %.3f to %.3f ns, mean %.3f, spread %.3f ns (earliest %s, latest %s)" \
    [$root_net getName] [llength $pads] $cells $unit $count $low $high $mean [expr {$high - $low}] $earliest $latest_name]
  return $cells
}

# Cells of a tree below its root net: buffers, inverters and clock gates
proc clock_tree_cells {root_net} {
  set cells {}
  set pending [list $root_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal] || [clock_balance::kind $term] ne "node"} continue
      set inst [$term getInst]
      lappend cells $inst
      set out [[$inst findITerm [clock_balance::node_output [[$inst getMaster] getName]]] getNet]
      if {$out ne "NULL"} {
        lappend pending $out
      }
    }
  }
  return $cells
}

# ----------------------------------------------------------------------------
# Clock wires across an SRAM row
# ----------------------------------------------------------------------------

# An SRAM obstructs Metal1 to Metal4, and Metal5 runs across it only in its
# own direction, so a clock wire from one side of an SRAM row to the other
# goes round the row's end. The placement estimate draws it straight (run
# 10: a 340 um connection routed as 1.3 mm, 0.29 pF behind a buf_2, 0.93 ns
# of slew). A net counts as crossing when an SRAM lies wholly between two
# of its pins in y and overlaps the span between them in x.
proc clock_balance::macro_boxes {} {
  variable sram_master
  variable boxes
  if {![info exists boxes]} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq $sram_master} {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc clock_balance::crosses_macro {x1 y1 x2 y2} {
  set low_x  [expr {min($x1, $x2)}]
  set high_x [expr {max($x1, $x2)}]
  set low_y  [expr {min($y1, $y2)}]
  set high_y [expr {max($y1, $y2)}]
  foreach box [macro_boxes] {
    lassign $box box_x0 box_y0 box_x1 box_y1
    if {$box_y0 >= $low_y && $box_y1 <= $high_y && $box_x1 >= $low_x && $box_x0 <= $high_x} {
      return 1
    }
  }
  return 0
}

proc clock_balance::term_centre {term} {
  set box [$term getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Whether a net's driver reaches any load only round an SRAM row, or over
# more than long_wire micrometres of half perimeter
proc clock_balance::detoured_net {net long_wire} {
  set driver ""
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    } elseif {[$term isInputSignal]} {
      lappend loads $term
    }
  }
  if {$driver eq "" || ![llength $loads]} {
    return 0
  }
  lassign [term_centre $driver] x0 y0
  set xs [list $x0]
  set ys [list $y0]
  foreach term $loads {
    lassign [term_centre $term] x y
    if {[crosses_macro $x0 $y0 $x $y]} {
      return 1
    }
    lappend xs $x
    lappend ys $y
  }
  set half_perimeter [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {[ord::dbu_to_microns $half_perimeter] > $long_wire}]
}

# Every buffer of a tree that drives a crossing or long net becomes the
# strongest buffer, so that the detour costs wire delay and not the slew of
# a weak driver. Returns the number of cells resized.
proc upsize_detoured_clock_drivers {root_net {long_wire 300} {cell sg13g2_buf_16}} {
  set master [[ord::get_db] findMaster $cell]
  set resized 0
  foreach inst [clock_tree_cells $root_net] {
    set name [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $name] || $name eq $cell} continue
    set out [[$inst findITerm X] getNet]
    if {$out eq "NULL" || ![clock_balance::detoured_net $out $long_wire]} continue
    $inst swapMaster $master
    incr resized
  }
  return $resized
}

# A buf_16 does not make up for the detour itself: in run 24, with
# repeaters every 450 um, a repeater south of an SRAM row drove four
# registers north of it over 0.24 pF of routed wire, and 40 register clock
# pins came out at up to 231 ps of slew at typical against sign-off's
# 150 ps. Where registers, SRAMs or the monitor lie across an SRAM row from
# their driver, the loads across the row get a sg13g2_buf_16 of their own at
# their centre, so that only one wire crosses and the sinks' edges are made
# on their side. Returns the number of buffers inserted.
proc repeat_across_macros {root_net} {
  set inserted 0
  foreach inst [clock_tree_cells $root_net] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master]} continue
    set out [[$inst findITerm X] getNet]
    if {$out eq "NULL"} continue
    lassign [clock_balance::term_centre [$inst findITerm X]] x0 y0
    set across {}
    set sinks 0
    set sum_x 0
    set sum_y 0
    foreach term [clock_balance::input_loads $out] {
      lassign [clock_balance::term_centre $term] x y
      if {[clock_balance::crosses_macro $x0 $y0 $x $y]} {
        lappend across [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        if {[clock_balance::kind $term] eq "sink"} {
          incr sinks
        }
      }
    }
    # Sign-off judges the slew at the sinks; a tree buffer across the row
    # makes a fresh edge itself
    if {!$sinks} continue
    set x [ord::dbu_to_microns [expr {$sum_x / [llength $across]}]]
    set y [ord::dbu_to_microns [expr {$sum_y / [llength $across]}]]
    insert_buffer -buffer_cell sg13g2_buf_16 -net [$out getName] -load_pins $across \
      -location [list $x $y] -buffer_name clkrep_[incr inserted] -net_name clkrep_${inserted}_net
  }
  return $inserted
}

# ----------------------------------------------------------------------------
# SRAM clocks ahead of their read paths
# ----------------------------------------------------------------------------

# An SRAM's read leaves the least of any path in the cycle: 6.8 ns of
# clock-to-output at slow, and the capture register behind it. Its inputs
# have 2.7 ns or more to spare (run 14, sign-off parasitics), so an SRAM
# whose read misses the target slack is clocked earlier, by at most
# max_lead and never by more than leaves its inputs the same target. The
# branch that clocks only the SRAM (its own padding chain, if any) is taken
# off its tree net and put on the buffer-driven tree net whose arrival,
# with 0.3 ps a micrometre of wire, comes nearest the earlier time, within
# reach of the branch's input and on its side of every SRAM row. No cell is
# added or removed, so the router's incremental state keeps every net.
# Returns the list of nets whose loads changed.

proc clock_balance::worst_slack {paths} {
  set worst ""
  foreach path $paths {
    if {$path eq "" || $path eq "NULL"} continue
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Tree nets below a root through buffers, clock gates left out
proc clock_balance::buffer_tree_nets {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      }
    }
  }
  return $nets
}

proc clock_balance::input_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend loads $term
    }
  }
  return $loads
}

# Input pin at the top of the branch that clocks only this pin: up through
# buffers that drive nothing else
proc clock_balance::private_branch_top {term} {
  while 1 {
    set net [$term getNet]
    if {[llength [input_loads $net]] != 1} break
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
    set term [$inst findITerm A]
  }
  return $term
}

proc lead_sram_clocks {root_net target {max_lead 0.8} {reach 300}} {
  set block [ord::get_db_block]
  set wire_delay 0.0003
  sta::find_timing

  set candidates {}
  foreach net [clock_balance::buffer_tree_nets $root_net] {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} continue
    set driven_at [clock_balance::arrival $driver]
    if {$driven_at eq ""} continue
    lappend candidates [list $net $driven_at [clock_balance::term_centre $driver]]
  }

  set touched {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::clock_balance::sram_master} continue
    set name [$inst getName]
    set read [clock_balance::worst_slack [sta::find_timing_paths -from [get_pins $name/A_DOUT*] \
      -path_delay max -group_path_count 1 -endpoint_path_count 1]]
    if {$read eq "" || $read >= $target} continue
    set inputs [get_pins -quiet [list $name/A_ADDR* $name/A_DIN* $name/A_MEN $name/A_WEN $name/A_REN $name/A_BM*]]
    set written [clock_balance::worst_slack [sta::find_timing_paths -to $inputs \
      -path_delay max -group_path_count 1 -endpoint_path_count 1]]
    if {$written eq ""} continue
    set lead [expr {min($target - $read, $written - $target, $max_lead)}]
    if {$lead < 0.05} {
      puts [format "SRAM lead %s: read %.3f ns, inputs %.3f ns, no room" $name $read $written]
      continue
    }
    set top [clock_balance::private_branch_top [$inst findITerm A_CLK]]
    set top_at [clock_balance::arrival $top]
    if {$top_at eq ""} continue
    lassign [clock_balance::term_centre $top] pin_x pin_y
    set want [expr {$top_at - $lead}]
    set best ""
    foreach candidate $candidates {
      lassign $candidate net driven_at place
      if {$net eq [$top getNet] || [llength [clock_balance::input_loads $net]] >= 8} continue
      lassign $place x y
      set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
      if {$distance > $reach || [clock_balance::crosses_macro $x $y $pin_x $pin_y]} continue
      set reached [expr {$driven_at + $wire_delay * $distance}]
      # Never later than now, nor earlier than asked
      if {$reached > $top_at - 0.05 || $reached < $want - 0.05} continue
      set error [expr {abs($reached - $want)}]
      if {$best eq "" || $error < $best_error} {
        set best $net
        set best_error $error
        set best_at $reached
      }
    }
    if {$best eq ""} {
      puts [format "SRAM lead %s: read %.3f ns, inputs %.3f ns, no tree net within reach" $name $read $written]
      continue
    }
    set old [$top getNet]
    $top disconnect
    $top connect $best
    lappend touched [$old getName] [$best getName]
    puts [format "SRAM lead %s: read %.3f ns, inputs %.3f ns; %s/%s moved from %s to %s, %.3f ns earlier (asked %.3f)" \
      $name $read $written [[$top getInst] getName] [[$top getMTerm] getName] [$old getName] [$best getName] \
      [expr {$top_at - $best_at}] $lead]
  }
  return $touched
}
