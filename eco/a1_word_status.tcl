# ============================================================================
# a1_word_status.tcl  Sticky word count error in STATUS bit 2
# ============================================================================

# Every spare flop has only QN, so the pending, held and WORD_ERR flops are
# read inverted. The held flop goes onto the clock gate of the other held
# bits, because A0 has no complement of the load enable for a mux.

set eco_change word_status

proc status_gate {master point output connections} {
  set net [eco_new_net a1_words_$output]
  eco_gate $master $point [concat [list Y $net] $connections]
  return $net
}

proc midpoint {first second} {
  lassign [eco_center $first] x0 y0
  lassign [eco_center $second] x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# ----------------------------------------------------------------------------
# Nets of A0
# ----------------------------------------------------------------------------

set evt_coded_flop [eco_inst {u_rd.u_control.evt_coded$_DFF_P_}]
set evt_coded_n    [eco_net_of $evt_coded_flop QN]
for {set bit 0} {$bit <= 10} {incr bit} {
  set taken_flop($bit)  [eco_inst "u_rd.u_control.words_taken\[$bit\]\$_DFFE_PP_"]
  set header_flop($bit) [eco_inst "u_rd.u_control.words_header\[$bit\]\$_DFFE_PP_"]
  set taken_n($bit)     [eco_net_of $taken_flop($bit) QN]
  set header_n($bit)    [eco_net_of $header_flop($bit) QN]
}

# Load enable and gated clock of the held status data
set held_frame  [eco_inst {u_control.u_status_source.held_frame[0]$_DFFE_PP_}]
set held_clock  [eco_net_of $held_frame CLK]
set load        [eco_net_of [eco_driver $held_clock] ENA]
set near_source [eco_center $held_frame]

set core_reset_n [eco_net_of [eco_inst {u_core_reset.logic_reset$_DFF_P_}] QN]
set core_reset   [eco_nearest_copy [eco_complement $core_reset_n] $near_source]

# Take edge of the status sink and the READY copy
set request_sync_n [eco_net_of [eco_inst {u_control.u_status_sink.u_request_sync.stage2$_DFF_P_}] QN]
set acknowledge_n  [eco_net_of [eco_inst {u_control.u_status_sink.acknowledge$_DFF_P_}] QN]
set ready_n        [eco_net_of [eco_inst {u_control.u_status_sink.ready$_DFFE_PP_}] QN]

# The frame clear of STATUS bit 0 is write, reg_wdata[0] and the STATUS
# address select in one gate, behind an odd number of inverters at the
# sticky flop. Repair can put repeaters on each of its inputs.
set frame_flop  [eco_inst {u_control.u_reg_file.frame_sticky[0]$_DFF_P_}]
set wdata_0     [eco_port_net {reg_wdata[0]}]
set reg_we      [eco_port_net reg_we]
set clear_gate  {}
foreach iterm [[eco_driver [eco_net_of $frame_flop D]] getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  lassign [eco_source [$iterm getNet]] source inversions
  if {$inversions % 2 == 1 && ![catch {eco_driver $source} candidate]
      && ![catch {eco_true_input $candidate $wdata_0}]} {
    set clear_gate $candidate
  }
}
if {$clear_gate eq {}} {
  error "no frame clear gate at [$frame_flop getName]"
}
set wdata_pin [eco_true_input $clear_gate $wdata_0]
set write {}
set status_select {}
foreach iterm [$clear_gate getITerms] {
  set net [$iterm getNet]
  if {![$iterm isInputSignal] || $iterm eq $wdata_pin} {
    continue
  }
  if {[eco_reaches $net $reg_we 4]} {
    set write $net
  } else {
    set status_select $net
  }
}
if {$write eq {} || $status_select eq {}} {
  error "write and STATUS select not found at [$clear_gate getName]"
}
set status_select_n [eco_inverted_from $status_select]
set wdata_2         [eco_port_net {reg_wdata[2]}]

# The read data bit 2 gate takes the other sources through an inverter from
# one gate, which also holds RD_WORDS bit 2
set words_bit  [eco_net_of [eco_inst {u_control.u_status_sink.words_taken[2]$_DFFE_PP_}] QN]
set rdata_flop [eco_inst {u_control.u_reg_access.reg_rdata[2]$_DFFE_PP_}]
set rdata_gate [eco_driver [eco_net_of $rdata_flop D]]
set others_pin {}
foreach iterm [$rdata_gate getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  set inverter [eco_driver [$iterm getNet]]
  if {![eco_is_inverter $inverter]} {
    continue
  }
  if {[eco_reaches [eco_net_of $inverter A] $words_bit 3]} {
    lappend others_pin $iterm
  }
}
if {[llength $others_pin] != 1} {
  error "[llength $others_pin] candidate inputs of the other read sources at [$rdata_gate getName]"
}
set others_n [eco_inverted_from [$others_pin getNet]]
set near_port [eco_center $rdata_flop]

# ----------------------------------------------------------------------------
# Word count compare
# ----------------------------------------------------------------------------

for {set bit 0} {$bit <= 9} {incr bit} {
  set differs($bit) [status_gate XOR2x2_ASAP7_75t_L [midpoint $taken_flop($bit) $header_flop($bit)] \
    differs_$bit [list A $taken_n($bit) B $header_n($bit)]]
}

# Bit 10 takes an XNOR, because it joins the tree a level later
set equal(10) [status_gate XNOR2x2_ASAP7_75t_L [midpoint $taken_flop(10) $header_flop(10)] \
  equal_10 [list A $taken_n(10) B $header_n(10)]]
set near_counts [midpoint $taken_flop(5) $header_flop(5)]

# Equal pairs, then any difference, then none
foreach {first second} {0 1 2 3 4 5 6 7 8 9} {
  set equal($first) [status_gate NOR2x1_ASAP7_75t_L $near_counts equal_${first}_$second \
    [list A $differs($first) B $differs($second)]]
}
set any_0_3  [status_gate NAND2x1_ASAP7_75t_L $near_counts any_0_3  [list A $equal(0) B $equal(2)]]
set any_4_7  [status_gate NAND2x1_ASAP7_75t_L $near_counts any_4_7  [list A $equal(4) B $equal(6)]]
set any_8_10 [status_gate NAND2x1_ASAP7_75t_L $near_counts any_8_10 [list A $equal(8) B $equal(10)]]
set any_0_7  [status_gate OR2x2_ASAP7_75t_L   $near_counts any_0_7  [list A $any_0_3 B $any_4_7]]
set none     [status_gate NOR2x1_ASAP7_75t_L  $near_counts none     [list A $any_0_7 B $any_8_10]]

# ----------------------------------------------------------------------------
# Pending and held bits (clk)
# ----------------------------------------------------------------------------

set clear_pending [status_gate OR2x2_ASAP7_75t_L $near_source clear_pending [list A $core_reset B $load]]

# The spare flops keep their QN net, which also feeds the next flop of
# their scan chain
set pending_flop [eco_take_spare SDFHx1_ASAP7_75t_L [eco_center $evt_coded_flop] *_flop_clk]
set pending_n    [eco_net_of $pending_flop QN]
eco_holds $pending_flop u_control.u_status_source.words_pending
eco_touch $pending_n

# D = (pending & ~clear) | (evt_coded & any difference). The gate and the
# pending flop stand beside evt_coded, whose other loads are late paths of
# A0, so that the edit adds little wire to them.
set pending_next [status_gate OAI22x1_ASAP7_75t_L [eco_center $evt_coded_flop] pending_next \
  [list A1 $pending_n A2 $clear_pending B1 $evt_coded_n B2 $none]]
eco_connect $pending_flop D $pending_next

set held_flop [eco_take_spare SDFHx1_ASAP7_75t_L $near_source *_flop_clk]
set held_n    [eco_net_of $held_flop QN]
eco_holds $held_flop u_control.u_status_source.held_words_error
eco_touch $held_n
eco_connect $held_flop CLK $held_clock
set pending   [status_gate INVx2_ASAP7_75t_L $near_source pending [list A $pending_n]]
eco_connect $held_flop D $pending

# ----------------------------------------------------------------------------
# WORD_ERR (reg_clk)
# ----------------------------------------------------------------------------

# take_n is low while the request is seen and not yet acknowledged. Where
# the layout holds the synchronized request in one polarity only, the gate
# takes the acknowledge in true polarity instead.
if {[catch {eco_complement $request_sync_n} request_sync]} {
  set acknowledge [eco_complement $acknowledge_n]
  set take_n [status_gate OR2x2_ASAP7_75t_L $near_port take_n [list A $request_sync_n B $acknowledge]]
} else {
  set take_n [status_gate NAND2x1_ASAP7_75t_L $near_port take_n [list A $request_sync B $acknowledge_n]]
}

# clear = STATUS select & reg_wdata[2] & write. Where the layout holds write
# in one polarity only, two AND gates take the place of the NAND and NOR.
if {[catch {eco_complement $write} write_n]} {
  set data_select [status_gate AND2x2_ASAP7_75t_L $near_port data_select [list A $status_select B $wdata_2]]
  set clear       [status_gate AND2x2_ASAP7_75t_L $near_port clear       [list A $data_select B $write]]
} else {
  set data_select [status_gate NAND2x1_ASAP7_75t_L $near_port data_select [list A $status_select B $wdata_2]]
  set clear       [status_gate NOR2x1_ASAP7_75t_L  $near_port clear       [list A $data_select B $write_n]]
}
set keep_n      [status_gate OR2x2_ASAP7_75t_L   $near_port keep_n      [list A $clear B $ready_n]]

# D = (error & ~clear & ready) | (held & take)
set error_flop [eco_take_spare SDFHx1_ASAP7_75t_L $near_port *_flop_reg_clk]
set error_n    [eco_net_of $error_flop QN]
eco_holds $error_flop u_control.u_reg_file.words_error
eco_touch $error_n
set error_next [status_gate OAI22x1_ASAP7_75t_L $near_port error_next \
  [list A1 $error_n A2 $keep_n B1 $held_n B2 $take_n]]
eco_connect $error_flop D $error_next

# ----------------------------------------------------------------------------
# Read data bit 2
# ----------------------------------------------------------------------------

# The other sources of bit 2 become (status select & error) | others
set others [status_gate OAI21x1_ASAP7_75t_L $near_port others \
  [list A1 $status_select_n A2 $error_n B $others_n]]
eco_connect $rdata_gate [[$others_pin getMTerm] getName] $others
