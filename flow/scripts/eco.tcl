# ============================================================================
# eco.tcl
# Repair on extracted parasitics after detailed routing
# ============================================================================

# ECO_PHASE selects the session:
#   extract  parasitics of the routed nets into ECO_SPEF
#   func     slew, capacitance, setup and hold with the flow constraints
#   shift    hold with the shift constraints
#   trim     late core_clk sinks under the insertion budget (clock_trim.tcl)
#   route    antennas, detailed routing and fill
#   report   figures of one mode at one corner (ECO_CORNER)
set phase $::env(ECO_PHASE)
# The first pass balances the trees and repairs on the detailed route; the
# second repairs what the first pass's new wires left (ECO_PASS)
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
set start_time [clock seconds]
set reports $::env(REPORTS)

read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc elapsed {} {
  return "[expr {([clock seconds] - $::start_time) / 60}] min"
}

source flow/scripts/extraction.tcl

# One SPEF a corner, named after the session's SPEF
proc corner_spef {spef corner} {
  return [file rootname $spef]_$corner.spef
}

# Extraction rewrites every wire in its own order, and the detailed router
# then reads some of them back as diagonal segments (DRT-1010) and stops.
# It therefore runs only in sessions that write no database.
proc extract {spef corners} {
  foreach corner $corners {
    extract_corner $corner
    write_spef [corner_spef $spef $corner]
  }
}

proc signal_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend nets $net
  }
  return $nets
}

# Routed nets get extracted values at every corner. Nets without wires,
# whose routes the ECO destroyed, and the nets that repair changes are
# estimated from placement. The global routes loaded from the routed
# database miss a moved pin on a few nets, and a repair that builds its tree
# from them stops with RSZ-0074.
proc load_parasitics {spef} {
  estimate_parasitics -placement
  foreach corner $::env(TIMING_CORNERS) {
    read_spef -corner $corner [corner_spef $spef $corner]
  }
  set estimated 0
  foreach net [signal_nets] {
    if {[$net getWire] eq "NULL"} {
      est::estimate_parasitic_net [sta::find_net [$net getName]]
      incr estimated
    }
  }
  puts "Parasitics: extracted, $estimated unrouted nets estimated from placement"
}

# Worst slack, total and count of violating endpoints, one corner at a time
proc report_figures {label} {
  foreach corner $::env(TIMING_CORNERS) {
    foreach {side name} {max setup min hold} {
      set paths [sta::find_timing_paths -path_delay $side -group_path_count 1000000 \
                   -endpoint_path_count 1 -slack_max 0 -scenes $corner]
      set worst 0.0
      set total 0.0
      set count 0
      foreach path $paths {
        set slack [expr {[$path slack] * 1e9}]
        if {$slack >= 0} continue
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
        incr count
      }
      puts [format "FIGURE %-12s %-4s %-5s worst %7.3f ns  total %9.3f ns  endpoints %5d" \
              $label $corner $name $worst $total $count]
    }
    set file $::reports/eco_${label}_${corner}_electrical.rpt
    report_check_types -max_slew -max_capacitance -violators -no_line_splits -scenes $corner > $file
    count_electrical $label $corner $file
  }
}

# Output pads' own pins are counted apart, since no cell meets their limits
proc count_electrical {label corner file} {
  set section ""
  array set count {slew,core 0 slew,pad 0 capacitance,core 0 capacitance,pad 0}
  set report [open $file]
  while {[gets $report line] >= 0} {
    if {[regexp {^max (slew|capacitance)} $line -> kind]} {
      set section $kind
    } elseif {$section ne "" && [regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
      set place [expr {[string match u_pad_*/pad $pin] ? "pad" : "core"}]
      incr count($section,$place)
    }
  }
  close $report
  puts [format "FIGURE %-12s %-4s slew  pins %4d (pads %d)  capacitance pins %4d (pads %d)" $label $corner \
          $count(slew,core) $count(slew,pad) $count(capacitance,core) $count(capacitance,pad)]
}

# Signal nets over a slew or capacitance limit on the loaded parasitics, and
# on the reports given (FILES), output pads' own pins and clock nets left out
proc electrical_violator_nets {{files {}}} {
  set file $::reports/eco_violators.rpt
  report_check_types -max_slew -max_capacitance -violators -no_line_splits > $file
  set nets [dict create]
  foreach file [linsert $files 0 $file] {
    set report [open $file]
    dict for {name db_net} [violator_nets_of_report $report] {
      dict set nets $name $db_net
    }
    close $report
  }
  return [dict values $nets]
}

proc violator_nets_of_report {report} {
  set nets [dict create]
  while {[gets $report line] >= 0} {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} continue
    if {[string match u_pad_*/pad $pin_name]} continue
    # The report names pins as the timer does, without the escapes of the
    # database's bus-bit brackets, and get_pins or findNet on such a name
    # finds nothing (run 14 left every net with a bracket in its name).
    set pin [sta::find_pin $pin_name]
    if {$pin eq "" || $pin eq "NULL"} {
      error "electrical repair: report pin $pin_name not found"
    }
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "" || $term eq "NULL"} continue
    set db_net [$term getNet]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL" || [$db_net isSpecial]} continue
    if {[llength [$db_net getBTerms]]} continue
    dict set nets [$db_net getName] $db_net
  }
  return $nets
}

