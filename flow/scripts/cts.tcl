# ============================================================================
# cts.tcl
# Port registers, clock trees and clock offset branches
# ============================================================================

read_db $::env(INPUT_ODB)
source flow/scripts/timing_setup.tcl
source flow/scripts/routing_layers.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

set site_width 0.48
set row_height 3.78
set core        [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]

set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

proc location {inst} {
  lassign [$inst getLocation] x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

proc move_to {inst x y} {
  set x [expr {round($x / $::site_width) * $::site_width}]
  set y [expr {round(($y - $::core_bottom) / $::row_height) * $::row_height + $::core_bottom}]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

# Centre of a pad's core-side pin
proc pad_pin {pad_name pin_name} {
  set pad [$::block findInst $pad_name]
  if {$pad eq "NULL"} {
    error "no pad $pad_name"
  }
  set box [[$pad findITerm $pin_name] getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [ord::dbu_to_microns [$box yMax]]
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Port registers beside their pads
# ----------------------------------------------------------------------------

# Each link register goes on the second row above its pad's core-side pin,
# before the tree is built, so that the tree and the offset branches see
# its final place. Legalization follows with the repair buffers.
set port_rows 2
set port_registers {}

# Receive inputs: input_data[i], input_valid, input_sol behind rx_data_i,
# rx_valid, rx_sol. The valid register has an AND gate in front, which goes
# along with it.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  if {![regexp {^u_core\.u_rx_link\.input_(data\\\[(\d+)\\\]|valid|sol)\$} $name -> port index]} continue
  set pad [expr {$index ne "" ? "u_pad_rx_data_$index" : "u_pad_rx_$port"}]
  lappend port_registers $inst $pad p2c
  set data_driver [driver_of [[$inst findITerm D] getNet]]
  set driver_inst [$data_driver getInst]
  if {![[$driver_inst getMaster] isPad]} {
    lappend port_registers $driver_inst $pad p2c
  }
}

# Transmit outputs, launched on the falling edge
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  if {![regexp {^u_core\.u_tx_link\.(tx_data\\\[(\d+)\\\]|tx_valid|tx_sol)\$} $name -> port index]} continue
  set pad [expr {$index ne "" ? "u_pad_tx_data_$index" : "u_pad_$port"}]
  lappend port_registers $inst $pad c2p
}

# rx_ready and the tx_ready capture register, found from their pads. The
# rx_ready pad may sit behind repair buffers.
proc source_register {net} {
  set inst [[driver_of $net] getInst]
  while {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    set inst [[driver_of [[$inst findITerm A] getNet]] getInst]
  }
  return $inst
}
set rx_ready_register [source_register [[[$block findInst u_pad_rx_ready] findITerm c2p] getNet]]
set tx_ready_register ""
foreach term [[[[$block findInst u_pad_tx_ready] findITerm p2c] getNet] getITerms] {
  if {[[$term getMTerm] getName] eq "D"} {
    set tx_ready_register [$term getInst]
  }
}
if {![string match u_core.u_rx_link.u_ready_pin [$rx_ready_register getName]] ||
    ![string match u_core.u_tx_link.ready_capture* [$tx_ready_register getName]]} {
  error "rx_ready or tx_ready is not driven or taken by its link register"
}
# The rx_ready register goes beside the rx_clk pad, 1.7 mm from its own pad,
# so that its clock comes straight from the pad net and the distance is
# crossed on the data side.
lappend port_registers $rx_ready_register u_pad_rx_clk p2c $tx_ready_register u_pad_tx_ready p2c

if {[llength $port_registers] != 3 * (18 + 1 + 18 + 2)} {
  error "expected 37 link registers and one AND gate, found [expr {[llength $port_registers] / 3}] cells"
}

set offset 0
set previous_pad ""
foreach {inst pad pin} $port_registers {
  lassign [pad_pin $pad $pin] x y
  set offset [expr {$pad eq $previous_pad ? $offset + 8.0 : 0}]
  move_to $inst [expr {$x + $offset}] [expr {$core_bottom + $port_rows * $row_height}]
  set previous_pad $pad
}

# Tie cells follow their register. Buffers behind an output register were
# sized and placed for its old place, so they are removed, and repair
# rebuilds them for the new one.
set stale_buffers {}
foreach {inst pad pin} $port_registers {
  lassign [location $inst] x y
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      set master [[$cell getMaster] getName]
      if {[string match sg13g2_tie* $master]} {
        move_to $cell [expr {$x - 4.0}] [expr {$y + $row_height}]
      } elseif {[string match sg13g2_buf_* $master] && [$term isOutputSignal] && [$other isInputSignal]} {
        lappend stale_buffers [$cell getName]
      }
    }
  }
}
# Done in odb, because remove_buffers strips every buffer of the design
# when its argument matches nothing. The buffers are taken in the order of
# their names: a list of odb handles sorts by address, which differs from
# run to run, and the order of deletion decides which ids the cells made
# later take, and so the order in which the routers see them.
set stale_buffers [lsort -unique $stale_buffers]
foreach name $stale_buffers {
  set buffer [$block findInst $name]
  set input  [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  if {[llength [$output getBTerms]]} {
    error "[$buffer getName] drives a port"
  }
  foreach term [$output getITerms] {
    if {[$term getInst] ne $buffer} {
      $term connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}
puts "Link registers placed beside their pads, [llength $stale_buffers] buffers behind them removed"

# The tx_ready delay line stands beside its register, and the tx_clk delay
# line beside the tx_clk pad
set ready_line {}
set clock_line {}
foreach inst [$block getInsts] {
  if {[regexp {u_clk_rst\.u_tx_ready_delay\.stage\\\[(\d+)\\\]} [$inst getName] -> stage]} {
    lappend ready_line [list $stage $inst]
  } elseif {[regexp {u_clk_rst\.u_tx_clock_delay\.stage\\\[(\d+)\\\]} [$inst getName] -> stage]} {
    lappend clock_line [list $stage $inst]
  }
}
lassign [location $tx_ready_register] x y
foreach entry [lsort -integer -index 0 $ready_line] {
  lassign $entry stage inst
  move_to $inst [expr {$x - 8.0 * ([llength $ready_line] - $stage)}] [expr {$y + $row_height}]
}
lassign [pad_pin u_pad_tx_clk c2p] x y
foreach entry [lsort -integer -index 0 $clock_line] {
  lassign $entry stage inst
  move_to $inst [expr {$x + 8.0 * $stage}] [expr {$core_bottom + $row_height}]
}

# The lockup latch on the tx_ready capture branch follows its register
lassign [location $tx_ready_register] x y
foreach term [[[$tx_ready_register findITerm CLK] getNet] getITerms] {
  set inst [$term getInst]
  if {[[$inst getMaster] getName] eq "sg13g2_dllrq_1"} {
    move_to $inst [expr {$x + 8.0}] $y
  }
}

# The transmit pins hold only 0.11 ns short of the forwarded clock at the
# slow corner, where its delay line is longest, and the resizer does not
# buffer into an output pad. A delay cell beside each register fills that.
foreach {inst pad pin} $port_registers {
  if {$pin ne "c2p" || ![string match u_pad_tx_* $pad] || $inst eq $rx_ready_register} continue
  lassign [location $inst] x y
  set pad_pin_name [get_pins $pad/c2p]
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [[[$block findInst $pad] findITerm c2p] getNet] \
    -load_pins $pad_pin_name -location [list [expr {$x + 12.0}] $y] \
    -buffer_name [string map {u_pad_ tx_hold_} $pad] -net_name [string map {u_pad_ tx_hold_} $pad]_net
}

# The rx_ready register drives its pad alone. Its scan path goes on through
# a buffer beside it.
set ready_net [[$rx_ready_register findITerm Q] getNet]
set ready_loads {}
foreach term [$ready_net getITerms] {
  if {[$term isInputSignal] && ![[[$term getInst] getMaster] isPad]} {
    lappend ready_loads [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
  }
}
lassign [location $rx_ready_register] x y
if {[llength $ready_loads]} {
  insert_buffer -buffer_cell sg13g2_buf_1 -net [$ready_net getName] -load_pins $ready_loads \
    -location [list [expr {$x - 4.0}] $y] -buffer_name rx_ready_scan_buffer -net_name rx_ready_scan
}

# One buf_16 beside the register drives the 1.7 mm to the rx_ready pad. The
# wire's own delay (0.38 RC, 0.04 ns) is well below the 0.13 ns that a
# repeater adds, so none is inserted.
insert_buffer -buffer_cell sg13g2_buf_16 -net [$ready_net getName] \
  -load_pins [get_pins u_pad_rx_ready/c2p] \
  -location [list [expr {$x + 24.0}] $y] -buffer_name rx_ready_data_driver -net_name rx_ready_data

detailed_placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# scan_en and the other test inputs reach thousands of pins. The flow SDC
# leaves them free, so they are buffered here.
estimate_parasitics -placement
repair_design

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder puts macros on a tree of their own, which clocks them
# apart from their capture registers. Their clock pins leave the net here
# and are hung on the register tree afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} continue
  set term [$inst findITerm A_CLK]
  lappend sram_clock_pins $term
  $term disconnect
}

# ----------------------------------------------------------------------------
# Offset branches
# ----------------------------------------------------------------------------

proc pad_net {pad_name} {
  [[$::block findInst $pad_name] findITerm p2c] getNet
}

proc net_of {inst pin} {
  [$inst findITerm $pin] getNet
}

proc clock_term {inst} {
  $inst findITerm [expr {[[$inst getMaster] getName] eq "sg13g2_dllrq_1" ? "GATE_N" : "CLK"}]
}

# The tree builder passes over a net whose driver is a buffer, so every tree
# starts at its pad. The offset branches leave the pad nets while the trees
# are built and are hung back on them afterwards through buffers of their own.
set rx_net [pad_net u_pad_rx_clk]
set rx_ready_clock [clock_term $rx_ready_register]
$rx_ready_clock disconnect

# tx_ref_clk: the forwarded clock's delay line and the inverter of the
# falling-edge output registers share one trunk from the north pad down to
# the transmit pads, so that the two branches differ only below it.
set tx_net [pad_net u_pad_tx_ref_clk]
set delay_input [lindex [lsort -integer -index 0 $clock_line] 0 1]
set fall_inverter ""
foreach term [$tx_net getITerms] {
  if {[$term isInputSignal] && [string match sg13g2_inv_* [[[$term getInst] getMaster] getName]]} {
    set fall_inverter [$term getInst]
  }
}
if {$fall_inverter eq ""} {
  error "no inverter of the falling-edge transmit registers on [$tx_net getName]"
}
lassign [location $delay_input] x y
move_to $fall_inverter [expr {$x - 4.0}] $y
set trunk_terms [list [$delay_input findITerm A] [$fall_inverter findITerm A]]
foreach term $trunk_terms {
  $term disconnect
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Trees are built on the three pad nets, below the inverter of the
# falling-edge registers and below every clock gate. Levels are balanced
# across the clock gates, whose branches would otherwise run late.
set tree_nets [list [pad_net u_pad_core_clk] $rx_net $tx_net [net_of $fall_inverter Y]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend tree_nets [net_of $inst GCLK]
  }
}
set tree_net_names {}
foreach net $tree_nets {
  lappend tree_net_names [$net getName]
}

# A buffer every 100 um (up to run 23) gave the long branches of the
# core_clk tree six sg13g2_buf_16 in series over 740 um, 0.13 ns a stage at
# slow; every 200 um the same placement's registers arrived 0.4 ns earlier
# before padding (trial on run 23's placement, 3.24 to 4.46 ns against 3.88
# to 4.84 ns). 300 um saved 0.1 ns more but spread the tree further, and
# took twice the padding.
clock_tree_synthesis -clk_nets [join $tree_net_names " "] \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -balance_levels \
  -distance_between_buffers 200 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# Some tree buffers stand far from their sinks, across an SRAM row, and such
# a clock wire breaks the slew limit and collects antenna diodes once routed.
# The offset branches are still off the pads here, so they stay as built.
# Repeaters every 200 um (up to run 23) put about 250 cells into the trees,
# twelve of them between the core_clk pad and the tree's root, each stage a
# buffer delay for about 150 um of wire; with 450 um the same placement
# (run 23's) gave the core_clk registers 3.88 to 4.84 ns before padding
# and 4.81 to 4.96 ns after it, where 200 um gave 4.62 to 6.42 and 6.44 to
# 6.64 ns (slow, placement estimate, 5 % OCV). Longer nets get buf_16
# drivers below.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 450

# ----------------------------------------------------------------------------
# Monitor branch
# ----------------------------------------------------------------------------

# The monitor stands in the northeast corner, 1.7 mm from the end of the
# core_clk trunk, and needs its clock 0.8 ns before the registers' for its
# internal insertion, more for the fast corner (clock_balance.tcl). As a leaf
# of the builder's tree it came out the latest sink, 4.46 ns with the 1.17 ns
# counted, and so set the padding target of every other branch (trial on run
# 23's placement, slow, placement estimate). It takes a branch of its own
# instead: sg13g2_buf_16 every 300 um on the straight line from the trunk's
# end, the first net below the pad that feeds more than one load. In the
# same trial the latest sink was then a register at 4.31 ns.
set trunk_end [pad_net u_pad_core_clk]
while 1 {
  set loads {}
  foreach term [$trunk_end getITerms] {
    if {[$term isInputSignal]} {
      lappend loads $term
    }
  }
  if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} break
  set trunk_end [net_of [[lindex $loads 0] getInst] X]
}
set monitor_clock [[$block findInst u_monitor] findITerm CLK]
set start_box [[driver_of $trunk_end] getBBox]
set end_box   [$monitor_clock getBBox]
set start_x [expr {([$start_box xMin] + [$start_box xMax]) / 2}]
set start_y [expr {([$start_box yMin] + [$start_box yMax]) / 2}]
set end_x   [expr {([$end_box xMin] + [$end_box xMax]) / 2}]
set end_y   [expr {([$end_box yMin] + [$end_box yMax]) / 2}]
set span [ord::dbu_to_microns [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]]
set stages [expr {max(1, int(ceil($span / 300.0)))}]
$monitor_clock disconnect
$monitor_clock connect $trunk_end
# Each buffer goes in front of the one inserted before it, from the monitor
# back to the trunk; a name may come back with a number appended
set load $monitor_clock
for {set stage $stages} {$stage >= 1} {incr stage -1} {
  set fraction [expr {($stage - 0.5) / $stages}]
  set x [ord::dbu_to_microns [expr {round($start_x + $fraction * ($end_x - $start_x))}]]
  set y [ord::dbu_to_microns [expr {round($start_y + $fraction * ($end_y - $start_y))}]]
  insert_buffer -buffer_cell sg13g2_buf_16 -net [[$load getNet] getName] \
    -load_pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] \
    -location [list $x $y] -buffer_name monitor_clock_$stage -net_name monitor_clock_${stage}_net
  set load [[[driver_of [$load getNet]] getInst] findITerm A]
}
puts [format "Monitor clock: %d buffers over %.0f um from %s" $stages $span [$trunk_end getName]]

# ----------------------------------------------------------------------------
# rx_clk tree behind a buffer at its pad
# ----------------------------------------------------------------------------

# The rx_ready register takes its clock from the rx_clk pad net itself. With
# repeaters every 450 um the tree's first repeater stands further from the
# pad, and the longer pad net slows the pad's edge: rx_ready's output setup
# went from -0.071 ns (run 23) to -0.13 ns after the first repair pass of run
# 24. A sg13g2_buf_16 beside the pad drives the tree, so that the pad net
# holds only that buffer and the rx_ready register.
set rx_loads {}
foreach term [$rx_net getITerms] {
  if {[$term isInputSignal]} {
    lappend rx_loads [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
  }
}
lassign [pad_pin u_pad_rx_clk p2c] x y
insert_buffer -buffer_cell sg13g2_buf_16 -net [$rx_net getName] -load_pins $rx_loads \
  -location [list [expr {$x + 12.0}] [expr {$core_bottom + $row_height}]] \
  -buffer_name rx_clock_root -net_name rx_clock_root_net

# ----------------------------------------------------------------------------
# core_clk trunk's first repeater at its pad
# ----------------------------------------------------------------------------

# The pad drove 567 um of wire to the first trunk repeater, and its slow
# edge (0.29 ns) made that stage 0.22 ns against 0.13 ns for the others. A
# buf_16 added beside the pad cost as much as it saved, so the first
# repeater moves to the pad instead, to the second row below the SRAM under
# it (runs/clock_tree.rst, section 8).
set core_pad_net [pad_net u_pad_core_clk]
set first_repeater ""
foreach term [$core_pad_net getITerms] {
  if {[$term isInputSignal]} {
    set first_repeater [$term getInst]
  }
}
lassign [pad_pin u_pad_core_clk p2c] x y
# SRAM under the pad
set under $y
set top ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} continue
  set box [$inst getBBox]
  if {[ord::dbu_to_microns [$box xMin]] <= $x && [ord::dbu_to_microns [$box xMax]] >= $x &&
      ($top eq "" || [$box yMax] > $top)} {
    set top [$box yMax]
    set under [ord::dbu_to_microns [$box yMin]]
  }
}
move_to $first_repeater [expr {$x + 12.0}] [expr {$under - 2 * $row_height}]
puts [format "core_clk first trunk repeater %s moved to %.1f %.1f" [$first_repeater getName] {*}[location $first_repeater]]

