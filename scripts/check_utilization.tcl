# ============================================================================
# check_utilization.tcl
# Core utilization against the floorplan derivation
# ============================================================================
# Run with openroad: INPUT_ODB and FLOORPLAN_LOG set, UTILIZATION_LIMIT
# optional. FAULT plants one defect in memory first (core_area, crowded), so
# the check can be seen to fail.

read_db $::env(INPUT_ODB)

set block [ord::get_db_block]
set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]
set errors {}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# Routability ceiling: at 70 % the rows between the macros would be about
# 55 % full
set utilization_limit [expr {[info exists ::env(UTILIZATION_LIMIT)] ? $::env(UTILIZATION_LIMIT) : 0.70}]
set row_height  3.78
set tolerance   0.005

# The kit's library has no tap cells, so none are set apart
set physical_cells {sg13g2_fill_* sg13g2_decap_*}
set buffer_cells   {sg13g2_buf_* sg13g2_dlygate*}

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

switch $fault {
  "" {}
  core_area {
    set core [$block getCoreArea]
    $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] \
      [expr {[$core yMax] - [ord::microns_to_dbu $row_height]}]]
  }
  crowded {
    # 800,000 um2 of unplaced buffers
    set master [[ord::get_db] findMaster sg13g2_buf_16]
    set count [expr {int(800000 / [master_area $master])}]
    for {set index 0} {$index < $count} {incr index} {
      odb::dbInst_create $block $master planted_$index
    }
  }
  default {
    error "unknown fault $fault"
  }
}

# ----------------------------------------------------------------------------
# Floorplan derivation
# ----------------------------------------------------------------------------

set patterns {
  offset {core offset\s+([\d.]+) um in x, ([\d.]+) um in y}
  width  {core width\s+([\d.]+) um}
  height {core height\s+\(([\d.]+) \+ ([\d.]+)\) / \(([\d.]+) x ([\d.]+)\) = ([\d.]+) um, rounded to ([\d.]+) um}
  die    {^\s*die\s+([\d.]+) x ([\d.]+) um}
}
set derivation [dict create]
set log [open $::env(FLOORPLAN_LOG)]
while {[gets $log line] >= 0} {
  dict for {key pattern} $patterns {
    set match [regexp -inline $pattern $line]
    if {[llength $match]} {
      dict set derivation $key [lrange $match 1 end]
    }
  }
}
close $log
dict for {key pattern} $patterns {
  if {![dict exists $derivation $key]} {
    error "no $key line in $::env(FLOORPLAN_LOG)"
  }
}
lassign [dict get $derivation offset] core_left core_bottom
lassign [dict get $derivation width] core_width
lassign [dict get $derivation height] synth_cells synth_macros target width_used raw_height core_height
lassign [dict get $derivation die] die_width die_height

# The log's own arithmetic: rounded up to the row grid, plus one row
set rows [expr {int(ceil(($synth_cells + $synth_macros) / ($target * $width_used) / $row_height)) + 1}]
if {abs($rows * $row_height - $core_height) > $tolerance} {
  lappend errors [format "floorplan log gives %.2f um of core height, its figures give %d rows (%.2f um)" \
    $core_height $rows [expr {$rows * $row_height}]]
}

set core [$block getCoreArea]
set die  [$block getDieArea]
foreach {name database logged} [list \
    "core x"      [um [$core xMin]] $core_left \
    "core y"      [um [$core yMin]] $core_bottom \
    "core width"  [um [$core dx]]   $core_width \
    "core height" [um [$core dy]]   $core_height \
    "die width"   [um [$die dx]]    $die_width \
    "die height"  [um [$die dy]]    $die_height] {
  if {abs($database - $logged) > $tolerance} {
    lappend errors [format "%s %.2f um, the floorplan derivation gives %.2f um" $name $database $logged]
  }
}

# ----------------------------------------------------------------------------
# Cell areas
# ----------------------------------------------------------------------------

set logic    0.0
set buffers  0.0
set physical 0.0
set macros   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [master_area $master]
  if {[string match BLOCK* $type]} {
    set macros [expr {$macros + $area}]
    continue
  }
  if {$type ne "CORE"} continue
  set name [$master getName]
  set filler 0
  foreach pattern $physical_cells {
    if {[string match $pattern $name]} {
      set filler 1
    }
  }
  if {$filler} {
    set physical [expr {$physical + $area}]
    continue
  }
  set logic [expr {$logic + $area}]
  foreach pattern $buffer_cells {
    if {[string match $pattern $name]} {
      set buffers [expr {$buffers + $area}]
    }
  }
}

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}

set core_area      [expr {[um [$core dx]] * [um [$core dy]]}]
set planned        [expr {($synth_cells + $synth_macros) / $core_area}]
set utilization    [expr {($logic + $macros) / $core_area}]
set unbuffered     [expr {($logic - $buffers + $macros) / $core_area}]
set everything     [expr {($logic + $physical + $macros) / $core_area}]

puts [format "core               %.2f x %.2f um at (%.2f, %.2f), die %.2f x %.2f um" \
  [um [$core dx]] [um [$core dy]] [um [$core xMin]] [um [$core yMin]] [um [$die dx]] [um [$die dy]]]
puts [format "at synthesis       (%.0f + %.0f) / %.0f um2 = %5.1f %%, derived for %.0f %%" \
  $synth_cells $synth_macros $core_area [expr {100 * $planned}] [expr {100 * $target}]]
puts [format "cells              %.0f um2 logic (%+.1f %% on synthesis), %.0f um2 of it buffers, %.0f um2 fill" \
  $logic [expr {100 * ($logic / $synth_cells - 1)}] $buffers $physical]
puts [format "macros             %.0f um2" $macros]
puts [format "utilization        %5.1f %%   limit %.0f %%" [expr {100 * $utilization}] [expr {100 * $utilization_limit}]]
puts [format "without buffers    %5.1f %%" [expr {100 * $unbuffered}]]
puts [format "with every cell    %5.1f %%" [expr {100 * $everything}]]
puts [format "row fill           %5.1f %% of %.0f um2 of rows" [expr {100 * $logic / $row_area}] $row_area]

if {abs($macros - $synth_macros) > 1.0} {
  lappend errors [format "macro area %.0f um2, the floorplan derivation counts %.0f um2" $macros $synth_macros]
}
if {$utilization > $utilization_limit} {
  lappend errors [format "utilization %.1f %% over the limit of %.0f %%" \
    [expr {100 * $utilization}] [expr {100 * $utilization_limit}]]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $errors]} {
  puts "FAIL utilization [join $errors {; }]"
  exit 1
}
puts [format "PASS utilization %.1f %% (derived %.1f %% at synthesis, limit %.0f %%), core as derived" \
  [expr {100 * $utilization}] [expr {100 * $planned}] [expr {100 * $utilization_limit}]]