proc repair_extracted_electrical {{files {}}} {
  set count 0
  foreach net [electrical_violator_nets $files] {
    set driver [driver_of_net $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] isPad]} continue
    set loads {}
    set load_x 0
    set load_y 0
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        lappend loads [sta::find_pin [[$term getInst] getName]/[[$term getMTerm] getName]]
        lassign [clock_balance::term_centre $term] term_x term_y
        set load_x [expr {$load_x + $term_x}]
        set load_y [expr {$load_y + $term_y}]
      }
    }
    if {![llength $loads]} continue
    # A buf_8 beside the driver takes the route; where the driver is already
    # such a buffer (the first pass's), the new one stands at the loads'
    # centre and splits the route
    if {[string match eslew* [$inst getName]]} {
      set x [expr {$load_x / [llength $loads]}]
      set y [expr {$load_y / [llength $loads]}]
    } else {
      # The driver's pin, not the cell's origin: an SRAM's origin lies
      # hundreds of micrometres from its pin (run 14 trial: A_DOUT at 160 fF)
      lassign [clock_balance::term_centre $driver] x y
    }
    set name eslew${::pass}_[expr {$count + 1}]
    if {[catch {insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins $loads \
                  -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                  -buffer_name $name -net_name ${name}_net} message]} {
      puts "Extracted electrical repair: [$net getName] left as it is: $message"
      continue
    }
    incr count
    foreach changed [list [$net getName] ${name}_net] {
      est::estimate_parasitic_net [sta::find_net $changed]
    }
  }
  puts "Extracted electrical repair: $count nets buffered at their drivers"
}

