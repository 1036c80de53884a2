# ============================================================================
# pdn.tcl
# Core power grid and monitor supply rails of gfr_chip
# ============================================================================

read_db $::env(INPUT_ODB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Global connections
# ----------------------------------------------------------------------------

# Standard cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# SRAMs: periphery and array supplies share VDD
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground

# Pad ring, corners and I/O fillers
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Monitor and its analog pads
add_global_connection -net AVDD -inst_pattern {^u_pad_avdd$} -pin_pattern {^pad$}  -power
add_global_connection -net AVSS -inst_pattern {^u_pad_avss$} -pin_pattern {^pad$}  -ground
add_global_connection -net AVDD -inst_pattern {^u_monitor$}  -pin_pattern {^AVDD$} -power
add_global_connection -net AVSS -inst_pattern {^u_monitor$}  -pin_pattern {^AVSS$} -ground

global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The ring sits in the 40 um gap between core and pads and is fed by every
# pad's vdd and vss bands. The monitor's halo lies inside the core, so the
# ring never crosses it. Its loops are 10 um wide, so the north and south
# sides on TopMetal2 keep 5 um between them (rule TM2.bR). The east and west
# sides on TopMetal1 keep 4 um, because the Metal1 rails end on the outer
# loop there through via stacks across every routing layer, and a wider
# ring would move those stacks into the signal routes beside the pads.
define_pdn_grid -name core -voltage_domains CORE

add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} \
  -widths 10.0 -spacings {4.0 5.0} -core_offsets 8.0 -connect_to_pads

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

# The routing obstructions over the monitor and its halo cut these straps
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# VDD!, VDDARRAY! and VSS! run upright on Metal4. VDD! covers only the 39 um
# next to the pin edge, so the Metal5 pattern is symmetric: a VDD stripe lands
# on VDD! in R0 and in MX alike.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist \
  -orient {R0 MX} -grid_over_boundary -voltage_domains CORE

add_pdn_stripe -grid sram -layer Metal5 -width 4.0 -spacing 16.0 -pitch 40.0 -offset 10.0 \
  -starts_with POWER

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Monitor supply rails
# ----------------------------------------------------------------------------

# AVDD and AVSS run on Metal2 and Metal3 together, straight down from each
# analog pad's core-side pin to the monitor's pin under it. The pad has that
# pin on Metal2 and Metal3 only, and a via stack to the top metals would cost
# about 9 ohm.
set monitor [$block findInst u_monitor]

proc pin_box {inst pin_name layer_name nearest_y} {
  set best ""
  foreach shape [[$inst findITerm $pin_name] getGeometries] {
    lassign $shape layer rect
    if {[$layer getName] ne $layer_name} continue
    if {$best eq "" || abs([$rect yMin] - $nearest_y) < abs([$best yMin] - $nearest_y)} {
      set best $rect
    }
  }
  if {$best eq ""} {
    error "[$inst getName]/$pin_name has no shape on $layer_name"
  }
  return [list [$best xMin] [$best yMin] [$best xMax] [$best yMax]]
}

# Via2 array over a stretch of rail
proc via_array {wire name x1 y1 x2 y2} {
  set tech [ord::get_db_tech]
  set cut   [ord::microns_to_dbu 0.19]
  set space [ord::microns_to_dbu 0.29]
  set enclosure [ord::microns_to_dbu 0.05]
  set columns [expr {([ord::microns_to_dbu [expr {$x2 - $x1}]] - 2 * $enclosure + $space) / ($cut + $space)}]
  set rows    [expr {([ord::microns_to_dbu [expr {$y2 - $y1}]] - 2 * $enclosure + $space) / ($cut + $space)}]

  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer Metal2]
  $params setCutLayer    [$tech findLayer Via2]
  $params setTopLayer    [$tech findLayer Metal3]
  $params setXCutSize    $cut
  $params setYCutSize    $cut
  $params setXCutSpacing $space
  $params setYCutSpacing $space
  $params setXBottomEnclosure $enclosure
  $params setYBottomEnclosure $enclosure
  $params setXTopEnclosure    $enclosure
  $params setYTopEnclosure    $enclosure
  $params setNumCutRows $rows
  $params setNumCutCols $columns

  set via [odb::dbVia_create [ord::get_db_block] $name]
  $via setViaParams $params
  odb::dbSBox_create $wire $via \
    [ord::microns_to_dbu [expr {($x1 + $x2) / 2.0}]] [ord::microns_to_dbu [expr {($y1 + $y2) / 2.0}]] STRIPE
}

