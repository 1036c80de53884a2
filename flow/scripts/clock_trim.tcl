# ============================================================================
# clock_trim.tcl
# Late core_clk sinks brought under the insertion budget
# ============================================================================
# Sourced by the trim session of eco.tcl, which has read the repaired
# database, the flow constraints and the extraction of both corners.
#
# The design specification (section 5.4) sets the core_clk insertion to
# 5.0 ns at slow, and scripts/check_clock_tree.tcl measures it on the routed
# database's own extraction without derates, over the registers and the
# SRAM clocks that do not lead the earliest register. The repair passes'
# touch-up takes padding stages off late branches only, so a branch that
# is late by its own wires and buffers stays late (run 48: 5.005 ns, seven
# sinks under one tap-array leaf and one line slice SRAM).
#
# Each round takes the buffers on the clock paths of the sinks over the
# target and tries each step on them in turn: one size up, and for a
# padding stage of the clock balance on two short nets, taking it off (run
# 49: the weight store's write clock behind a chain of four padding stages
# stayed at 5.041 ns with sizing alone). It keeps the step that lowers the
# latest sink most, or where none does, the sinks' total time over the
# target, while the tree keeps its budgets: spread, SRAM lead and the
# monitor's offset from the register mean, each with a margin, and setup at
# slow and hold at fast on the derated timing no worse than before (or not
# below zero where it was above). Arrivals are the derated ones over the
# late derate, a few picoseconds above the check's. A buffer is sized only where the larger
# cell fits near its place, so it keeps its nets and their extracted
# parasitics, which stay loaded; a stage taken off leaves two short nets as
# one, timed on its placement estimate. The changed nets are routed again
# afterwards, the stages taken off deleted (eco.tcl), and the sized buffers
# get their placement status back after legalization. The new routes move
# arrivals that the session cannot see, so flow/eco.mk runs rounds of trim
# and route.

namespace eval clock_trim {
  variable clock       core_clk
  variable sram_cell   RM_IHPSG13_1P_512x64_c2_bm_bist
  variable sizes       {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  # Budgets of check_clock_tree.tcl, less the margins below
  variable skew_budget      0.40
  variable sram_lead_budget 0.8
  variable monitor_budget   0.40
  variable monitor_internal 0.8
  variable margin           0.02
  variable late_derate      ""
  # A sized buffer must fit within this distance of its place (um, rows
  # above and below counted by their height), so that legalization leaves
  # its wires close to their extraction
  variable reach            20.0
  variable row_height       0
  variable rows
  variable segments
  # Placement status of each sized buffer before it was sized
  variable status           {}
  # Padding stages taken off, with their load and nets
  variable bypassed         {}
  variable bypass_span      60.0
  variable paths            {}
  # Figures of the tree before the first step
  variable start            ""
}

# The constraints' late derate. Arrivals are timed with it, so that a step
# is timed incrementally, and divided by it: the pad's own input edge is
# derated too, so the quotient lies a few picoseconds above the figure
# without derates (run 48: 5.007 against 5.005 ns).
proc clock_trim::read_derates {sdc} {
  variable late_derate
  set file [open $sdc]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*set_timing_derate\s+-late\s+([0-9.]+)\s*$} $line -> value]} {
      set late_derate $value
    }
  }
  close $file
  if {$late_derate eq ""} {
    error "clock trim: no global late derate in $sdc"
  }
}

# Latest rising arrival of a clock pin, as check_clock_tree.tcl takes it
proc clock_trim::arrival {pin} {
  set latest ""
  foreach vertex [$pin vertices] {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "" || $path eq "NULL"} continue
    set value [sta::time_sta_ui [$path arrival]]
    if {$latest eq "" || $value > $latest} {
      set latest $value
    }
  }
  return $latest
}

# Tree sinks: registers on the rising edge (lockup latches aside) and SRAM
# clocks; the monitor's pin is kept apart
proc clock_trim::sinks {} {
  variable clock
  variable sram_cell
  set sinks {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[string match scan_lockup_* $name] || $name eq "u_monitor"} continue
    set kind [expr {[get_property $cell ref_name] eq $sram_cell ? "sram" : "register"}]
    lappend sinks [list $pin $kind]
  }
  if {![llength $sinks]} {
    error "clock trim: $clock clocks no register"
  }
  return $sinks
}

