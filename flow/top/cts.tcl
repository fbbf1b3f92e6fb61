source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] port_loads.tcl]
set_thread_count 4
read_db $::env(BUILD)/stitch.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# port buffers
# Every switching port gets a buffer of its own before the tree, so that
# the clamps and the pass-through wires to the slices drive no port directly,
# and the repairs keep them. The command passes over a port whose driver is
# held, so the isolation gates of slices 4 to 7 are let go for this step
# alone, which adds a buffer behind each and changes no gate.
keep_port_buffers
set file [open $::env(BUILD)/isolation_cells.txt]
set isolation [lmap line [split [string trim [read $file]] \n] { lindex [split $line] 0 }]
close $file
unset_dont_touch [get_cells $isolation]
buffer_ports
set_dont_touch [get_cells $isolation]
detailed_placement

# The platform's clock wire value (51 ohm/um) is far above that of M5, on
# which the leaves run, and would give a tree of small, close cells.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  expr {$value / double($::dbu)}
}

# floorplan
set die_middle [microns [expr {[[$block getDieArea] yMax] / 2}]]
set lefts {}
set rights {}
set south_tops {}
set north_bottoms {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend lefts [microns [$box xMin]]
  lappend rights [microns [$box xMax]]
  if {[microns [$box yMax]] < $die_middle} {
    lappend south_tops [microns [$box yMax]]
  } else {
    lappend north_bottoms [microns [$box yMin]]
  }
}
set west_edge [tcl::mathfunc::min {*}$lefts]
set east_edge [tcl::mathfunc::max {*}$rights]
set channel_y [expr {([tcl::mathfunc::max {*}$south_tops] + [tcl::mathfunc::min {*}$north_bottoms]) / 2}]

# clock sinks
# A slice is reached at its pin, or through the clock gate of a switched
# slice; the gate then stands for the slice.
set clock_port [get_full_name [lindex [get_property [get_clocks clk_core] sources] 0]]
set root_net [[$block findBTerm $clock_port] getNet]

proc block_pin_behind {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return $iterm
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        return $load
      }
    }
  }
  return {}
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set slice_sinks {}
set register_sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set block_pin [block_pin_behind $iterm]
  if {$block_pin ne {}} {
    lassign [$block_pin getAvgXY] found x y
    lappend slice_sinks [list [pin_name $iterm] [microns $x] [microns $y]]
  } else {
    lassign [[$iterm getInst] getLocation] x y
    lappend register_sinks [list [pin_name $iterm] [microns $x] [microns $y]]
  }
}
if {[llength $slice_sinks] != 8} {
  error "cts: [llength $slice_sinks] slice clock pins on [$root_net getName], 8 expected"
}

# slice branches
# The clock gate of a switched slice moves beside the slice's pin and is
# sized up, since ICGx1 takes about 100 ps into the slice pin at SS. Its
# enable comes from a register and has most of the cycle. An always-on
# slice takes a BUFx4f of about the same delay (55 ps against 58 ps), so
# that both rows of a column reach their pins together.
set gate_cell ICGx4_ASAP7_75t_R
set match_cell BUFx4f_ASAP7_75t_R
set slice_taps {}
set slice_cells {}
foreach sink $slice_sinks {
  lassign $sink pin x y
  set inst [[$block findITerm $pin] getInst]
  set side [expr {$y > $channel_y ? -1 : 1}]
  set location [list $x [expr {$y + $side * 2.0}]]
  if {[[$inst getMaster] isBlock]} {
    set buffer [insert_buffer -buffer_cell $match_cell -load_pins [list $pin] -location $location \
      -buffer_name clock_match -net_name clock_match]
    set pin [get_full_name $buffer]/A
    lappend slice_cells [get_full_name $buffer]
  } else {
    $inst swapMaster [[ord::get_db] findMaster $gate_cell]
    $inst setLocation {*}[lmap value $location { expr {int($value * $dbu)} }]
    lappend slice_cells [$inst getName]
  }
  lappend slice_taps [list $pin $x $y]
}
set slice_sinks $slice_taps

# columns and regions
# Each column of two slices gets one tap in the channel over its clock pins.
# The end units are tapped at the ends, and the channel's and strips' own
# registers at their nearest column. Clock gates get a tap of their own
# beside each register tap, because the builder does not balance a gated
# branch against the registers beside it, and the gated registers came 50 to
# 160 ps after the others.
set columns [lsort -real -unique [lmap sink $slice_sinks { format %.1f [lindex $sink 1] }]]
proc nearest_column {x} {
  set best 0
  for {set column 1} {$column < [llength $::columns]} {incr column} {
    if {abs($x - [lindex $::columns $column]) < abs($x - [lindex $::columns $best])} {
      set best $column
    }
  }
  return $best
}

