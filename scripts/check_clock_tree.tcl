# ============================================================================
# check_clock_tree.tcl
# Clock skew and insertion delay at the register pins
# ============================================================================
# Run with openroad, once per corner: INPUT_ODB, TIMING_CORNERS (one corner),
# STAGE_SDC, KIT_LIB_DIR, PLATFORM_DIR and OFFSET_LIST set, SPEF_SLOW or
# SPEF_FAST and SKEW_LIMIT optional. FAULT plants one defect in memory first
# (late_sink, sram_unclocked), so the check can be seen to fail.

read_db $::env(INPUT_ODB)
source flow/scripts/timing_setup.tcl

set block  [ord::get_db_block]
set fault  [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]
set errors {}

if {[llength $corners] != 1} {
  error "TIMING_CORNERS must name one corner, not $corners"
}
set corner [lindex $corners 0]

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# Each domain is held to this spread of its register latencies, and the
# SRAM and monitor clock pins to this distance from the register mean
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 0.30}]
set domains    {core_clk rx_clk tx_ref_clk}
set sram_cell  RM_IHPSG13_1P_512x64_c2_bm_bist
set monitor_insertion 0.8

# Deliberate offsets, as listed for timing sign-off
set offset_patterns {}
set config [open $::env(OFFSET_LIST)]
set in_offset 0
while {[gets $config line] >= 0} {
  if {[regexp {^\s*\[} $line]} {
    set in_offset [regexp {^\s*\[\[timing\.offset\]\]} $line]
  } elseif {$in_offset && [regexp {^\s*name\s*=\s*\[(.*)\]} $line -> names]} {
    foreach {- pattern} [regexp -all -inline {"([^"]+)"} $names] {
      lappend offset_patterns $pattern
    }
  }
}
close $config
if {![llength $offset_patterns]} {
  error "no timing offsets in $::env(OFFSET_LIST)"
}

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

switch $fault {
  "" {}
  late_sink {
    # Two delay cells in front of one receive register
    foreach pin [all_registers -rise_clock rx_clk -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[string match sg13g2_*df* [get_property $cell ref_name]] &&
          ![string match *ready* [get_full_name $cell]]} {
        break
      }
    }
    foreach stage {0 1} {
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_full_name [get_nets -of_objects $pin]] \
        -load_pins $pin -buffer_name planted_delay_$stage
    }
    puts "planted two delay cells in front of [get_full_name $pin]"
  }
  sram_unclocked {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $sram_cell} {
        [$inst findITerm A_CLK] disconnect
        break
      }
    }
  }
  default {
    error "unknown fault $fault"
  }
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Propagated first, because the estimate passes over ideal clock nets
set_propagated_clock [all_clocks]
set corner_key SPEF_[string toupper $corner]
if {[info exists ::env($corner_key)] && $::env($corner_key) ne ""} {
  read_spef $::env($corner_key)
  set parasitics "SPEF"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# The tree is measured without the OCV derates. report_clock_skew sets the
# late launch against the early capture and adds the setup uncertainty, and
# it takes its pins from timed pairs, clock gates, offset registers and
# lockup latches included, so it overstates the spread of the tree.
unset_timing_derate

# The path queries below need the arrivals searched first
sta::find_timing

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Latency from the given edge of a clock, at whichever transition of the
# pin that edge causes. A register on the falling edge, or behind an
# inverter, sees its edge half a period late.
proc latency {pin clock edge edge_time} {
  set pattern [format {\m%s %s \(clock} $clock [expr {$edge eq "^" ? {\^} : "v"}]]
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set path [sta::vertex_worst_arrival_path_rf $vertex $transition max]
      if {$path eq "" || $path eq "NULL"} continue
      if {[regexp $pattern [$path tag]]} {
        return [expr {[sta::time_sta_ui [$path arrival]] - $edge_time}]
      }
    }
  }
  return ""
}

proc figures {values} {
  if {![llength $values]} {
    return "no sinks"
  }
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [format "%5d sinks  min %6.3f  max %6.3f  mean %6.3f  skew %6.3f ns" \
    [llength $values] $low $high [mean $values] [expr {$high - $low}]]
}

puts "corner $corner, propagated clocks on the $parasitics, no derates"

