# ============================================================================
# check_clock_tree.tcl
# Clock skew and insertion delay at the register pins
# ============================================================================
# Run with openroad on a routed database, once per corner: INPUT_ODB,
# TIMING_CORNERS (one corner), STAGE_SDC, KIT_LIB_DIR, PLATFORM_DIR and
# OFFSET_LIST set. FAULT plants one defect in memory first (late_sink,
# sram_on_root, sram_unclocked), so the check can be seen to fail.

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

# Budgets in ns, at either corner unless named: spread of the register and
# SRAM clock pins of a tree, gated registers included, latest of those pins
# after the clock edge at its pad, and the receive port registers' distance
# from the receive register mean and their latest arrival. A clock gate's
# own pin leads its registers by the gated branch, so the gates are listed
# and not counted in the spread; their registers are. An SRAM whose read is
# short gets its clock earlier on purpose (clock_balance.tcl,
# lead_sram_clocks): an SRAM pin ahead of the earliest register is listed
# with its lead, held to sram_lead_budget and not counted in the spread.
set skew_budget      {core_clk 0.40 rx_clk 0.50 tx_ref_clk 0.50}
set insertion_budget {core_clk 5.0  rx_clk 5.0  tx_ref_clk 5.0}
set port_budget      0.5
set sram_lead_budget 0.8
set port_insertion   {slow "" fast 1.1}
set domains          {core_clk rx_clk tx_ref_clk}
set sram_cell        RM_IHPSG13_1P_512x64_c2_bm_bist
set monitor_insertion 0.8

# Forwarded clock's delay line, as set by the interface timing: least at
# slow for the setup of the transmit pins, most at fast for their hold
set delay_line_budget {slow {1.1 ""} fast {"" 3.6}}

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
  sram_on_root {
    # One SRAM clocked from the pad's net, ahead of the whole tree
    set root [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $sram_cell} {
        set term [$inst findITerm A_CLK]
        $term disconnect
        $term connect $root
        break
      }
    }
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

# Routed databases only, because the parasitics come from the wires
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  error "$::env(INPUT_ODB) has no routed wires"
}

# Extracted as sign-off extracts: the kit's via resistance and the corner's
# capacitance factor (flow/scripts/extraction.tcl)
set_propagated_clock [all_clocks]
# The extraction reaches the timer only through a SPEF: read in place, the
# arrivals would carry no wire at all.
source flow/scripts/extraction.tcl
extract_corner $corner
set spef_file [file join [file dirname $::env(INPUT_ODB)] clock_tree_$corner.spef]
write_spef $spef_file
read_spef -corner $corner $spef_file

# The tree is measured without the OCV derates. report_clock_skew sets the
# late launch against the early capture and adds the setup uncertainty, and
# it takes its pins from timed pairs, offset registers and lockup latches
# included, so it overstates the spread of the tree.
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

puts "corner $corner, propagated clocks on extracted parasitics, no derates"