set groups {}
foreach sink $slice_sinks {
  lassign $sink pin x y
  dict lappend groups slice[nearest_column $x] $pin
}
set end_x {west {} east {}}
foreach sink $register_sinks {
  lassign $sink pin x y
  set kind [expr {[string match ICG* [[[[$block findITerm $pin] getInst] getMaster] getName]] ? "_gates" : ""}]
  if {$x < $west_edge} {
    dict lappend groups west$kind $pin
    dict lappend end_x west $x
  } elseif {$x > $east_edge} {
    dict lappend groups east$kind $pin
    dict lappend end_x east $x
  } else {
    dict lappend groups local[nearest_column $x]$kind $pin
  }
}
dict for {name pins} $groups {
  puts "cts: tap $name, [llength $pins] sinks"
}

# trunk
# Big buffers at most one stage length apart, each stage on M6 and M7, from
# the west pin to the middle of the columns, then in an H to the four
# column taps, so that every slice pin has the same depth and wire. A
# column tap drives its two slices and, beside it, the taps of the column's
# own registers; the outer columns also drive the taps of the end units.
set trunk_cell BUFx24_ASAP7_75t_R
set stage_length 175.0
set trunk {}

set leaf_drivers {}

proc drive {name pins x y} {
  set inst [insert_buffer -buffer_cell $::trunk_cell -load_pins $pins -location [list $x $y] \
    -buffer_name $name -net_name $name]
  set inst_name [get_full_name $inst]
  lappend ::trunk $inst_name
  return $inst_name/A
}

proc drive_leaf {name pins x y} {
  set pin [drive $name $pins $x $y]
  lappend ::leaf_drivers [file dirname $pin]
  return $pin
}

proc repeat {name pins from_x to_x} {
  set stages [expr {int(ceil(abs($to_x - $from_x) / $::stage_length))}]
  for {set stage [expr {$stages - 1}]} {$stage > 0} {incr stage -1} {
    set x [expr {$from_x + ($to_x - $from_x) * $stage / double($stages)}]
    set pins [list [drive ${name}_$stage $pins $x $::channel_y]]
  }
  return $pins
}

set last [expr {[llength $columns] - 1}]
set column_inputs {}
for {set column 0} {$column <= $last} {incr column} {
  set x [lindex $columns $column]
  set loads [dict get $groups slice$column]
  foreach kind {"" _gates} {
    if {[dict exists $groups local$column$kind]} {
      lappend loads [drive_leaf clock_local$column$kind [dict get $groups local$column$kind] $x $channel_y]
    }
  }
  foreach {end end_column} [list west 0 east $last] {
    if {$column != $end_column || [llength [dict get $end_x $end]] == 0} {
      continue
    }
    set xs [dict get $end_x $end]
    set tap_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set taps {}
    foreach kind {"" _gates} {
      if {[dict exists $groups $end$kind]} {
        lappend taps [drive_leaf clock_$end$kind [dict get $groups $end$kind] $tap_x $channel_y]
      }
    }
    lappend loads {*}[repeat clock_${end}_repeater $taps $x $tap_x]
  }
  lappend column_inputs [drive clock_column$column $loads $x $channel_y]
}

set branch_inputs {}
set branch_xs {}
foreach {first second} {0 1 2 3} {
  set x [expr {([lindex $columns $first] + [lindex $columns $second]) / 2}]
  lappend branch_inputs [drive clock_branch$first$second \
    [list [lindex $column_inputs $first] [lindex $column_inputs $second]] $x $channel_y]
  lappend branch_xs $x
}
set center_x [expr {([lindex $branch_xs 0] + [lindex $branch_xs 1]) / 2}]
set arms {}
foreach pin $branch_inputs x $branch_xs side {west east} {
  lappend arms {*}[repeat clock_arm_$side [list $pin] $center_x $x]
}
set center [drive clock_center $arms $center_x $channel_y]

set port_box [[$block findBTerm $clock_port] getBBox]
set root_x [expr {max([microns [$port_box xMax]] + 2.0, 2.0)}]
set root [drive clock_root [repeat clock_feed [list $center] $root_x $center_x] $root_x $channel_y]
puts "cts: trunk of [llength $trunk] buffers, root at [format %.1f $root_x] um, middle at [format %.1f $center_x] um"

detailed_placement

# The trunk's cells and the slice branches' cells stay where they are. The
# timing repair moves cells that it may not resize, and moved slice 7's clock
# gate 68 um from its pin, which put 20 fF and a 90 ps slew on the slice's
# clock pin and its registers 27 ps after the other slices' (clock arrival
# spread 107.0 ps at SS, top_route_10).
foreach name [concat $trunk $slice_cells] {
  [$block findInst $name] setPlacementStatus FIRM
}

# The trunk keeps its cells and wires through the repairs. Its nets run on
# M6 and M7 at twice the width and spacing. The nets that insert_buffer makes
# are signal nets, whose layer rule the routing stage clears, and global route
# then took the trunk onto M2 to M4 at 130 to 177 ps a stage, so every net of
# the tree is marked a clock net.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
set trunk_nets {}
set leaf_nets {}
foreach name $trunk {
  set net [[[$block findInst $name] findITerm Y] getNet]
  $net setSigType CLOCK
  if {$name in $leaf_drivers} {
    lappend leaf_nets $net
  } else {
    lappend trunk_nets [$net getName]
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}
route_nets_on_layers M6-M7 $trunk_nets
set_dont_touch [concat $trunk $slice_cells]
set_dont_touch $trunk_nets

# leaf trees
# The builder gets the leaf nets, and every net behind a clock gate on them,
# since it builds nothing on a gated net that is not listed.
set pending $leaf_nets
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      set gated [$output getNet]
      if {![$output isOutputSignal] || $gated eq "NULL" || $gated in $leaf_nets} {
        continue
      }
      foreach load [$gated getITerms] {
        if {[[$load getMTerm] getSigType] eq "CLOCK"} {
          lappend leaf_nets $gated
          lappend pending $gated
          break
        }
      }
    }
  }
}
puts "cts: [llength $leaf_nets] leaf nets"