set monitor_pin [get_pins u_monitor/CLK]
set matched [dict create]
foreach domain $domains {
  set period [get_property [get_clocks $domain] period]
  set registers {}
  set offsets {}
  set latches {}
  set srams {}
  set monitor ""
  set unreached {}
  foreach {edge symbol edge_time} [list rise_clock ^ 0.0 fall_clock v [expr {$period / 2}]] {
    foreach pin [all_registers -$edge $domain -clock_pins] {
      set cell [get_cells -of_objects $pin]
      set cell_name [get_full_name $cell]
      set value [latency $pin $domain $symbol $edge_time]
      if {$value eq ""} {
        lappend unreached [get_full_name $pin]
        continue
      }
      set offset 0
      foreach pattern $offset_patterns {
        if {[string match $pattern $cell_name]} {
          set offset 1
          dict set matched $pattern 1
        }
      }
      if {[get_property $cell ref_name] eq $::sram_cell} {
        lappend srams $value
      } elseif {$pin eq $monitor_pin} {
        set monitor $value
      } elseif {$offset} {
        lappend offsets $value
      } elseif {[string match scan_lockup_* $cell_name]} {
        lappend latches $value
      } else {
        lappend registers $value
      }
    }
  }

  if {[llength $unreached]} {
    lappend errors "[llength $unreached] $domain clock pins without an arrival, such as [lindex $unreached 0]"
  }
  puts [format "%-10s registers  %s" $domain [figures $registers]]
  if {![llength $registers]} {
    lappend errors "$domain clocks no registers"
    continue
  }
  set register_mean [mean $registers]
  set spread [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]
  if {$spread > $skew_limit} {
    lappend errors [format "%s register skew %.3f ns over %.2f ns" $domain $spread $skew_limit]
  }
  if {[llength $offsets]} {
    puts [format "%-10s offsets    %s" "" [figures $offsets]]
  }
  if {[llength $latches]} {
    puts [format "%-10s latches    %s" "" [figures $latches]]
  }

  if {$domain eq "core_clk"} {
    set sram_count [llength [get_cells -hierarchical -filter "ref_name == $sram_cell"]]
    puts [format "%-10s SRAMs      %s" "" [figures $srams]]
    if {[llength $srams] != $sram_count} {
      lappend errors "core_clk reaches [llength $srams] of $sram_count SRAM clock pins"
    }
    foreach value $srams {
      if {abs($value - $register_mean) > $skew_limit} {
        lappend errors [format "an SRAM clock pin stands %+.3f ns from the register mean" \
          [expr {$value - $register_mean}]]
        break
      }
    }
    if {$monitor eq ""} {
      lappend errors "core_clk does not reach the monitor"
    } else {
      set internal [expr {$monitor + $monitor_insertion}]
      puts [format "%-10s monitor    pin %6.3f + %.1f internal = %6.3f ns, %+6.3f ns from the register mean" \
        "" $monitor $monitor_insertion $internal [expr {$internal - $register_mean}]]
      if {abs($internal - $register_mean) > $skew_limit} {
        lappend errors [format "monitor clock %+.3f ns from the register mean" [expr {$internal - $register_mean}]]
      }
    }
  }
}

foreach pattern $offset_patterns {
  if {![dict exists $matched $pattern]} {
    lappend errors "offset $pattern names no register"
  }
}

# Forwarded clock: tx_ref_clk through the delay line to the tx_clk pad
set pad_input  [latency [get_pins u_pad_tx_clk/c2p] tx_ref_clk ^ 0.0]
set pad_output [latency [get_pins u_pad_tx_clk/pad] tx_ref_clk ^ 0.0]
if {$pad_input eq "" || $pad_output eq ""} {
  lappend errors "tx_ref_clk does not reach the tx_clk pad"
} else {
  puts [format "%-10s forwarded  pad input %6.3f ns, pin %6.3f ns" tx_clk $pad_input $pad_output]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $errors]} {
  puts "FAIL clock_tree $corner: [join $errors {; }]"
  exit 1
}
puts [format "PASS clock_tree %s: every domain within %.2f ns, SRAMs and monitor balanced" $corner $skew_limit]
