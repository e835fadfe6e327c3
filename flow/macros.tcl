# ============================================================================
# macros.tcl  Macro columns of the write and read sides
# ============================================================================

# ----------------------------------------------------------------------------
# Macros by use
# ----------------------------------------------------------------------------

# The use follows from the master and the side of the path, and the order
# within a use from the instance name (slot and RAM, or lane).
set members [dict create write_stage {} lane_table {} read_stage {}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  set side [lindex [split $name ./] 0]
  switch -- "$master_name $side" {
    "fakeram7_128x64 u_wr"   { dict lappend members write_stage [list $name $inst] }
    "fakeram7_128x64 u_rd"   { dict lappend members read_stage [list $name $inst] }
    "fakeregfile_64x64 u_wr" { dict lappend members lane_table [list $name $inst] }
    default                  { error "macro $name ($master_name) has no place in the floorplan" }
  }
}

foreach {group master_name columns per_column} $macro_columns {
  set count [llength [dict get $members $group]]
  if {$count != $columns * $per_column} {
    error "$group has $count macros, the floorplan holds [expr {$columns * $per_column}]"
  }
}

# ----------------------------------------------------------------------------
# Column positions
# ----------------------------------------------------------------------------

# Each pair of columns faces a channel: the west column is mirrored (MY) so
# that its pins, on the left edge of the master, face east into the channel.
set ram_width   $macro_width(fakeram7_128x64)
set table_width $macro_width(fakeregfile_64x64)

# Write side, west to east: ingest strip, staging pair, two table pairs, emitter
set write_span [expr {2 * $ram_width + $stage_channel + 4 * $table_width + 2 * $lane_channel + 2 * $back_gap}]
set x [expr {$core_x0 + $ingest_share * ($core_width - $write_span)}]
set column_x(write_stage) [list $x [expr {$x + $ram_width + $stage_channel}]]
set x [expr {$x + 2 * $ram_width + $stage_channel + $back_gap}]
set column_x(lane_table) {}
foreach pair {0 1} {
  lappend column_x(lane_table) $x [expr {$x + $table_width + $lane_channel}]
  set x [expr {$x + 2 * $table_width + $lane_channel + $back_gap}]
}

# Read side, east to west: port and capture strip, staging pair, decode lanes
set x [expr {$core_x1 - $read_east_share * $core_width - $ram_width}]
set column_x(read_stage) [list [expr {$x - $read_channel - $ram_width}] $x]

set side_span(write_stage) [list $split_y $core_y1]
set side_span(lane_table)  [list $split_y $core_y1]
set side_span(read_stage)  [list $core_y0 $split_y]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set grid [expr {round($macro_grid * $dbu)}]
foreach {group master_name columns per_column} $macro_columns {
  set height $macro_height($master_name)
  set pitch  $stack_pitch($master_name)
  set stack  [expr {($per_column - 1) * $pitch + $height}]
  lassign $side_span($group) low high
  if {$stack + 2 * $halo_y > $high - $low} {
    error "a column of $group ($stack um) does not fit its side ([expr {$high - $low}] um)"
  }
  set bottom [expr {int(($low + ($high - $low - $stack) / 2) * $dbu / $grid) * $grid / double($dbu)}]

  # Neighbours in the name order share a row, one in each column of a pair,
  # and rows run from the north down.
  set index 0
  foreach member [lsort -dictionary -index 0 [dict get $members $group]] {
    set pair   [expr {$index / (2 * $per_column)}]
    set column [expr {2 * $pair + $index % 2}]
    set row    [expr {($index % (2 * $per_column)) / 2}]
    set x [lindex $column_x($group) $column]
    set x [expr {$core_x0 + round(($x - $core_x0) * $dbu / $site_width) * $site_width / double($dbu)}]
    set y [expr {$bottom + ($per_column - 1 - $row) * $pitch}]
    set orient [expr {$column % 2 ? "R0" : "MY"}]
    if {$x < $core_x0 + $halo_x || $x + $macro_width($master_name) > $core_x1 - $halo_x} {
      error "[lindex $member 0] at x $x leaves the core"
    }
    place_macro -macro_name [[lindex $member 1] getName] -location [list $x $y] -orientation $orient -exact
    [lindex $member 1] setPlacementStatus FIRM
    incr index
  }
}