set core_top [[$block getCoreArea] yMax]
foreach {net_name pad_name} {AVDD u_pad_avdd AVSS u_pad_avss} {
  set net  [$block findNet $net_name]
  set pad  [$block findInst $pad_name]
  set wire [odb::dbSWire_create $net ROUTED]

  lassign [pin_box $pad pad Metal2 $core_top] pad_left pad_bottom pad_right pad_top2
  lassign [pin_box $pad pad Metal3 $core_top] - - - pad_top3
  lassign [pin_box $monitor $net_name Metal2 $core_top] pin_left pin_bottom pin_right pin_top
  if {$pad_left < $pin_left || $pad_right > $pin_right} {
    error "$pad_name does not stand over the monitor's $net_name pin"
  }

  foreach {layer_name top} [list Metal2 $pad_top2 Metal3 $pad_top3] {
    odb::dbSBox_create $wire [$tech findLayer $layer_name] $pad_left $pin_bottom $pad_right $top STRIPE
  }

  # Via2 arrays next to the monitor and next to the pad
  set left  [ord::dbu_to_microns $pad_left]
  set right [ord::dbu_to_microns $pad_right]
  set low   [ord::dbu_to_microns $pin_top]
  set high  [ord::dbu_to_microns $pad_bottom]
  via_array $wire ${net_name}_via_monitor $left [expr {$low + 1.0}]   $right [expr {$low + 5.0}]
  via_array $wire ${net_name}_via_pad     $left [expr {$high - 5.0}] $right [expr {$high - 1.0}]

  set length [ord::dbu_to_microns [expr {$pad_top2 - $pin_bottom}]]
  puts [format "%s rail: %.2f um wide, %.2f um long on Metal2 and Metal3" $net_name \
    [expr {$right - $left}] $length]
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# check_power_grid stops on a net in pieces, so every net is tried first
# ----------------------------------------------------------------------------
# Metal5 bands along the SRAMs' north and south edges
# ----------------------------------------------------------------------------

# The SRAM covers Metal3 and Metal4 from edge to edge, so a signal wire on
# Metal5 over it can leave only sideways. A global routing cell that straddles
# a north or south edge still has Metal4 room beyond the edge, and its guide
# let the detailed router take a Metal5 track inside the SRAM there and drop a
# via onto a VSS! column: runs 24 and 28 ended their detailed routing with two
# such shorts each (weight SRAM 0 A_DIN[26] and weight SRAM 1 A_DOUT[53]
# above the weight store row). Metal5 is therefore blocked for one routing
# cell (7.2 um) inside each north and south edge, between the SRAM grid's
# stripes, so that both routers see no track there.
set band_depth [ord::microns_to_dbu 7.2]
set metal5 [$tech findLayer Metal5]
set bands 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} continue
  set box [$inst getBBox]
  set x1 [$box xMin]
  set x2 [$box xMax]
  # Metal5 stripes of the SRAM grid that run over this SRAM
  set stripes {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $metal5} continue
        if {[$wire xMax] <= $x1 || [$wire xMin] >= $x2} continue
        lappend stripes [list [$wire yMin] [$wire yMax]]
      }
    }
  }
  set stripes [lsort -integer -index 0 $stripes]
  foreach {low high} [list [$box yMin] [expr {[$box yMin] + $band_depth}] \
                           [expr {[$box yMax] - $band_depth}] [$box yMax]] {
    # The band minus the stripes, one obstruction for each gap
    set y $low
    foreach stripe $stripes {
      lassign $stripe s1 s2
      if {$s2 <= $y || $s1 >= $high} continue
      if {$s1 > $y} {
        odb::dbObstruction_create $block $metal5 $x1 $y $x2 $s1
        incr bands
      }
      set y [expr {max($y, $s2)}]
    }
    if {$y < $high} {
      odb::dbObstruction_create $block $metal5 $x1 $y $x2 $high
      incr bands
    }
  }
}
if {$bands == 0} {
  error "no Metal5 band was laid along an SRAM edge"
}
puts "Metal5 bands along SRAM edges: $bands obstructions"

set broken {}
foreach net_name {VDD VSS IOVDD IOVSS AVDD AVSS} {
  if {[catch {check_power_grid -net $net_name -dont_require_terminals}]} {
    lappend broken $net_name
  }
}

# Every SRAM, monitor and pad supply pin is on its net
set loose {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isPad]} continue
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$term getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$term getMTerm] getName]"
    }
  }
}
if {[llength $broken]} {
  error "supply nets not in one piece: $broken"
}
if {[llength $loose]} {
  error "supply pins on no net: [lrange $loose 0 9]"
}
puts "Every SRAM, monitor and pad supply pin is on a supply net"

write_db $::env(OUTPUT_ODB)
write_def [file rootname $::env(OUTPUT_ODB)].def