set monitor_pin [get_pins u_monitor/CLK]
set gate_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp_*"] -filter "name == CLK"]
set matched [dict create]
set transmit {}
foreach domain $domains {
  set period [get_property [get_clocks $domain] period]
  set registers [dict create]
  set offsets {}
  set latches {}
  set srams {}
  set gates {}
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
        if {$domain eq "tx_ref_clk" && $symbol eq "v"} {
          lappend transmit $value
        }
      } elseif {[string match scan_lockup_* $cell_name]} {
        lappend latches $value
      } else {
        dict set registers $cell_name $value
      }
    }
  }

  # Clock gates, which all_registers leaves out
  foreach pin $gate_pins {
    set value [latency $pin $domain ^ 0.0]
    if {$value ne ""} {
      lappend gates $value
    }
  }

  if {[llength $unreached]} {
    lappend errors "[llength $unreached] $domain clock pins without an arrival, such as [lindex $unreached 0]"
  }
  set register_values [dict values $registers]
  puts [format "%-10s registers  %s" $domain [figures $register_values]]
  if {![llength $register_values]} {
    lappend errors "$domain clocks no registers"
    continue
  }
  if {[llength $srams]} {
    puts [format "%-10s SRAMs      %s" "" [figures $srams]]
  }
  if {[llength $gates]} {
    puts [format "%-10s gates      %s" "" [figures $gates]]
  }
  if {[llength $offsets]} {
    puts [format "%-10s offsets    %s" "" [figures $offsets]]
  }
  if {[llength $latches]} {
    puts [format "%-10s latches    %s" "" [figures $latches]]
  }

  # Tree: registers, gated ones included, and SRAMs together, except the
  # SRAMs that lead the earliest register
  set register_mean [mean $register_values]
  set register_earliest [tcl::mathfunc::min {*}$register_values]
  set tree $register_values
  set leads {}
  foreach value $srams {
    if {$value < $register_earliest} {
      lappend leads [expr {$register_earliest - $value}]
    } else {
      lappend tree $value
    }
  }
  if {[llength $leads]} {
    set most_lead [tcl::mathfunc::max {*}$leads]
    puts [format "%-10s SRAM lead  %5d pins ahead of the earliest register, by at most %6.3f ns (budget %.1f)" \
      "" [llength $leads] $most_lead $sram_lead_budget]
    if {$most_lead > $sram_lead_budget} {
      lappend errors [format "%s SRAM clock %.3f ns ahead of the earliest register, over %.1f ns" \
        $domain $most_lead $sram_lead_budget]
    }
  }
  set earliest [tcl::mathfunc::min {*}$tree]
  set latest   [tcl::mathfunc::max {*}$tree]
  set spread   [expr {$latest - $earliest}]
  set skew_limit      [dict get $skew_budget $domain]
  set insertion_limit [dict get $insertion_budget $domain]
  puts [format "%-10s tree       %5d pins  skew %6.3f ns (budget %.2f)  insertion %6.3f ns (budget %.1f)" \
    "" [llength $tree] $spread $skew_limit $latest $insertion_limit]
  if {$spread > $skew_limit} {
    lappend errors [format "%s register skew %.3f ns over %.2f ns" $domain $spread $skew_limit]
  }
  if {$latest > $insertion_limit} {
    lappend errors [format "%s insertion %.3f ns over %.1f ns" $domain $latest $insertion_limit]
  }

  if {$domain eq "core_clk"} {
    set sram_count [llength [get_cells -hierarchical -filter "ref_name == $sram_cell"]]
    if {[llength $srams] != $sram_count} {
      lappend errors "core_clk reaches [llength $srams] of $sram_count SRAM clock pins"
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

  # Receive port registers: every register that an rx input reaches
  if {$domain eq "rx_clk"} {
    set port_cells [dict create]
    set paths [find_timing_paths -from [get_ports {rx_data[*] rx_valid rx_sol}] \
      -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
      set cell_name [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
      if {[dict exists $registers $cell_name]} {
        dict set port_cells $cell_name [expr {[dict get $registers $cell_name] - $register_mean}]
      }
    }
    set distances [dict values $port_cells]
    set port_latest [expr {[llength $distances] ? [tcl::mathfunc::max {*}$distances] + $register_mean : ""}]
    if {[llength $distances] != 18} {
      lappend errors "[llength $distances] receive port registers found, 18 expected"
    }
    if {[llength $distances]} {
      set outside {}
      set worst 0.0
      dict for {cell_name distance} $port_cells {
        if {abs($distance) > abs($worst)} {
          set worst $distance
        }
        if {abs($distance) > $port_budget} {
          lappend outside $cell_name
        }
      }
      puts [format "%-10s ports      %5d registers  %+6.3f to %+6.3f ns from the register mean (budget %.1f), %d outside" \
        "" [llength $distances] [tcl::mathfunc::min {*}$distances] [tcl::mathfunc::max {*}$distances] \
        $port_budget [llength $outside]]
      if {[llength $outside]} {
        lappend errors [format "%d of %d receive port registers over %.1f ns from the rx_clk register mean, worst %+.3f ns" \
          [llength $outside] [llength $distances] $port_budget $worst]
      }
      set latest_limit [dict get $port_insertion $corner]
      puts [format "%-10s ports      latest %6.3f ns (budget %s)" "" $port_latest \
        [expr {$latest_limit eq "" ? "-" : $latest_limit}]]
      if {$latest_limit ne "" && $port_latest > $latest_limit} {
        lappend errors [format "receive port registers clocked %.3f ns after rx_clk, over %.1f ns" $port_latest $latest_limit]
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
set line_cells [lsort [lmap cell [get_cells u_core.u_clk_rst.u_tx_clock_delay.*] {get_full_name $cell}]]
set line_input  ""
set line_output ""
if {[llength $line_cells] == 4} {
  set line_input  [latency [get_pins [lindex $line_cells 0]/A] tx_ref_clk ^ 0.0]
  set line_output [latency [get_pins [lindex $line_cells end]/X] tx_ref_clk ^ 0.0]
}
if {$pad_input eq "" || $pad_output eq ""} {
  lappend errors "tx_ref_clk does not reach the tx_clk pad"
} elseif {$line_input eq "" || $line_output eq ""} {
  lappend errors "tx_ref_clk does not pass the four cells of the delay line"
} elseif {![llength $transmit]} {
  lappend errors "no falling-edge transmit registers"
} else {
  set line [expr {$line_output - $line_input}]
  lassign [dict get $delay_line_budget $corner] least most
  puts [format "%-10s forwarded  pad input %6.3f ns, pin %6.3f ns, %6.3f ns ahead of the transmit registers" \
    tx_clk $pad_input $pad_output [expr {$pad_input - [mean $transmit]}]]
  puts [format "%-10s delay line %6.3f ns (budget %s to %s)" \
    "" $line [expr {$least eq "" ? "-" : $least}] [expr {$most eq "" ? "-" : $most}]]
  if {$least ne "" && $line < $least} {
    lappend errors [format "tx_clk delay line %.3f ns, under %.1f ns" $line $least]
  }
  if {$most ne "" && $line > $most} {
    lappend errors [format "tx_clk delay line %.3f ns, over %.1f ns" $line $most]
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $errors]} {
  puts "FAIL clock_tree $corner: [join $errors {; }]"
  exit 1
}
puts "PASS clock_tree $corner: every tree, the receive ports and the forwarded clock within budget"