# Arrivals over the late derate of every sink and of the monitor's pin, and
# the figures they give
proc clock_trim::measure {sinks} {
  variable late_derate
  sta::find_timing
  set arrivals [dict create]
  foreach sink $sinks {
    lassign $sink pin kind
    set value [arrival $pin]
    if {$value eq ""} {
      error "clock trim: no arrival at [get_full_name $pin]"
    }
    dict set arrivals $pin [expr {$value / $late_derate}]
  }
  set monitor [expr {[arrival [get_pins u_monitor/CLK]] / $late_derate}]
  return [figures_of $sinks $arrivals $monitor]
}

# A dict with the arrivals, the tree's pins (registers, and SRAMs not ahead
# of the earliest register) and latest arrival, the spread, the SRAM lead
# and the monitor's offset from the register mean
proc clock_trim::figures_of {sinks arrivals monitor} {
  set registers {}
  set srams {}
  foreach sink $sinks {
    lassign $sink pin kind
    if {$kind eq "sram"} {
      lappend srams $pin [dict get $arrivals $pin]
    } else {
      lappend registers [dict get $arrivals $pin]
    }
  }
  set earliest [tcl::mathfunc::min {*}$registers]
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set tree [dict create]
  foreach sink $sinks {
    lassign $sink pin kind
    set value [dict get $arrivals $pin]
    if {$kind eq "register" || $value >= $earliest} {
      dict set tree $pin $value
    }
  }
  set lead 0.0
  foreach {pin value} $srams {
    set lead [expr {max($lead, $earliest - $value)}]
  }
  set values [dict values $tree]
  return [dict create arrivals $arrivals monitor_pin $monitor tree $tree \
            latest [tcl::mathfunc::max {*}$values] \
            spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] \
            lead $lead monitor [expr {$monitor + $::clock_trim::monitor_internal - $mean}]]
}

# Figures predicted for taking a padding stage off: every sink below it
# comes earlier by the stage's delay, its input pin to its load's. Moving
# a pin between nets leaves their extracted parasitics in a state that no
# later timing can be trusted on, so a bypass is not timed until it is
# taken.
proc clock_trim::bypass_figures {sinks figures inst} {
  variable late_derate
  sta::find_timing
  lassign [bypass_nets $inst] load input output
  set from [arrival [sta::find_pin [$inst getName]/A]]
  set to [arrival [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]]]
  set delay [expr {($to - $from) / $late_derate}]
  set name [$inst getName]
  set arrivals [dict get $figures arrivals]
  foreach sink $sinks {
    set pin [lindex $sink 0]
    if {[lsearch -exact [path_names $pin] $name] >= 0} {
      dict set arrivals $pin [expr {[dict get $arrivals $pin] - $delay}]
    }
  }
  return [figures_of $sinks $arrivals [dict get $figures monitor_pin]]
}

# Names of the buffers on a pin's clock path, kept for the round
proc clock_trim::path_names {pin} {
  variable paths
  if {![dict exists $paths $pin]} {
    dict set paths $pin [lmap inst [path_buffers $pin] {$inst getName}]
  }
  return [dict get $paths $pin]
}

# Sum of the tree's time over the target
proc clock_trim::lateness {figures target} {
  set total 0.0
  foreach value [dict values [dict get $figures tree]] {
    if {$value > $target} {
      set total [expr {$total + $value - $target}]
    }
  }
  return $total
}

