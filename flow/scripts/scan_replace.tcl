# ============================================================================
# scan_replace.tcl
# Scan flip-flops in place of plain ones
# ============================================================================

read_db $::env(INPUT_ODB)
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------------

# Kept plain, so that they join no chain and no chain can end on one
set first_stages [get_cells *.u_stage1]
if {[llength $first_stages] == 0} {
  error "no synchronizer first stage (*.u_stage1) found"
}
set_dont_touch $first_stages

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# scan_replace crashes (signal 11 in dft::utils::ReplaceCell) on flops whose
# supply pins are already on VDD and VSS, as they are once the power grid is
# built. Their supply pins are freed for the swap and joined again after it.
set plain_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_dfrbp* [[$inst getMaster] getName]]} continue
  if {[$inst isDoNotTouch]} continue
  lappend plain_flops $inst
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND}} {
      $term disconnect
    }
  }
}

scan_replace
global_connect

# ----------------------------------------------------------------------------
# rx_ready register
# ----------------------------------------------------------------------------

# The swap makes the rx_ready register a sg13g2_sdfrbp_2. Its Q drives only
# the buffer beside it (about 20 fF), where the sg13g2_sdfrbpq_2 is 40 ps
# faster from the clock (slow Liberty table at a 0.09 ns clock edge), and
# rx_ready's output setup at slow is short of its budget (runs/rx_ready.rst).
# The two masters differ by Q_N, which is unused, so the database cannot
# swap them and the instance is made again under its name, before the scan
# chains are stitched.
set ready_pin [$block findInst u_core.u_rx_link.u_ready_pin]
if {$ready_pin eq "NULL" || [[$ready_pin getMaster] getName] ne "sg13g2_sdfrbp_2"} {
  error "rx_ready register u_core.u_rx_link.u_ready_pin is not a sg13g2_sdfrbp_2 after the swap"
}
set connections {}
foreach term [$ready_pin getITerms] {
  if {[$term getNet] ne "NULL"} {
    lappend connections [[$term getMTerm] getName] [$term getNet]
  }
}
if {[dict exists $connections Q_N]} {
  error "rx_ready register's Q_N drives [[dict get $connections Q_N] getName]"
}
set location [$ready_pin getLocation]
set orient   [$ready_pin getOrient]
set status   [$ready_pin getPlacementStatus]
odb::dbInst_destroy $ready_pin
set ready_pin [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_sdfrbpq_2] \
                 u_core.u_rx_link.u_ready_pin]
dict for {pin net} $connections {
  [$ready_pin findITerm $pin] connect $net
}
$ready_pin setOrient $orient
$ready_pin setLocation {*}$location
$ready_pin setPlacementStatus $status
puts "rx_ready register: sg13g2_sdfrbp_2 made again as [[$ready_pin getMaster] getName],\
  [llength [dict keys $connections]] pins joined"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set scan_flops 0
set left_plain {}
set loose {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  } elseif {[string match sg13g2_dfrbp* $master] && ![$inst isDoNotTouch]} {
    lappend left_plain [$inst getName]
  }
  if {![[$inst getMaster] isCore]} continue
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$term getMTerm] getName]"
    }
  }
}

puts [format "Scan replace: %d flops swapped, %d synchronizer first stages kept plain" \
  $scan_flops [llength $first_stages]]
if {$scan_flops != [llength $plain_flops]} {
  error "[llength $plain_flops] plain flops before the swap, $scan_flops scan flops after it"
}
if {[llength $left_plain]} {
  error "plain flops left outside the synchronizers: [lrange $left_plain 0 9]"
}
if {[llength $loose]} {
  error "supply pins on no net after the swap: [lrange $loose 0 9]"
}

write_db $::env(OUTPUT_ODB)
