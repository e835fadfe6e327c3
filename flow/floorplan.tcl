# ============================================================================
# floorplan.tcl  Outline, macros, pins, taps and power grid
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $netlist
link_design $design
read_sdc $sdc_file

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Synthesized area
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Stacking pitch of each macro, so that the halos of neighbours touch
foreach {group master_name columns per_column} $macro_columns {
  set master [$db findMaster $master_name]
  set macro_width($master_name)  [expr {[$master getWidth] / double($dbu)}]
  set macro_height($master_name) [expr {[$master getHeight] / double($dbu)}]
  set stack_pitch($master_name) \
    [expr {ceil(($macro_height($master_name) + 2 * $halo_y) / $macro_grid - 1e-6) * $macro_grid}]
}

# Halos of a column join into one ring, and columns keep theirs apart
set halo_area 0.0
foreach {group master_name columns per_column} $macro_columns {
  set width  $macro_width($master_name)
  set height $macro_height($master_name)
  set stack [expr {($per_column - 1) * $stack_pitch($master_name) + $height}]
  set ring [expr {($width + 2 * $halo_x) * ($stack + 2 * $halo_y) - $per_column * $width * $height}]
  set halo_area [expr {$halo_area + $columns * $ring}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

foreach lib [$db getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_master [$lib findSite $site]
  }
}
set site_width  [$site_master getWidth]
set row_height  [$site_master getHeight]

if {[llength $frozen_core]} {
  lassign $frozen_core core_width core_height
} else {
  set core_area   [expr {($cell_area + $macro_area + $halo_area) / $utilization}]
  set core_width  [expr {sqrt($core_area / $aspect_ratio)}]
  set core_height [expr {$aspect_ratio * $core_width}]
}

# Width in whole sites and height in whole pairs of rows
set core_width  [expr {round($core_width * $dbu / $site_width) * $site_width / double($dbu)}]
set core_height [expr {round($core_height * $dbu / (2 * $row_height)) * 2 * $row_height / double($dbu)}]

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1  [expr {$core_x1 + $core_margin}]
set die_y1  [expr {$core_y1 + $core_margin}]

# The read side takes the south of the core, the write side the north
set split_y [expr {$core_y0 + round((1 - $write_share) * $core_height * $dbu / $row_height) * $row_height / double($dbu)}]

initialize_floorplan \
  -die_area  [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site      $site
source $platform/openRoad/make_tracks.tcl
set_wire_values

set report [open $reports/floorplan.rpt w]
puts $report [format "%-24s %10.1f um2" "cell area" $cell_area]
puts $report [format "%-24s %10.1f um2" "macro area" $macro_area]
puts $report [format "%-24s %10.1f um2" "halo area" $halo_area]
puts $report [format "%-24s %10.2f um" "core width" $core_width]
puts $report [format "%-24s %10.2f um" "core height" $core_height]
puts $report [format "%-24s %10.3f" "aspect ratio" [expr {$core_height / $core_width}]]
puts $report [format "%-24s %10.2f um" "side boundary" $split_y]
puts $report [format "%-24s %10.1f %%" "utilization" \
  [expr {100 * ($cell_area + $macro_area + $halo_area) / ($core_width * $core_height)}]]
puts $report [format "%-24s %10.1f %%" "free area density" \
  [expr {100 * $cell_area / ($core_width * $core_height - $macro_area - $halo_area)}]]
close $report

# ----------------------------------------------------------------------------
# Macros and pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pins.tcl]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Rows are cut within the halos, and every row piece, the short ones beside
# the macros too, gets a tap at each end.
tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $halo_x \
  -halo_width_y   $halo_y

# ----------------------------------------------------------------------------
# Root clock gates
# ----------------------------------------------------------------------------

# The gate of each direction is the one on the clk pin with the most loads
# under that path's hierarchy, and stands at the west edge beside the pin.
set clock_net [[$block findBTerm clk] getNet]
foreach side {u_wr u_rd} {
  set root($side) {}
  set most 0
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set name [string map {\\ {}} [$inst getName]]
    if {![string match ICG* [[$inst getMaster] getName]] || ![string match $side.* $name]} {
      continue
    }
    set loads [llength [[[$inst findITerm GCLK] getNet] getITerms]]
    if {$loads > $most} {
      set most $loads
      set root($side) $inst
    }
  }
  if {$root($side) eq {}} {
    error "no root clock gate found under $side"
  }
}

set gate_x [expr {round(($core_x0 + 2 * $halo_x) * $dbu)}]
foreach {side rows} {u_wr 0 u_rd -1} {
  set gate_y [expr {round($split_y * $dbu) + $rows * $row_height}]
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $gate_y} {
      $root($side) setOrient [$row getOrient]
    }
  }
  $root($side) setLocation $gate_x $gate_y
  $root($side) setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] pdn.tcl]

save_stage 1_floorplan