# Worst setup slack at slow and hold slack at fast, derated
proc clock_trim::slacks {} {
  set setup [sta::worst_slack_cmd max]
  set hold  [sta::worst_slack_cmd min]
  return [list [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
}

# Buffers that drive the clock path of a pin, from the pin to the pad
proc clock_trim::path_buffers {pin} {
  variable sizes
  set buffers {}
  set term [sta::sta_to_db_pin $pin]
  set net [$term getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $sizes $master] < 0} break
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
  return $buffers
}

# Cells by placement row, with fillers removed: {x_min x_max name} lists
proc clock_trim::map_rows {} {
  variable rows
  variable segments
  variable row_height
  array unset rows
  array unset segments
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  # Rows stop at the macros' halos, so a row may have several segments
  foreach db_row [$block getRows] {
    set box [$db_row getBBox]
    lappend segments([expr {[$box yMin] / $row_height}]) [list [$box xMin] [$box xMax]]
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    set first [expr {[$box yMin] / $row_height}]
    set last  [expr {([$box yMax] - 1) / $row_height}]
    for {set row $first} {$row <= $last} {incr row} {
      lappend rows($row) [list [$box xMin] [$box xMax] [$inst getName]]
    }
  }
}

# Whether a buffer of the given master fits beside the cells around it,
# in its row or a row above or below, within reach of its place
proc clock_trim::room {inst master} {
  variable rows
  variable segments
  variable row_height
  variable reach
  set width [$master getWidth]
  set box [$inst getBBox]
  set row [expr {[$box yMin] / $row_height}]
  set span [expr {int([ord::microns_to_dbu $reach] / $row_height)}]
  for {set offset 0} {$offset <= $span} {incr offset} {
    foreach candidate [lsort -unique [list [expr {$row - $offset}] [expr {$row + $offset}]]] {
      if {![info exists segments($candidate)]} continue
      set left [expr {[ord::microns_to_dbu $reach] - $offset * $row_height}]
      foreach segment $segments($candidate) {
        set low  [expr {max([$box xMin] - $left, [lindex $segment 0])}]
        set high [expr {min([$box xMax] + $left, [lindex $segment 1])}]
        if {$high - $low < $width} continue
        set blocked {}
        if {[info exists rows($candidate)]} {
          foreach cell $rows($candidate) {
            lassign $cell x_min x_max name
            if {$name eq [$inst getName] || $x_max <= $low || $x_min >= $high} continue
            lappend blocked [list $x_min $x_max]
          }
        }
        set free_from $low
        foreach cell [lsort -integer -index 0 $blocked] {
          lassign $cell x_min x_max
          if {$x_min - $free_from >= $width} {
            return 1
          }
          set free_from [expr {max($free_from, $x_max)}]
        }
        if {$high - $free_from >= $width} {
          return 1
        }
      }
    }
  }
  return 0
}

# The pins left over the target, latest first, with the buffers on the
# path of the latest one
proc clock_trim::report_latest {figures target {count 8}} {
  set late {}
  dict for {pin value} [dict get $figures tree] {
    if {$value > $target} {
      lappend late [list $value $pin]
    }
  }
  set late [lsort -real -decreasing -index 0 $late]
  foreach entry [lrange $late 0 [expr {$count - 1}]] {
    lassign $entry value pin
    puts [format "  %.3f ns %s" $value [get_full_name $pin]]
  }
  if {![llength $late]} return
  foreach inst [path_buffers [lindex $late 0 1]] {
    set master [$inst getMaster]
    set index [lsearch -exact $::clock_trim::sizes [$master getName]]
    set next [lindex $::clock_trim::sizes [expr {$index + 1}]]
    set fits [expr {$next eq "" ? "largest" : ([room $inst [[ord::get_db] findMaster $next]] ? "room" : "no room")}]
    puts "    [$inst getName] [$master getName] $fits"
  }
}

# Whether the tree keeps its budgets, less the margin. A figure that the
# repaired tree already has over its limit may not grow: the spread of a
# tree with late sinks falls only as they are trimmed (run 50: 0.438 ns at
# the start, with the latest sink 5.108 ns).
proc clock_trim::within_budgets {figures} {
  variable skew_budget
  variable sram_lead_budget
  variable monitor_budget
  variable margin
  variable start
  set spread_limit  [expr {$skew_budget - $margin}]
  set lead_limit    [expr {$sram_lead_budget - $margin}]
  set monitor_limit [expr {$monitor_budget - $margin}]
  if {$start ne ""} {
    set spread_limit  [expr {max($spread_limit, [dict get $start spread])}]
    set lead_limit    [expr {max($lead_limit, [dict get $start lead])}]
    set monitor_limit [expr {max($monitor_limit, abs([dict get $start monitor]))}]
  }
  return [expr {[dict get $figures spread] <= $spread_limit &&
                [dict get $figures lead] <= $lead_limit &&
                abs([dict get $figures monitor]) <= $monitor_limit}]
}

# A padding stage of the clock balance (clkpad_*) whose output drives one
# pin, with both of its nets under bypass_span um, may be taken off: its
# load goes onto its input net. Returns {load input output} or "".
proc clock_trim::bypass_nets {inst} {
  variable bypass_span
  if {![string match clkpad_* [$inst getName]]} {
    return ""
  }
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  if {$input eq "NULL" || $output eq "NULL"} {
    return ""
  }
  set loads {}
  foreach term [$output getITerms] {
    if {[$term isInputSignal]} {
      lappend loads $term
    }
  }
  if {[llength $loads] != 1 || [llength [$output getBTerms]]} {
    return ""
  }
  foreach net [list $input $output] {
    set box [$net getTermBBox]
    if {[ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]] > $bypass_span} {
      return ""
    }
  }
  return [list [lindex $loads 0] $input $output]
}