proc driver_of_net {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc instance_state {} {
  set state [dict create]
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

proc net_pins {} {
  set pins [dict create]
  foreach net [signal_nets] {
    set names {}
    foreach term [$net getITerms] {
      lappend names [[$term getInst] getName]/[[$term getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Legalization with every unchanged cell locked, so that only new and
# resized cells move. Afterwards every net whose pins changed or moved
# loses its wires, and the router connects it again.
proc legalize_changes {cells_before pins_before} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $cells_before $name] &&
        [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set changed {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] ||
        [dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      lappend changed $inst
    }
  }
  set nets [dict create]
  foreach inst $changed {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set nets $name [$::block findNet $name]
    }
  }
  set destroyed 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "ECO: [llength $changed] cells new, resized or moved, wires of $destroyed nets destroyed"
}

# ----------------------------------------------------------------------------
# Extraction session
# ----------------------------------------------------------------------------

if {$phase eq "extract"} {
  extract $::env(ECO_SPEF) {slow fast}
  puts "Run time: [elapsed]"
  exit
}

# ----------------------------------------------------------------------------
# Report session
# ----------------------------------------------------------------------------

# One mode at one corner, as sign-off times them
if {$phase eq "report"} {
  set ::env(TIMING_CORNERS) $::env(ECO_CORNER)
  set ::clock_tree_built 1
  source flow/scripts/timing_setup.tcl
  set_propagated_clock [all_clocks]
  set spef $reports/eco_$::env(ECO_LABEL).spef
  extract $spef $::env(ECO_CORNER)
  read_spef -corner $::env(ECO_CORNER) [corner_spef $spef $::env(ECO_CORNER)]
  report_figures $::env(ECO_LABEL)
  report_checks -path_delay min -group_path_count 5 -format end
  report_checks -path_delay max -group_path_count 5 -format end
  puts "Run time: [elapsed]"
  exit
}

# ----------------------------------------------------------------------------
# Antennas, routing and fill
# ----------------------------------------------------------------------------

# Each routing round fails the pass when the router leaves a violation
# (route_stop.tcl); the report is named by pass and round
source flow/scripts/route_stop.tcl

proc route_and_check {round} {
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  set report $::reports/eco_route_drc_${::pass}_$round.rpt
  route_report_clear $report
  detailed_route \
    -droute_end_iter 64 \
    -or_seed         1 \
    -output_drc      $report \
    -verbose         1
  set drc [route_markers $report "eco pass $::pass route round $round"]
  set violations [check_antennas -report_file $::reports/eco_antennas_$round.rpt]
  puts "FIGURE route round $round: $drc routing violations, $violations antenna nets, [elapsed]"
  return $violations
}

if {$phase eq "route"} {
  source flow/scripts/routing_layers.tcl
  set_thread_count $::env(ECO_THREADS)

  # Padding stages that the first pass took off the clock trees are deleted
  # here, outside the incremental router's session
  source flow/scripts/clock_balance.tcl
  puts "Padding stages deleted: [remove_unconnected_padding]"

  # The timing sessions took the wires off every net whose pins changed or
  # moved (legalize_changes), so the router connects those and leaves the
  # rest, the clock trees included, as they were routed and extracted. Run
  # 9 routed every signal net again here instead, and its sign-off setup
  # came out about 1 ns behind the repair's own figure (trial run 10).
  set unrouted 0
  foreach net [signal_nets] {
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  puts "Nets to route: $unrouted of [llength [signal_nets]]"

  # A further antenna round reroutes the nets of its new diodes, at the cost
  # of the router's first passes again (about 15 minutes in run 9, whose
  # rounds left 77, 9 and 2 nets), so there are four at most.
  set round 1
  set violations [route_and_check $round]
  write_db $::env(OUTPUT_ODB)
  while {$violations != 0 && $round < 4} {
    incr round
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
    set violations [route_and_check $round]
  }

  check_placement -verbose
  write_db $::env(OUTPUT_ODB)
  puts "Run time: [elapsed]"
  exit
}

# ----------------------------------------------------------------------------
# Timing sessions
# ----------------------------------------------------------------------------

set ::env(TIMING_CORNERS) "slow fast"
set ::clock_tree_built 1
source flow/scripts/timing_setup.tcl
source flow/scripts/routing_layers.tcl
source flow/scripts/mixed_corners.tcl

set_propagated_clock [all_clocks]
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}
unset_dont_touch [get_cells *.u_stage1]

set_global_routing_layer_adjustment Metal1 0.80
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

remove_fillers
global_route -start_incremental
load_parasitics $::env(ECO_SPEF)
report_figures before_$phase
puts "Parasitics and figures: [elapsed]"

set cells_before [instance_state]
set pins_before  [net_pins]

# New and resized cells are legalized, the nets whose pins changed lose
# their wires, and the global routes are brought up to date
proc finish_timing_session {{status {}}} {
  legalize_changes $::cells_before $::pins_before
  dict for {name placement} $status {
    [$::block findInst $name] setPlacementStatus $placement
  }
  global_route -end_incremental -congestion_report_file $::reports/eco_congestion_$::phase.rpt
  check_placement -verbose
  write_db $::env(OUTPUT_ODB)
  puts "Run time: [elapsed]"
}

# ----------------------------------------------------------------------------
# Clock trim
# ----------------------------------------------------------------------------

# Sizing and padding stages taken off on the late core_clk paths only, to
# TRIM_TARGET at slow (clock_trim.tcl); the steps taken go to TRIM_STEPS,
# one a line
if {$phase eq "trim"} {
  source flow/scripts/clock_trim.tcl
  clock_trim::read_derates $::env(STAGE_SDC)
  set steps [open $::env(TRIM_STEPS) w]
  foreach step [trim_late_clock_sinks $::env(TRIM_TARGET)] {
    puts $steps $step
  }
  close $steps
  report_figures after_trim
  finish_timing_session $::clock_trim::status
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Buffer removal inside an incremental global route has crashed the router
# (GlobalRouter::removeNet), so setup repair keeps every buffer. The tap
# array's setup miss needs placement work upstream, so setup repair is held
# to a fixed number of passes. The constraints carry the 50 ps of hold
# uncertainty, and hold is repaired 100 ps beyond it to cover the spread
# between this extraction and sign-off's (run 8: 50 ps beyond left
# -0.079 ns at sign-off where this session's report read -0.023 ns).
if {$phase eq "func"} {
  # The trees are balanced again on the extracted arrivals, before any
  # timing repair, since hold and setup depend on the skew. The nets that a
  # chain changes are estimated from placement until they are routed.
  source flow/scripts/clock_balance.tcl
  proc refresh_balanced_nets {} {
    foreach name [lsort -unique $::clock_balance::touched] {
      set net [sta::find_net $name]
      if {$net ne "NULL" && $net ne ""} {
        est::estimate_parasitic_net $net
      }
    }
  }
  set clock_pads {}
  foreach pad {u_pad_core_clk u_pad_rx_clk} {
    lappend clock_pads [[[$block findInst $pad] findITerm p2c] getNet]
  }
  lassign $clock_pads core_root rx_root
  # The first two passes balance. Every net whose pins a balance changes is
  # routed again, and a clock net routed again can come out far from its
  # extraction (run 24: one net 0.5 ns slower, 1.0 ns of skew after the
  # third pass), so the second pass balances the routed result of the first.
  # It leaves the SRAM clocks as the first pass led them.
  if {$pass <= 2} {
    set kept [expr {$pass == 1 ? {} : {*.u_macro}}]
    # Padding that the routed tree no longer needs comes off first
    # (clock_balance.tcl, trim_clock_padding)
    trim_clock_padding $core_root $kept
    trim_clock_padding $rx_root [list u_core.u_rx_link.u_ready_pin {*}$kept]
    # The moved pins leave the resizer's parasitics in a state on which its
    # next buffer insertion stops (EST-0104), so they are loaded afresh
    load_parasitics $::env(ECO_SPEF)
    balance_clock_tree $core_root 0.05 10 eco${pass}core refresh_balanced_nets $kept
    balance_clock_tree $rx_root 0.05 10 eco${pass}rx refresh_balanced_nets \
      [list u_core.u_rx_link.u_ready_pin {*}$kept]
    puts "Clock balance: [elapsed]"
  }
  # The later passes narrow the routed core_clk tree's spread with edits on
  # short nets only (clock_balance.tcl, touch_up_trim). The SRAM clocks keep
  # their lead, and the monitor its own branch.
  if {$pass >= 3} {
    set kept {*.u_macro u_monitor}
    # The window ends by the specification's 5.0 ns insertion at slow
    # (section 5.4), which sign-off measures without the constraints' late
    # derate of 1.05 that this session's arrivals carry, less 0.10 ns: run
    # 28's touch-up ended its window 0.05 ns short of it, and the routed
    # tree came out at 5.002 ns. The window is 0.32 ns wide, under the
    # 0.40 ns skew budget (run 28's 0.28 ns window gave 0.262 ns at
    # sign-off), so that more late branches can be trimmed into it. The
    # SRAM clocks stay within their 0.8 ns lead (derated, less 0.05 ns):
    # run 28's trims took stages above weight SRAM 1 and left it 0.814 ns
    # ahead. Trims end at nets under 150 um. Only where no window at the
    # ceiling then keeps the spread may a trim take a stage at the end of a
    # net up to 600 um, which the router joins to the next stage: on run
    # 29's second-pass database the late branches' padding followed nets of
    # 264 to 540 um, and with 150 um the routed insertion stayed at
    # 5.319 ns, with 600 um it came to 5.023 ns and the skew to 0.340 ns; on
    # run 30's, 150 um served (4.902 and 0.299 ns; runs/closing_run29.rst).
    set window [touch_up_trim $core_root 0.32 $kept 150 [expr {5.0 * 1.05 - 0.10}] \
      {*.u_macro} [expr {0.8 * 1.05 - 0.05}] 0.02 0.03 600]
    load_parasitics $::env(ECO_SPEF)
    touch_up_pad $core_root $window eco${pass}touch refresh_balanced_nets $kept
    puts "Clock touch-up: [elapsed]"
  }
  if {$pass == 1} {

    # SRAM reads short of 0.4 ns get their clock earlier, once the trees
    # are balanced and before any repair (clock_balance.tcl): run 14's
    # weight SRAM read came out at -0.31 ns, 0.24 ns behind this session's
    # own figure, once the nets that repair had buffered were routed.
    foreach name [lead_sram_clocks $core_root 0.4] {
      est::estimate_parasitic_net [sta::find_net $name]
    }
    puts "SRAM clock lead: [elapsed]"
  }

  if {$pass == 1} {
    repair_design -slew_margin 20 -cap_margin 20 -verbose
    puts "Slew and capacitance repair: [elapsed]"
    repair_timing -setup -setup_margin 0.05 -skip_buffer_removal \
      -max_passes $::env(ECO_SETUP_PASSES) -verbose
    puts "Setup repair: [elapsed]"

    # Setup repair leaves new slew misses on the long nets it buffers
    repair_design -slew_margin 20 -cap_margin 20 -verbose
  } else {
    # Later passes keep the routed nets. A new buffer or split load is timed
    # on its placement estimate until it is routed, and in run 19 that
    # estimate was short: the second pass's repair_design put sg13g2_buf_1
    # fanout buffers on the receive link's word register outputs, and the
    # third split one of their nets again (14 loads, 0.25 pF, under the
    # 0.3 pF limit but over the 20 % margin). Routed, those nets came out
    # at 0.21 to 0.25 pF with 1.3 to 1.6 ns slews, and setup at slow went
    # from -0.071 ns (rx_ready alone) after the first pass to -0.202 ns
    # after the second and -0.413 ns after the third, where the repair's
    # own estimate had read -0.071 ns each time. Setup is therefore repaired by
    # sizing and pin swaps only, which keep every net and its extraction,
    # and slew and capacitance by the extracted repair below.
    repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_gate_cloning \
      -skip_buffer_removal -max_passes $::env(ECO_SETUP_PASSES) -verbose
    puts "Setup repair, sizing only: [elapsed]"
  }

  # repair_design judges a net by its placement estimate, so a net whose
  # route detours around an SRAM row keeps its extracted miss (run 8: tap
  # array products at 3.7 ns behind an xor2_1 routed 270 um apart). Each
  # signal net still over its slew or capacitance limit on the extracted
  # wires gets a buf_8 beside its driver, which then drives the route.
  #
  # This session loads the slow and the fast corner together, and the timer
  # does not hold a pin to its own corner's limit: in trial run 20 four
  # data pins of line slice 2's SRAM (A_DIN[32] to [35], 0.38 ns at fast)
  # read 0.40 ns in the pass's fast report, a session of one corner, and
  # none in the next pass's repair, and sign-off found them over at fast
  # and typical. From the second pass, the nets that the previous pass's
  # reports (one mode and one corner a session) list are repaired as well.
  set single_corner_reports {}
  if {$pass > 1} {
    foreach mode {func shift} {
      foreach corner {slow fast} {
        set file $reports/eco_${mode}_[expr {$pass - 1}]_${corner}_electrical.rpt
        if {![file exists $file]} {
          error "electrical repair: no report $file of the previous pass"
        }
        lappend single_corner_reports $file
      }
    }
  }
  repair_extracted_electrical $single_corner_reports
  puts "Extracted slew and capacitance repair: [elapsed]"
}
repair_timing -hold -hold_margin 0.1 -verbose
puts "Hold repair: [elapsed]"

# Scan inputs in shift: the tester drives scan_in 6 ns after the edge and
# the core_clk tree reaches the chains' first registers about 8.3 ns after
# it at slow, so each path needs over 2 ns of delay cells, which drive the
# route from the pad. That route's delay comes out up to 0.31 ns under this
# session's estimate (trial run 17: +0.100 ns estimated, -0.214 ns routed,
# scan_in[3]). A path under 0.4 ns of hold slack gets a further delay cell
# beside the register; shift setup on these paths has over 9 ns to spare.
proc repair_scan_input_hold {margin} {
  set inserted 0
  foreach port [get_ports scan_in*] {
    for {set round 0} {$round < 3} {incr round} {
      sta::find_timing
      set paths [find_timing_paths -from $port -path_delay min -group_path_count 1 -endpoint_path_count 1]
      if {![llength $paths]} break
      set path [lindex $paths 0]
      set slack [sta::time_sta_ui [$path slack]]
      if {$slack >= $margin} break
      set pin [get_property $path endpoint]
      set term [sta::sta_to_db_pin $pin]
      set box [$term getBBox]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set name scanhold_[incr inserted]
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [[$term getNet] getName] -load_pins $pin \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
      foreach net [get_nets -of_objects [get_pins -of_objects [get_cells ${name}*]]] {
        est::estimate_parasitic_net $net
      }
      puts [format "Scan input hold: %s to %s at %.3f ns, delay cell %s added" \
        [get_full_name $port] [get_full_name $pin] $slack $name]
    }
  }
  return $inserted
}
if {$phase eq "shift"} {
  puts "Scan input hold: [repair_scan_input_hold 0.4] delay cells"
}

report_figures after_$phase

# ----------------------------------------------------------------------------
# Legalization and global routes
# ----------------------------------------------------------------------------

finish_timing_session
