# ============================================================================
# floorplan.tcl
# Die, core, rows and tracks of gfr_chip
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries and netlist
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $::env(MONITOR_LEF)

# No Liberty is needed before timing, so its absence is not reported
suppress_message ORD 2011
read_verilog $::env(SYNTH_NETLIST)
link_design gfr_chip

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Die width from the south pad row
# ----------------------------------------------------------------------------

set seal_ring      70.0
set bond_pad       70.0
set corner        180.0
set pad_width      80.0
set core_gap       40.0
set filler_width    2.0

# Every supply pad gets an I/O filler on both sides, because supply pads that
# abut each other break Cnt.b and TV2.b. A pair standing together shares its
# middle filler, so a south pair costs three fillers.
set south_pads 0
set south_pairs 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_pad_(rx_|tx_data|tx_valid|tx_sol|tx_ready|tx_clk$|io(vdd|vss)_south_)} $name]} {
    incr south_pads
  }
  if {[regexp {^u_pad_iovdd_south_} $name]} {
    incr south_pairs
  }
}
set south_fillers [expr {3 * $south_pairs}]

set ring_depth [expr {$seal_ring + $bond_pad + $corner}]
set die_width  [expr {2 * $ring_depth + $south_pads * $pad_width + $south_fillers * $filler_width}]

# ----------------------------------------------------------------------------
# Core width and height
# ----------------------------------------------------------------------------

set site_width  0.48
set row_height  3.78
set utilization 0.52

set core_left   [expr {ceil(($ring_depth + $core_gap) / $site_width) * $site_width}]
set core_bottom [expr {ceil(($ring_depth + $core_gap) / $row_height) * $row_height}]
set core_width  [expr {floor(($die_width - 2 * $core_left) / $site_width) * $site_width}]

set cell_area  0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  }
}

# The outline was fixed at RTL freeze (commit aa5a283), whose synthesis had
# 482,857 um2 of cells, and later RTL changes keep it, so the height comes
# from that figure. One row of margin on top of the rounded height.
set frozen_cell_area 482857.0
set raw_height  [expr {($frozen_cell_area + $macro_area) / ($utilization * $core_width)}]
set core_height [expr {(ceil($raw_height / $row_height) + 1) * $row_height}]
set core_top    [expr {$core_bottom + $core_height}]
# An even number of microns, so that 2 um I/O fillers close every gap
set die_height  [expr {2 * ceil(($core_top + $ring_depth + $core_gap) / 2)}]

puts "Floorplan derivation"
puts [format "  south row          %d pads x %.0f + %d fillers x %.0f + 2 x (%.0f corner + %.0f bond pad + %.0f seal ring)" \
  $south_pads $pad_width $south_fillers $filler_width $corner $bond_pad $seal_ring]
puts [format "  die width          %.2f um" $die_width]
puts [format "  core offset        %.2f um in x, %.2f um in y (%.0f um gap to the pads, on the site grid)" \
  $core_left $core_bottom $core_gap]
puts [format "  core width         %.2f um" $core_width]
puts [format "  standard cells     %.0f um2" $cell_area]
puts [format "  macros             %.0f um2 (%d blocks)" $macro_area $macro_count]
puts [format "  core height        (%.0f + %.0f) / (%.2f x %.2f) = %.2f um, rounded to %.2f um" \
  $frozen_cell_area $macro_area $utilization $core_width $raw_height $core_height]
puts [format "  this netlist       %.1f %% of the core at synthesis" \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "  die                %.2f x %.2f um" $die_width $die_height]

# ----------------------------------------------------------------------------
# Rows and tracks
# ----------------------------------------------------------------------------

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom [expr {$core_left + $core_width}] $core_top] \
  -site CoreSite

# Metal1 to Metal5 follow the cells' own 0.48 x 0.42 grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

write_db $::env(OUTPUT_ODB)