# Steps: {size name from to} or {bypass name}. A size step is made and
# undone in the timer and the database alike, and keeps the nets' extracted
# parasitics. A bypass is made only when taken, and its merged net is then
# timed on its placement estimate.
proc clock_trim::make_step {step} {
  lassign $step kind name from to
  set inst [[ord::get_db_block] findInst $name]
  if {$kind eq "size"} {
    replace_cell [get_cells $name] $to
    return
  }
  lassign [bypass_nets $inst] load input output
  [$inst findITerm A] disconnect
  $load disconnect
  $load connect $input
  est::estimate_parasitic_net [sta::find_net [$input getName]]
}

# A bypass undone leaves both nets on their placement estimates
proc clock_trim::undo_step {step load input output} {
  lassign $step kind name from to
  if {$kind eq "size"} {
    replace_cell [get_cells $name] $from
    return
  }
  set inst [[ord::get_db_block] findInst $name]
  $load disconnect
  $load connect $output
  [$inst findITerm A] connect $input
  foreach net [list $input $output] {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
}

# The steps possible on a buffer of a late path: one size up where the
# larger cell fits, and the bypass of a padding stage
proc clock_trim::steps_of {inst} {
  variable sizes
  set steps {}
  set name [$inst getName]
  set from [[$inst getMaster] getName]
  set index [lsearch -exact $sizes $from]
  if {$index + 1 < [llength $sizes]} {
    set to [lindex $sizes [expr {$index + 1}]]
    if {[room $inst [[ord::get_db] findMaster $to]]} {
      lappend steps [list size $name $from $to]
    }
  }
  if {[bypass_nets $inst] ne ""} {
    lappend steps [list bypass $name]
  }
  return $steps
}

# Takes steps on the late paths until no tree pin is over the target or no
# step helps. Returns the steps taken: {size instance from to} or
# {bypass instance}.
proc trim_late_clock_sinks {target {max_rounds 25}} {
  clock_trim::map_rows
  set sinks [clock_trim::sinks]
  set figures [clock_trim::measure $sinks]
  lassign [clock_trim::slacks] setup_floor hold_floor
  set setup_floor [expr {min($setup_floor, 0.0)}]
  set hold_floor  [expr {min($hold_floor, 0.0)}]
  set taken {}
  set refused {}
  puts [format "Clock trim: %d tree pins, latest %.3f ns, spread %.3f ns, SRAM lead %.3f ns, monitor %+.3f ns,\
    target %.3f ns; setup and hold kept at or above %.3f and %.3f ns" [dict size [dict get $figures tree]] \
    [dict get $figures latest] [dict get $figures spread] [dict get $figures lead] [dict get $figures monitor] \
    $target $setup_floor $hold_floor]
  if {![clock_trim::within_budgets $figures]} {
    puts "Clock trim: the tree is outside its budgets before any step, which may not grow"
  }
  set ::clock_trim::start $figures
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set late [clock_trim::lateness $figures $target]
    if {$late <= 0.0} break
    # Steps on the buffers of the late pins' paths, each buffer once
    set buffers [dict create]
    dict for {pin value} [dict get $figures tree] {
      if {$value <= $target} continue
      foreach inst [clock_trim::path_buffers $pin] {
        dict set buffers [$inst getName] $inst
      }
    }
    set best ""
    set best_latest [dict get $figures latest]
    set best_late $late
    set best_figures ""
    set ::clock_trim::paths {}
    dict for {name inst} $buffers {
      foreach step [clock_trim::steps_of $inst] {
        if {[lindex $step 0] eq "bypass"} {
          if {[dict exists $refused $name]} continue
          set trial [clock_trim::bypass_figures $sinks $figures $inst]
        } else {
          clock_trim::make_step $step
          set trial [clock_trim::measure $sinks]
        }
        set trial_late [clock_trim::lateness $trial $target]
        set trial_latest [dict get $trial latest]
        # The latest pin first, then the time over the target in all
        set better [expr {$trial_latest < $best_latest - 0.001 ||
                          ($trial_latest <= $best_latest + 0.001 && $trial_late < $best_late - 0.001)}]
        set keep 0
        if {$better && [clock_trim::within_budgets $trial]} {
          if {[lindex $step 0] eq "bypass"} {
            # Its slacks are timed once it is taken
            set keep 1
          } else {
            lassign [clock_trim::slacks] setup hold
            set keep [expr {$setup >= $setup_floor && $hold >= $hold_floor}]
          }
        }
        if {$better} {
          puts [format "  trial %s: latest %.3f ns, %.3f ns over in all, spread %.3f ns, %s" $step $trial_latest \
            $trial_late [dict get $trial spread] [expr {$keep ? "kept" : "outside a budget or a slack floor"}]]
        }
        if {$keep} {
          set best $step
          set best_latest $trial_latest
          set best_late $trial_late
          set best_figures $trial
        }
        if {[lindex $step 0] eq "size"} {
          clock_trim::undo_step $step {} {} {}
        }
      }
    }
    if {$best eq ""} {
      puts "Clock trim: no step lowers the late sinks further"
      clock_trim::report_latest $figures $target
      break
    }
    set name [lindex $best 1]
    set nets [expr {[lindex $best 0] eq "bypass" ? [clock_trim::bypass_nets [[ord::get_db_block] findInst $name]] : {}}]
    clock_trim::make_step $best
    if {[lindex $best 0] eq "bypass"} {
      # Timed now, on the merged net's estimate. One that breaks a budget
      # or a slack floor is undone, which leaves its two nets on their
      # estimates, and not tried again.
      set best_figures [clock_trim::measure $sinks]
      set best_late [clock_trim::lateness $best_figures $target]
      lassign [clock_trim::slacks] setup hold
      if {![clock_trim::within_budgets $best_figures] || $setup < $setup_floor || $hold < $hold_floor} {
        clock_trim::undo_step $best {*}$nets
        dict set refused $name 1
        set figures [clock_trim::measure $sinks]
        puts [format "Clock trim round %d: %s undone: when taken, spread %.3f ns, setup %.3f ns, hold %.3f ns" \
          $round $best [dict get $best_figures spread] $setup $hold]
        continue
      }
    }
    if {[lindex $best 0] eq "size"} {
      # Most of the clock tree's cells are FIRM, which legalization does
      # not move; the status is given back after legalization (eco.tcl)
      set inst [[ord::get_db_block] findInst $name]
      if {![dict exists $::clock_trim::status $name]} {
        dict set ::clock_trim::status $name [$inst getPlacementStatus]
      }
      $inst setPlacementStatus PLACED
    }
    set figures $best_figures
    lappend taken $best
    puts [format "Clock trim round %d: %s, latest %.3f ns, %.3f ns over the target in all, spread %.3f ns" \
      $round $best [dict get $figures latest] $best_late [dict get $figures spread]]
  }
  lassign [clock_trim::slacks] setup hold
  puts [format "Clock trim: %d steps, latest %.3f ns against %.3f ns, spread %.3f ns, SRAM lead %.3f ns,\
    monitor %+.3f ns, setup %.3f ns, hold %.3f ns" [llength $taken] [dict get $figures latest] $target \
    [dict get $figures spread] [dict get $figures lead] [dict get $figures monitor] $setup $hold]
  return $taken
}
