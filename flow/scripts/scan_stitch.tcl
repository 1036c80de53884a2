# ============================================================================
# scan_stitch.tcl
# Four scan chains with lockup latches, stitched by location
# ============================================================================

read_db $::env(INPUT_ODB)

set block [ord::get_db_block]
set db    [ord::get_db]

set chain_count  4
set column_width [ord::microns_to_dbu 40]
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master   [$db findMaster sg13g2_tiehi]
set gate_master  [$db findMaster sg13g2_and2_1]

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------

# A domain is the clock pad, the active edge and the number of delay cells
# on the way, so the late tx_ready capture branch is a domain of its own.
# Clock gates and buffers keep the domain. The lockup latch behind a segment
# must close at the rising edge of the pad clock, so its GATE_N takes the net
# nearest the flop that is in phase with the pad.
proc trace_clock {net} {
  set nets [list $net 0]
  set inverted 0
  set delays 0
  while 1 {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driving cell"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_IOPadIn  { break }
      sg13g2_inv_*    { set inverted [expr {!$inverted}]; set input A }
      sg13g2_buf_*    { set input A }
      sg13g2_dlygate* { incr delays; set input A }
      sg13g2_slgcp_*  { set input CLK }
      default         { error "clock net [$net getName] is driven by $master" }
    }
    set net [[$inst findITerm $input] getNet]
    lappend nets $net $inverted
  }
  foreach {candidate parity} $nets {
    if {$parity == $inverted} break
  }
  regsub {^u_pad_} [$inst getName] {} clock
  set domain $clock/[expr {$inverted ? "fall" : "rise"}]
  if {$delays} {
    append domain /delay$delays
  }
  return [list $domain $candidate]
}

set traced  [dict create]
set members [dict create]
set latch_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  foreach pin {SCD SCE} {
    if {[[$inst findITerm $pin] getNet] ne "NULL"} {
      error "[$inst getName]/$pin is already connected"
    }
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $traced $clock_net]} {
    dict set traced $clock_net [trace_clock $clock_net]
  }
  lassign [dict get $traced $clock_net] domain gate_net
  lassign [$inst getLocation] x y
  set column [expr {$x / $column_width}]
  dict lappend members $domain [list $column [expr {$column % 2 ? -$y : $y}] $inst]
  dict set latch_clock $inst $gate_net
}

# ----------------------------------------------------------------------------
# Shift order
# ----------------------------------------------------------------------------

# Falling-edge flops capture half a cycle after the rising ones, so behind a
# rising flop they would take its new bit in the same cycle. They go first,
# at the head of chain 0. The other domains follow by size, with the large
# core_clk domain last, each in upright columns that snake across the core.
set order {}
foreach domain [dict keys $members] {
  lappend order [list [string match */fall* $domain] [llength [dict get $members $domain]] $domain]
}
set order [lsort -integer -index 1 $order]
set order [lsort -integer -decreasing -index 0 $order]
if {[llength [lsearch -all -index 0 $order 1]] > 1} {
  error "more than one falling-edge domain: [lsearch -all -inline -index 0 $order 1]"
}

set sequence {}
set domain_of [dict create]
foreach entry $order {
  set domain [lindex $entry 2]
  set flops [lsort -integer -index 1 [dict get $members $domain]]
  foreach flop [lsort -integer -index 0 $flops] {
    set inst [lindex $flop 2]
    lappend sequence $inst
    dict set domain_of $inst $domain
  }
}

# Lengths differ by one at most
set total [llength $sequence]
set start 0
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
  set length [expr {$total / $chain_count + ($k < $total % $chain_count)}]
  lappend chains [lrange $sequence $start [expr {$start + $length - 1}]]
  incr start $length
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc output_net {inst pin name} {
  set term [$inst findITerm $pin]
  if {[$term getNet] eq "NULL"} {
    $term connect [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [$term getNet]
}

set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set report_lines {}
set latch_lines {}
set cell_lines {}

for {set k 0} {$k < $chain_count} {incr k} {
  set scan_in  [$block findInst u_pad_scan_in_$k]
  set scan_out [$block findInst u_pad_scan_out_$k]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "u_pad_scan_in_$k or u_pad_scan_out_$k is missing from the netlist"
  }

  # The tie cell that holds scan_out low in the RTL also feeds the SRAMs'
  # BIST pins, so only the pad's pin is taken off it.
  [$scan_out findITerm c2p] disconnect

  set previous_net [output_net $scan_in p2c scan_in_$k]
  set previous ""
  set segments {}
  set latches 0
  set index 0
  foreach inst [lindex $chains $k] {
    set domain [dict get $domain_of $inst]

    # Lockup latch at every domain or edge change, beside the launching flop
    if {$previous ne "" && $domain ne [dict get $domain_of $previous]} {
      set name scan_lockup_${k}_$latches
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie   [odb::dbInst_create $block $tie_master ${name}_tie]
      set gate_net [dict get $latch_clock $previous]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect $gate_net
      [$latch findITerm RESET_B] connect [output_net $tie L_HI ${name}_high]
      foreach cell [list $latch $tie] {
        $cell setLocation {*}[$previous getLocation]
        $cell setPlacementStatus PLACED
      }
      set previous_net [output_net $latch Q ${name}_q]
      lappend latch_lines [format "latch   %d  %-16s  %-28s  %s  %s" $k $name [$gate_net getName] \
        [$previous getName] [$inst getName]]
      incr latches
    }

    [$inst findITerm SCD] connect $previous_net
    [$inst findITerm SCE] connect $scan_enable
    set previous_net [output_net $inst Q scan_${k}_$index]

    if {[llength $segments] == 0 || [lindex $segments end-1] ne $domain} {
      lappend segments $domain 0
    }
    lset segments end [expr {[lindex $segments end] + 1}]
    incr index
    lappend cell_lines [format "cell    %d  %5d  %-28s  %s" $k $index $domain [$inst getName]]
    set previous $inst
  }
  # The last flop of a chain may hold any value in functional mode, and has
  # no reset, so the pad shows the chain only while scan_en is high.
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$k]
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect $scan_enable
  [$scan_out findITerm c2p] connect [output_net $gate X scan_out_$k]
  $gate setLocation {*}[$previous getLocation]
  $gate setPlacementStatus PLACED

  set head [lindex $chains $k 0]
  set head_edge [expr {[string match */fall* [dict get $domain_of $head]] ? "falling" : "rising"}]
  lappend report_lines [format "chain   %d  length %5d  head_edge %-7s  latches %d  scan_in %s/p2c  scan_out %s/c2p  head %s  tail %s" \
    $k $index $head_edge $latches [$scan_in getName] [$scan_out getName] [$head getName] [$previous getName]]
  foreach {domain count} $segments {
    lappend report_lines [format "segment %d  %-28s  %5d" $k $domain $count]
  }
}

global_connect

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------

set report_file $::env(CHAIN_REPORT)
file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out "# scan_chains.txt, written by flow/scripts/scan_stitch.tcl from [file tail $::env(INPUT_ODB)]"
puts $out "# chain:   number, flops, edge of the head flop, lockup latches, pad pins, first and last flop"
puts $out "# segment: domain (clock pad/edge/delay cells) and flops, in shift order"
puts $out "# latch:   chain, instance, GATE_N net, flop before, flop after"
puts $out "# cell:    chain, position from scan_in, domain, flop"
puts $out [join [concat $report_lines $latch_lines $cell_lines] \n]
close $out

foreach line $report_lines {
  if {[string match chain* $line]} {
    puts $line
  }
}
puts [join $latch_lines \n]

write_db $::env(OUTPUT_ODB)