# ----------------------------------------------------------------------------
# Offset branches on their pads
# ----------------------------------------------------------------------------

# rx_ready: the register beside the rx_clk pad takes its clock from the pad
# net itself
$rx_ready_clock connect $rx_net

# tx trunk: one buffer beside the tx_ref_clk pad
foreach term $trunk_terms {
  $term connect $tx_net
}
lassign [pad_pin u_pad_tx_ref_clk p2c] x y
insert_buffer -buffer_cell sg13g2_buf_16 -net [$tx_net getName] \
  -load_pins [list [get_pins [$delay_input getName]/A] [get_pins [$fall_inverter getName]/A]] \
  -location [list [expr {$x + 10.0}] [expr {[ord::dbu_to_microns [$core yMax]] - $row_height}]] \
  -buffer_name tx_clock_trunk -net_name tx_clock_hub

# Later electrical repair leaves the rx_ready route and the tx branch as
# they are
set_dont_touch [get_nets {rx_ready_data* tx_clock_hub*}]

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

# Leaf nets of the ungated core_clk tree, found through its buffers
set leaf_nets {}
set pending [list [pad_net u_pad_core_clk]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set buffered 0
  set flops 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set master [[[$term getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend pending [net_of [$term getInst] X]
      set buffered 1
    } elseif {[string match sg13g2_*df* $master]} {
      incr flops
    }
  }
  if {!$buffered && $flops} {
    lappend leaf_nets $net
  }
}

# Each SRAM takes the nearest leaf that still has room under the fanout
# limit of 8
proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
foreach term $sram_clock_pins {
  lassign [centre [$term getBBox]] pin_x pin_y
  set best ""
  foreach net $leaf_nets {
    if {[llength [$net getITerms]] > 8} continue
    lassign [centre [[[driver_of $net] getInst] getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $term connect $best
  puts [format "%s/A_CLK on %s, %.0f um from its driver" [[$term getInst] getName] [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}

# ----------------------------------------------------------------------------
# Clock gates and SRAMs balanced against the registers
# ----------------------------------------------------------------------------

# The tree builder clocks each gate at a leaf of its own tree and builds the
# gated tree below it, so gated registers run up to 0.9 ns behind the others
# and small gated groups ahead of them. Each gate's clock pin, and each
# SRAM's, is moved to the core_clk tree net whose arrival leaves its
# registers nearest the mean of the ungated ones. Only nets within 300 um
# are taken, because a longer clock wire reads far slower once routed.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::find_timing

proc arrival {term} {
  set pin [sta::find_pin [[$term getInst] getName]/[[$term getMTerm] getName]]
  foreach vertex [$pin vertices] {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path ne "" && $path ne "NULL"} {
      return [sta::time_sta_ui [$path arrival]]
    }
  }
  error "no clock arrival at [[$term getInst] getName]/[[$term getMTerm] getName]"
}

# Nets below a root through buffers, and the clock pins of the flip-flops
# on them
proc tree_below {root} {
  set nets {}
  set flop_pins {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set master [[[$term getInst] getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend pending [net_of [$term getInst] X]
      } elseif {[string match sg13g2_*df* $master] && [[$term getMTerm] getName] eq "CLK"} {
        lappend flop_pins $term
      }
    }
  }
  list $nets $flop_pins
}

proc mean_arrival {terms} {
  set total 0.0
  foreach term $terms {
    set total [expr {$total + [arrival $term]}]
  }
  expr {$total / [llength $terms]}
}

lassign [tree_below [pad_net u_pad_core_clk]] core_nets core_flop_pins
set register_mean [mean_arrival $core_flop_pins]
puts [format "core_clk register mean %.3f ns over %d registers" $register_mean [llength $core_flop_pins]]

# Arrival at each tree net's driver output
set candidates {}
foreach net $core_nets {
  set driver [driver_of $net]
  if {$driver eq ""} continue
  lappend candidates [list $net [arrival $driver] [centre [[$driver getInst] getBBox]]]
}

set moves {}
set core_net_ids {}
foreach net $core_nets {
  dict set core_net_ids [$net getId] 1
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_slgcp_1"} {
    set clock [$inst findITerm CLK]
    lassign [tree_below [net_of $inst GCLK]] gated_nets gated_pins
    if {![llength $gated_pins]} continue
    set late [expr {[mean_arrival $gated_pins] - $register_mean}]
  } elseif {$master eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    set clock [$inst findITerm A_CLK]
    set late [expr {[arrival $clock] - $register_mean}]
  } else {
    continue
  }
  if {abs($late) < 0.1 || ![dict exists $core_net_ids [[$clock getNet] getId]]} continue
  lappend moves [list $clock [expr {[arrival $clock] - $late}] $late]
}

# About 0.3 ps a micrometre of clock wire at the slow corner. A net across
# an SRAM row is routed round the row's end, so it is not taken.
source flow/scripts/clock_balance.tcl
set wire_delay 0.0003
foreach move $moves {
  lassign $move clock target late
  lassign [centre [$clock getBBox]] pin_x pin_y
  set best ""
  foreach candidate $candidates {
    lassign $candidate net driven_at place
    if {$net eq [$clock getNet] || [llength [$net getITerms]] > 8} continue
    lassign $place x y
    set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    if {$distance > 300} continue
    lassign [clock_balance::term_centre [driver_of $net]] driver_x driver_y
    if {[clock_balance::crosses_macro $driver_x $driver_y $pin_x $pin_y]} continue
    set error [expr {abs($driven_at + $wire_delay * $distance - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best eq "" || $best_error > abs($late) / 2} continue
  $clock disconnect
  $clock connect $best
  puts [format "%s/%s moved to %s, %+.2f ns from the register mean before" \
    [[$clock getInst] getName] [[$clock getMTerm] getName] [$best getName] $late]
}

# ----------------------------------------------------------------------------
# Branches of their own for late clock gates
# ----------------------------------------------------------------------------

# The tree builder clocks the clock gates on a tree of their own, rooted
# east of the middle. Five capture gates of the corner-turn slices at the
# ends of the SRAM rows found no register tree net within 300 um above, and
# their registers came 0.35 to 0.55 ns after the mean of all sinks, so they
# set the padding target of the whole tree (runs/clock_tree.rst, section 8).
# Such a gate takes a branch of its own, sg13g2_buf_16 every 300 um on the
# straight line from the latest tree net that still clocks it in time and
# lies on its side of every SRAM row. The monitor's branch is not tapped.
set branch_stage_delay 0.15
set branch_late 0.3
estimate_parasitics -placement
sta::find_timing
lassign [tree_below [pad_net u_pad_core_clk]] core_nets core_flop_pins
set register_mean [mean_arrival $core_flop_pins]
set candidates {}
foreach net $core_nets {
  set driver [driver_of $net]
  if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  if {[string match monitor_clock_* [[$driver getInst] getName]]} continue
  lappend candidates [list $net [arrival $driver] [centre [$driver getBBox]]]
}
set core_net_ids {}
foreach net $core_nets {
  dict set core_net_ids [$net getId] 1
}
# The gates and their taps are chosen first, the buffers inserted next and
# the pins moved last, because the resizer stops (EST-0104) on estimates of
# nets whose pins changed since. A tree net takes one branch at most, since
# three branches on the trunk's end delayed every sink below it by 0.05 ns.
# The buffers of a branch are taps for the gates after it.
set plans {}
set tapped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set clock [$inst findITerm CLK]
  if {![dict exists $core_net_ids [[$clock getNet] getId]]} continue
  lassign [tree_below [net_of $inst GCLK]] gated_nets gated_pins
  if {![llength $gated_pins]} continue
  set late [expr {[mean_arrival $gated_pins] - $register_mean}]
  if {$late < $branch_late} continue
  set clock_at [arrival $clock]
  set want [expr {$clock_at - $late}]
  lassign [centre [$clock getBBox]] pin_x pin_y
  set best ""
  foreach candidate $candidates {
    lassign $candidate net driven_at place
    if {$net eq [$clock getNet] || [dict exists $tapped $net]} continue
    lassign $place x y
    if {[clock_balance::crosses_macro $x $y $pin_x $pin_y]} continue
    set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set stages [expr {max(1, int(ceil($distance / 300.0)))}]
    set reached [expr {$driven_at + $stages * $branch_stage_delay}]
    if {$reached > $want} continue
    if {$best eq "" || $reached > $best_reached} {
      set best $net
      set best_reached $reached
      set best_stages $stages
      set best_place $place
      set best_distance $distance
      set best_driven_at $driven_at
    }
  }
  if {$best eq ""} {
    puts [format "%s/CLK: %+.2f ns from the register mean, no tree net in time" [$inst getName] $late]
    continue
  }
  lappend plans [list $clock $best $best_stages $best_place]
  set branch [llength $plans]
  if {[string match "branch *" $best]} {
    set tap_name "the branch [lindex $best 1] buffer [lindex $best 2]"
  } else {
    dict set tapped $best 1
    set tap_name [$best getName]
  }
  lassign $best_place start_x start_y
  for {set stage 1} {$stage <= $best_stages} {incr stage} {
    set fraction [expr {($stage - 0.5) / $best_stages}]
    lappend candidates [list [list branch $branch $stage] [expr {$best_driven_at + $stage * $branch_stage_delay}] \
      [list [expr {round($start_x + $fraction * ($pin_x - $start_x))}] [expr {round($start_y + $fraction * ($pin_y - $start_y))}]]]
  }
  puts [format "%s/CLK: %+.2f ns from the register mean, to %s through %d buffers over %.0f um, %.2f ns earlier planned" \
    [$inst getName] $late $tap_name $best_stages $best_distance [expr {$clock_at - $best_reached}]]
}

# Buffers from the gate back towards the tap
set branches 0
set firsts {}
foreach plan $plans {
  lassign $plan clock tap stages place
  lassign $place start_x start_y
  lassign [centre [$clock getBBox]] pin_x pin_y
  incr branches
  set load $clock
  for {set stage $stages} {$stage >= 1} {incr stage -1} {
    set fraction [expr {($stage - 0.5) / $stages}]
    set x [ord::dbu_to_microns [expr {round($start_x + $fraction * ($pin_x - $start_x))}]]
    set y [ord::dbu_to_microns [expr {round($start_y + $fraction * ($pin_y - $start_y))}]]
    insert_buffer -buffer_cell sg13g2_buf_16 -net [[$load getNet] getName] \
      -load_pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] \
      -location [list $x $y] -buffer_name gate_clock_${branches}_$stage -net_name gate_clock_${branches}_${stage}_net
    set stage_buffer($branches,$stage) [[driver_of [$load getNet]] getInst]
    set load [$stage_buffer($branches,$stage) findITerm A]
  }
  if {[string match "branch *" $tap]} {
    set tap [net_of $stage_buffer([lindex $tap 1],[lindex $tap 2]) X]
  }
  lappend firsts [list $load $tap]
}

# Branches onto their taps, old branch buffers removed
set old_nets {}
foreach entry $firsts {
  lassign $entry input tap
  lappend old_nets [[$input getNet] getName]
  $input disconnect
  $input connect $tap
}
set removed 0
foreach name [lsort -unique $old_nets] {
  set old [$block findNet $name]
  if {$old eq "NULL"} continue
  while {![llength [clock_balance::input_loads $old]]} {
    set driver [driver_of $old]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
    set buffer [$driver getInst]
    set input [net_of $buffer A]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $old
    set old $input
    incr removed
  }
}
puts "Late clock gates on branches of their own: $branches, old branch buffers removed: $removed"

# Tree buffers left without loads
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set loads 0
    foreach term [[net_of $inst X] getITerms] {
      if {[$term isInputSignal]} {
        incr loads
      }
    }
    if {!$loads} {
      set output [net_of $inst X]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      set removed 1
    }
  }
}

# ----------------------------------------------------------------------------
# Balancing
# ----------------------------------------------------------------------------

# The long-wire repeaters, the moved clock gates and SRAM pins and the
# builder's own estimate leave the core_clk registers about 1.7 ns apart on
# placement parasitics (run 8: 1.04 ns once extracted, against the 0.40 ns
# budget), the east end and the gated line slices latest. Early branches
# get buffer chains in front of them, here on placement parasitics and once
# more after routing on extracted ones (eco.tcl). The rx_ready register is a
# deliberate offset and is left out.
# The tree is legalized first, since that moves its buffers by up to 200 um.
# Legalization moves the chains and their neighbours, so a second pass
# follows it.
# Legalization takes the repeaters that the builder put over an SRAM to the
# nearest free row, often across the SRAM from their loads. Buffers that
# then drive a net across an SRAM row, or a long one, are made buf_16 and
# legalized again (clock_balance.tcl). The tx_ref_clk trunk keeps its
# cells, since the interface timing of the forwarded clock rests on them.
source flow/scripts/routing_layers.tcl
detailed_placement

# Clock gates beside their gated trees
# Legalization can take a gated tree's first buffer far from its gate. In run
# 46 the GCLK wire of one parser gate ran 225 um, its registers came 0.5 ns
# late at fast behind a 0.55 ns slew, and hold repair at global route left
# -0.73 ns on them. A gate whose GCLK loads lie more than 100 um away on
# average goes beside them, with its clock net as it is.
set gate_reach 100.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach term [[net_of $inst GCLK] getITerms] {
    if {![$term isInputSignal]} continue
    lassign [location [$term getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {!$count} continue
  set mean_x [expr {$sum_x / $count}]
  set mean_y [expr {$sum_y / $count}]
  lassign [location $inst] x y
  set distance [expr {abs($mean_x - $x) + abs($mean_y - $y)}]
  if {$distance <= $gate_reach} continue
  move_to $inst [expr {$mean_x - 4.0}] $mean_y
  puts [format "%s moved %.0f um to its %d GCLK loads" [$inst getName] $distance $count]
}

set resized 0
foreach root [list [pad_net u_pad_core_clk] $rx_net] {
  incr resized [upsize_detoured_clock_drivers $root]
}
puts "Clock buffers on detoured or long nets made buf_16: $resized"
# The resizer stops (EST-0104) on estimates older than the legalization
estimate_parasitics -placement
set repeaters 0
foreach root [list [pad_net u_pad_core_clk] $rx_net] {
  incr repeaters [repeat_across_macros $root]
}
puts "Clock repeaters beside loads across an SRAM row: $repeaters"
detailed_placement
foreach pass {a b} rounds {6 4} {
  estimate_parasitics -placement
  balance_clock_tree [pad_net u_pad_core_clk] 0.08 $rounds core$pass {estimate_parasitics -placement}
  balance_clock_tree $rx_net 0.08 $rounds rx$pass {estimate_parasitics -placement} \
    [list [$rx_ready_register getName]]
  source flow/scripts/routing_layers.tcl
  detailed_placement
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

source flow/scripts/routing_layers.tcl
estimate_parasitics -placement

detailed_placement
check_placement -verbose

# The trees' cells are fixed from here on, so that the later repair stages
# legalize their own cells around them and no clock arrival moves
set fixed 0
foreach root [list [pad_net u_pad_core_clk] $rx_net $tx_net] {
  foreach inst [clock_tree_cells $root] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      incr fixed
    }
  }
}
puts "Clock tree cells fixed in place: $fixed"

write_db $::env(OUTPUT_ODB)
