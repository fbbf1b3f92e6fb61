source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] port_loads.tcl]
set_thread_count 4
read_db $::env(BUILD)/cts.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
# repairs keep the port buffers
keep_port_buffers
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc report_stage {name} {
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $::env(BUILD)/${name}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $::env(BUILD)/${name}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(BUILD)/${name}_electrical.rpt
}

# channel capacity
# Every way along the die runs in the channel or the two strips, on M2, M4
# and M6, since the slices block M1 to M6. The channel's M2 is cut to a
# quarter, so that the long nets, buffered for M6, overflow to M4 and to the
# strips rather than to M2, whose resistance is four times that of M6. Its
# cells still reach their neighbours within a gcell.
set channel [list [[$block getDieArea] xMin] [[[$block findInst u_slice0] getBBox] yMax] \
  [[$block getDieArea] xMax] [[[$block findInst u_slice4] getBBox] yMin]]
set_global_routing_region_adjustment [lmap value $channel { expr {$value / double($dbu)} }] \
  -layer M2 -adjustment 0.75

# The layer rule that placement gives the long nets (M6 and M7) is dropped
# here. Global route moves the ones that a full M6 can't take onto M4 in the
# channel, and detailed routing, which keeps to the rule, puts them back on
# M6, where they short with each other.
set signal_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    lappend signal_nets [$net getName]
  }
}
clear_net_layers $signal_nets

# global route
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file $::env(BUILD)/global_congestion.rpt

estimate_parasitics -global_routing
report_stage global_before

# repair on the routed estimate
# Setup is repaired to 10 ps on the estimate. Repair on extracted wires
# leaves the worst ends at about 0, and the full extraction at finishing reads
# the ends that it priced roughly a few ps either way.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 8
buffer_port_loads
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_design_area
report_stage global

write_db $::env(BUILD)/global.odb

# detailed route
detailed_route -output_drc $::env(BUILD)/route_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# antennas
# The kit's LEF states no antenna rules, so the check finds nothing to
# repair. It stays to show that.
check_antennas -report_file $::env(BUILD)/route_antennas.rpt

# hold on extracted wires
repair_routed $platform 5 0
report_stage route

# switched-off mode
# Case analysis of that mode holds the ingress gates and clamps of slices 4
# to 7 closed. The timer then counts the inputs of the credit sums' and the
# arbiter's OR trees that carry one signal as switching together, which cost
# up to 38 ps on the credit paths in top_eco_1. The layout mode leaves those
# enables free and never sees it, so setup is repaired again in that mode.
read_sdc [file join [file dirname $::env(SDC)] voq_top_func_sw_off.sdc]
repair_routed $platform 5 0
report_stage route_sw_off

source [file join [file dirname [info script]] check_isolation.tcl]

write_db $::env(BUILD)/route.odb
write_def $::env(BUILD)/route.def
