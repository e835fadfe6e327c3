# ============================================================================
# a1_threshold.tcl  Raw-or-coded limit of 14,336 bits
# ============================================================================

# The gate at the D pin of build_coded takes the QN outputs of size[15] and
# size[14]. A1 codes up to 0x3800, so the ~size[14] input moves to
# ~size[14] & ~(size[13] & size[12] & size[11] & |size[10:0]).

set eco_change threshold

set coded_flop  [eco_inst {u_wr.u_builder.build_coded$_DFFE_PP_}]

# Hold repair can put buffers between the gate and the D pin
lassign [eco_source [eco_net_of $coded_flop D]] decide_net inversions
if {$inversions % 2} {
  error "the D pin of [$coded_flop getName] is driven through an odd number of inverters"
}
set decide_gate [eco_driver $decide_net]
for {set bit 0} {$bit <= 14} {incr bit} {
  set low($bit) [eco_net_of [eco_inst "u_wr.u_builder.size\[$bit\]\$_DFFE_PP_"] QN]
}
set fits_pin [eco_pin_on $decide_gate $low(14)]
set near     [eco_center $decide_gate]

proc threshold_gate {master output inputs} {
  set net [eco_new_net a1_limit_$output]
  set connections [list Y $net]
  foreach pin {A B} input $inputs {
    lappend connections $pin $input
  }
  eco_gate $master $::near $connections
  return $net
}

# Any of size[10:0]
set any_1_0   [threshold_gate NAND2x1_ASAP7_75t_L any_1_0   [list $low(0) $low(1)]]
set any_3_2   [threshold_gate NAND2x1_ASAP7_75t_L any_3_2   [list $low(2) $low(3)]]
set any_5_4   [threshold_gate NAND2x1_ASAP7_75t_L any_5_4   [list $low(4) $low(5)]]
set any_7_6   [threshold_gate NAND2x1_ASAP7_75t_L any_7_6   [list $low(6) $low(7)]]
set any_9_8   [threshold_gate NAND2x1_ASAP7_75t_L any_9_8   [list $low(8) $low(9)]]
set none_3_0  [threshold_gate NOR2x1_ASAP7_75t_L  none_3_0  [list $any_1_0 $any_3_2]]
set none_7_4  [threshold_gate NOR2x1_ASAP7_75t_L  none_7_4  [list $any_5_4 $any_7_6]]
set any_7_0   [threshold_gate NAND2x1_ASAP7_75t_L any_7_0   [list $none_3_0 $none_7_4]]
set none_9_0  [threshold_gate NOR2x1_ASAP7_75t_L  none_9_0  [list $any_7_0 $any_9_8]]
set any_10_0  [threshold_gate NAND2x1_ASAP7_75t_L any_10_0  [list $none_9_0 $low(10)]]

# Over 0x3800 below size[14]
set all_13_12 [threshold_gate NOR2x1_ASAP7_75t_L  all_13_12 [list $low(13) $low(12)]]
set not_over_12 [threshold_gate NAND2x1_ASAP7_75t_L not_over_12 [list $all_13_12 $any_10_0]]
set not_over  [threshold_gate OR2x2_ASAP7_75t_L   not_over  [list $not_over_12 $low(11)]]

# Decision input
set fits_low  [threshold_gate AND2x2_ASAP7_75t_L  fits_low  [list $not_over $low(14)]]
eco_connect $decide_gate [[$fits_pin getMTerm] getName] $fits_low
