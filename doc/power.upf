upf_version 2.1
set_design_top voq_top
set_scope .

# supplies
# VDD_SW is switched off the die by the board regulator, at the same voltage
# as VDD when on
create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS
create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS
create_supply_set always_on_supply -function {power VDD} -function {ground VSS}
create_supply_set switched_supply -function {power VDD_SW} -function {ground VSS}

# domains
create_power_domain always_on -include_scope -supply {primary always_on_supply}
create_power_domain switched -elements {u_slice4 u_slice5 u_slice6 u_slice7} -supply {primary switched_supply}

# slice supply pins
connect_supply_net VDD -ports {u_slice0/VDD u_slice1/VDD u_slice2/VDD u_slice3/VDD}
connect_supply_net VDD_SW -ports {u_slice4/VDD u_slice5/VDD u_slice6/VDD u_slice7/VDD}
connect_supply_net VSS -ports {u_slice0/VSS u_slice1/VSS u_slice2/VSS u_slice3/VSS u_slice4/VSS u_slice5/VSS u_slice6/VSS u_slice7/VSS}

# power states, with the kit's SS, TT and FF voltages
add_port_state VDD -state {on 0.63 0.7 0.77}
add_port_state VDD_SW -state {on 0.63 0.7 0.77} -state {off off}
add_port_state VSS -state {ground 0}
create_pst voq_states -supplies {VDD VDD_SW VSS}
add_pst_state all_on -pst voq_states -state {on on ground}
add_pst_state switched_off -pst voq_states -state {on off ground}

# isolation
# The clamps are kit AND gates instantiated in the RTL (voq_clamp), so every
# strategy names its clamps and no cell is inserted. Each group of clamps
# takes its enable from a copy of the sequencer's control beside it: the
# four outer copies in the north strip, one for each quarter of the edge,
# the inner copy in the channel, the slice reset for sts_ready, which must
# open before the others so that the sequencer sees initialization end, and
# the ingress gate for ing_ready.
proc clamp_list {slice clamp port width {first 0} {count 0}} {
  if {$count == 0} {
    set count $width
  }
  set pairs {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    set instance $clamp/g_bit\[$bit\]/u_and
    if {$width == 1} {
      lappend pairs [list $instance u_slice$slice/$port]
    } else {
      lappend pairs [list $instance u_slice$slice/$port\[$bit\]]
    }
  }
  return $pairs
}

proc port_bits {slice port first count} {
  set bits {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend bits u_slice$slice/$port\[$bit\]
  }
  return $bits
}

foreach slice {4 5 6 7} {
  set unit u_isolation$slice

  # the outer clamps in four quarters of egr_data, each with its own copy;
  # egr_valid and egr_flow go with quarter 1
  for {set quarter 0} {$quarter < 4} {incr quarter} {
    set elements [port_bits $slice egr_data [expr {128 * $quarter}] 128]
    set clamps [clamp_list $slice $unit/u_clamp_egr_data egr_data 512 [expr {128 * $quarter}] 128]
    if {$quarter == 1} {
      set elements [concat [list u_slice$slice/egr_valid u_slice$slice/egr_flow] $elements]
      set clamps [concat \
        [clamp_list $slice $unit/u_clamp_egr_valid egr_valid 1] \
        [clamp_list $slice $unit/u_clamp_egr_flow egr_flow 8] \
        $clamps]
    }
    set_isolation outer_${slice}_$quarter -domain switched -applies_to outputs \
      -elements $elements \
      -isolation_supply always_on_supply -clamp_value 0 -location parent \
      -isolation_signal $unit/u_outer_copy/q\[$quarter\] -isolation_sense low \
      -instance $clamps
  }

  set_isolation ingress_$slice -domain switched -applies_to outputs \
    -elements [list u_slice$slice/ing_ready] \
    -isolation_supply always_on_supply -clamp_value 0 -location parent \
    -isolation_signal u_ingress$slice/gate -isolation_sense low \
    -instance [clamp_list $slice u_ingress$slice/u_gate_ready ing_ready 1]

  set_isolation inner_$slice -domain switched -applies_to outputs \
    -elements [list u_slice$slice/req_valid u_slice$slice/req_dest u_slice$slice/req_any u_slice$slice/req_deep \
      u_slice$slice/cfg_done u_slice$slice/cfg_rdata u_slice$slice/sts_empty u_slice$slice/sts_error \
      u_slice$slice/scan_out] \
    -isolation_supply always_on_supply -clamp_value 0 -location parent \
    -isolation_signal $unit/u_inner_copy/q\[2\] -isolation_sense low \
    -instance [concat \
      [clamp_list $slice $unit/u_clamp_req_valid req_valid 2] \
      [clamp_list $slice $unit/u_clamp_req_dest req_dest 12] \
      [clamp_list $slice $unit/u_clamp_req_any req_any 2] \
      [clamp_list $slice $unit/u_clamp_req_deep req_deep 2] \
      [clamp_list $slice $unit/u_clamp_cfg_done cfg_done 1] \
      [clamp_list $slice $unit/u_clamp_cfg_rdata cfg_rdata 32] \
      [clamp_list $slice $unit/u_clamp_sts_empty sts_empty 1] \
      [clamp_list $slice $unit/u_clamp_sts_error sts_error 1] \
      [clamp_list $slice $unit/u_clamp_scan_out scan_out 8]]

  set_isolation ready_$slice -domain switched -applies_to outputs \
    -elements [list u_slice$slice/sts_ready] \
    -isolation_supply always_on_supply -clamp_value 0 -location parent \
    -isolation_signal $unit/u_inner_copy/q\[1\] -isolation_sense low \
    -instance [clamp_list $slice $unit/u_clamp_sts_ready sts_ready 1]
}

# Timing repair may resize a clamp, so every drive strength of the AND gate
# in the two threshold voltages that the top uses is allowed.
use_interface_cell clamps -domain switched \
  -strategy {outer_4_0 outer_4_1 outer_4_2 outer_4_3 ingress_4 inner_4 ready_4
             outer_5_0 outer_5_1 outer_5_2 outer_5_3 ingress_5 inner_5 ready_5
             outer_6_0 outer_6_1 outer_6_2 outer_6_3 ingress_6 inner_6 ready_6
             outer_7_0 outer_7_1 outer_7_2 outer_7_3 ingress_7 inner_7 ready_7} \
  -lib_cells {AND2x2_ASAP7_75t_R AND2x4_ASAP7_75t_R AND2x6_ASAP7_75t_R
              AND2x2_ASAP7_75t_L AND2x4_ASAP7_75t_L AND2x6_ASAP7_75t_L}