clock_tree_synthesis -clk_nets [lmap net $leaf_nets { $net getName }] \
  -buf_list {BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R} \
  -root_buf BUFx16f_ASAP7_75t_R -max_skew 40 -max_slew 60
report_cts -out_file $::env(BUILD)/cts_tree.rpt

# leaf tree balance
# Every leaf tree is shallower than the slice's own insertion, so each leaf
# tap gets delay cells ahead of it until its registers' mean arrival is within
# half a cell of that of the slices' registers. Arrivals are taken at SS
# without derates.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_timing_derate

# Mean arrival of the slice's registers after its clock pin at SS, measured
# flat over both levels (make top-clock-arrivals on top_route_13: 249.3 ps
# behind every slice's pin; its timing view gives 215 to 263 ps). The flat
# check counts the input ports' budgets from the mean arrival over both
# levels' registers, nine in ten of them in the slices, so a top clocked
# later than the slices reads hold behind its inputs worse there than in
# its own timing: balanced to 262 ps, the top came 19.2 ps after the slices
# at FF, and the flat check missed hold by 1.2 ps where sign-off passed.
set slice_insertion 249.0
set delay_cell BUFx4f_ASAP7_75t_R
set delay_limit 8

set core_pins {}
foreach pin [all_registers -clock_pins -rise_clock clk_core] {
  dict set core_pins [sta::sta_to_db_pin $pin] $pin
}

proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[tree_sinks [$output getNet]]
        }
      }
    } elseif {[dict exists $::core_pins $iterm]} {
      lappend sinks [dict get $::core_pins $iterm]
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

set slice_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend slice_pins [sta::db_to_sta_pin $iterm]
      }
    }
  }
}
set target [expr {[mean_arrival $slice_pins] + $slice_insertion}]
puts "cts: slice pins at [format %.1f [mean_arrival $slice_pins]] ps, target for the top's registers [format %.1f $target] ps"

set delay_cells {}
foreach leaf $leaf_drivers {
  set inst [$block findInst $leaf]
  set sinks [tree_sinks [[$inst findITerm Y] getNet]]
  if {[llength $sinks] == 0} {
    continue
  }
  set before [mean_arrival $sinks]
  set arrival $before
  set step 20.0
  set count 0
  while {$arrival < $target - $step / 2 && $count < $delay_limit} {
    set input [$inst findITerm A]
    unset_dont_touch [list $leaf [[$input getNet] getName]]
    lassign [$inst getLocation] x y
    set cell [insert_buffer -buffer_cell $delay_cell -load_pins [list $leaf/A] \
      -location [list [microns $x] [microns $y]] -buffer_name ${leaf}_delay -net_name ${leaf}_delay]
    lappend delay_cells [get_full_name $cell]
    estimate_parasitics -placement
    set previous $arrival
    set arrival [mean_arrival $sinks]
    set step [expr {max($arrival - $previous, 5.0)}]
    incr count
  }
  puts "cts: leaf $leaf, [llength $sinks] registers, mean [format %.1f $before] ps, [format %.1f $arrival] ps after $count delay cells"
}
set_dont_touch [concat $trunk $delay_cells]
set_dont_touch $trunk_nets
foreach cell $delay_cells {
  foreach pin {A Y} {
    set net [[[$block findInst $cell] findITerm $pin] getNet]
    $net setSigType CLOCK
    set_dont_touch [$net getName]
  }
}
detailed_placement

# port budgets against the tree
estimate_parasitics -placement
read_sdc $::env(SDC)
report_clock_latency

repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup

# hold at both corners
repair_timing -hold -hold_margin 8
buffer_port_loads
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew
report_clock_latency
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $::env(BUILD)/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $::env(BUILD)/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(BUILD)/cts_electrical.rpt

# Each slice branch's cell must stand beside its slice's clock pin.
foreach sink $slice_sinks name $slice_cells {
  lassign $sink pin x y
  lassign [[$block findInst $name] getLocation] cell_x cell_y
  set distance [expr {abs([microns $cell_x] - $x) + abs([microns $cell_y] - $y)}]
  puts "cts: slice branch $name [format %.1f $distance] um from its slice's clock pin"
  if {$distance > 10.0} {
    error "cts: $name stands [format %.1f $distance] um from its slice's clock pin, 10 um at most"
  }
}

write_db $::env(BUILD)/cts.odb
write_def $::env(BUILD)/cts.def

# netlist and estimated wires for flat clock and timing reports
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(BUILD)/cts.v
estimate_parasitics -placement -spef_file $::env(BUILD)/cts.spef
