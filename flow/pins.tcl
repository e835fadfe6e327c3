# ============================================================================
# pins.tcl  Port placement by interface and edge
# ============================================================================

# Ports spread evenly from one point of an edge to another, in list order
proc spread_pins {names edge from to} {
  set step [expr {($to - $from) / double([llength $names])}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    switch -- $edge {
      west  { set layer $::pin_layer_side ; set location [list 0 $position] }
      east  { set layer $::pin_layer_side ; set location [list $::die_x1 $position] }
      north { set layer $::pin_layer_end  ; set location [list $position $::die_y1] }
      south { set layer $::pin_layer_end  ; set location [list $position 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# Handshake first, then the data bits
proc stream_ports {prefix} {
  set names [list ${prefix}_tvalid ${prefix}_tready ${prefix}_tlast]
  for {set bit 0} {$bit < 256} {incr bit} {
    lappend names "${prefix}_tdata\[$bit\]"
  }
  return $names
}

# ----------------------------------------------------------------------------
# Clock and reset
# ----------------------------------------------------------------------------

# clk and rst_n enter on the west edge at the boundary of the two sides,
# beside the root clock gates.
place_pin -pin_name clk   -layer $pin_layer_side -location [list 0 [expr {$split_y + $pin_clock_gap / 4}]] \
  -force_to_die_boundary
place_pin -pin_name rst_n -layer $pin_layer_side -location [list 0 [expr {$split_y - $pin_clock_gap / 4}]] \
  -force_to_die_boundary

# ----------------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------------

# Each stream runs outward from the side boundary: write streams north on
# the side edges, read streams south.
set north_from [expr {$split_y + $pin_clock_gap}]
set north_to   [expr {$die_y1 - $pin_corner_gap}]
set south_from [expr {$split_y - $pin_clock_gap}]
set south_to   $pin_corner_gap

spread_pins [stream_ports fab_wr] west $north_from $north_to
spread_pins [stream_ports fab_rd] west $south_from $south_to
spread_pins [stream_ports mc_wr]  east $north_from $north_to
spread_pins [stream_ports mc_rd]  east $south_from $south_to

# ----------------------------------------------------------------------------
# Register port and test
# ----------------------------------------------------------------------------

set register_ports {reg_clk reg_rst_n reg_req reg_we reg_ack}
foreach {bus width} {reg_addr 8 reg_wdata 32 reg_rdata 32} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend register_ports "$bus\[$bit\]"
  }
}
spread_pins $register_ports north $pin_corner_gap [expr {$register_span * $die_x1}]

# Each chain's input and output stand side by side
set test_ports {scan_en test_mode}
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  lappend test_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_pins $test_ports south $pin_corner_gap [expr {$die_x1 - $pin_corner_gap}]

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no place on the edges"
  }
}
