source [file join [file dirname [info script]] libraries.tcl]
set_thread_count 4
read_db $::env(BUILD)/pdn.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# first placement, with the end units in their fences; timing drives it so
# that the stages between the ends and the slices spread along their ways
global_placement -density 0.6 -timing_driven

# shared inverters and buffers
# Synthesis may share one inverter of a register's output between a load
# beside the register and a decoder across the die; the placement then pulls
# the inverter to the far loads, and the near load's path runs there and back
# (u_axi.address[5] through one inverter at x = 1,124 um into
# u_bridge.cfg_addr[3] at x = 14 um, -368 ps after routing). Such a cell gets
# a copy beside its input's driver for the loads that stand near the driver.
set split_far 200.0
set split_near 100.0
proc split_distance {a b} {
  expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
proc split_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[regexp {^BUF} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend loads {*}[split_loads [$output getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}
# a buffer left without loads goes, and so on up the chain
proc split_drop_unloaded {net} {
  if {[llength [$net getITerms]] != 1} {
    return
  }
  set driver [lindex [$net getITerms] 0]
  set inst [$driver getInst]
  if {![$driver isOutputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
    return
  }
  set input_net [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  split_drop_unloaded $input_net
}
set split_count 0
foreach name [lmap inst [$block getInsts] { $inst getName }] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![regexp {^(CK)?(INV|BUF)} [[$inst getMaster] getName]] || [$inst isFixed]} {
    continue
  }
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set input_net [$input getNet]
  set output_net [$output getNet]
  if {[$input_net getSigType] ne "SIGNAL" || [$output_net getSigType] ne "SIGNAL"} {
    continue
  }
  # the timed placement may have buffered the input already: the copy takes
  # the signal ahead of those buffers
  set driver {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver {}
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {} || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set input_net [[[$driver getInst] findITerm A] getNet]
  }
  if {$driver eq {} || [$input_net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver_xy [lrange [$driver getAvgXY] 1 2]
  set cell_xy [lrange [$output getAvgXY] 1 2]
  if {[split_distance $driver_xy $cell_xy] < $split_far} {
    continue
  }
  # the loads, through the buffers that the timed placement put behind the cell
  set near {}
  foreach iterm [split_loads $output_net] {
    set load_xy [lrange [$iterm getAvgXY] 1 2]
    set to_driver [split_distance $load_xy $driver_xy]
    if {$to_driver < $split_near && $to_driver < [split_distance $load_xy $cell_xy]} {
      lappend near $iterm
    }
  }
  if {[llength $near] == 0} {
    continue
  }
  set name [$inst getName]_near
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  set copy_net [odb::dbNet_create $block ${name}_net]
  [$copy findITerm A] connect $input_net
  [$copy findITerm Y] connect $copy_net
  foreach iterm $near {
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $copy_net
    split_drop_unloaded $old_net
  }
  $copy setLocation {*}$driver_xy
  $copy setPlacementStatus PLACED
  puts "place: [$inst getName] copied beside its driver [[$driver getInst] getName] for [llength $near] of its loads"
  incr split_count
}
puts "place: $split_count shared inverters and buffers copied"
global_connect

# stage flops as placed in their channel fences
set stage_flops {}
foreach group [$block getGroups] {
  if {[string match stage_* [$group getName]]} {
    foreach inst [$group getInsts] {
      if {[[$inst getMaster] isSequential]} {
        dict lappend stage_flops [$group getName] [$inst getName]
      }
    }
  }
}
proc report_stages {stage_flops} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {name insts} $stage_flops {
    set xs {}
    set ys {}
    foreach inst $insts {
      lassign [[[ord::get_db_block] findInst $inst] getLocation] x y
      lappend xs [expr {$x / double($dbu)}]
      lappend ys [expr {$y / double($dbu)}]
    }
    puts [format "place: %s, %d flops, x %.1f to %.1f, y %.1f to %.1f um" $name [llength $insts] \
      [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
  }
}
report_stages $stage_flops

# The fences go before repair, since a buffer that joins its driver's fence
# is held there even when its loads are at the other end of the die. No
# global placement follows, which would draw the end units back toward the
# middle of the channel.
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# The placer's buffers were chosen with the lower layers' wire values; repair
# buffers the long nets again below, on their own layers.
remove_buffers

# The copies of the sequencer's controls and the egress gates' enables stand
# beside what they drive, and
# the ingress gates and registers and the ends of the scan chains beside
# their ports, which have the ports' budgets. Their way from the die's ends
# or the slices has a cycle.
proc middle {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc centroid {points} {
  if {[llength $points] == 0} {
    return {}
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set points {}
  set followers {}
  if {[regexp {^u_ingress(\d)\.} $name -> index]} {
    foreach port [concat ing${index}_valid [lmap bit {2 3 4 5 6 7} { string cat ing${index}_flow\[$bit\] }]] {
      lappend points [middle [[$block findBTerm $port] getBBox]]
    }
  } elseif {[regexp {^u_scan_end\.} $name]} {
    # A chain end reaches its port straight or through an inverter, and the
    # timed placement may have put buffers on the way; they move with it.
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach bterm [$net getBTerms] {
        lappend points [middle [$bterm getBBox]]
      }
      foreach load [$net getITerms] {
        set follower [$load getInst]
        set output [$follower findITerm Y]
        if {[$load isInputSignal] && [regexp {^(CK)?(INV|BUF)} [[$follower getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend followers $follower
          lappend nets [$output getNet]
        }
      }
    }
  } elseif {[[$inst getMaster] isSequential] && [regexp {^(u_reset_copy|u_isolation\d\.u_(inner|outer)_copy|g_egress_gate\\?\[\d\\?\]\.u_open)} $name]} {
    # The flops have QN alone, so most copies reach their loads through an
    # inverter. The loads are taken behind it, and it moves with the copy.
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set loads {}
      foreach load [[$iterm getNet] getITerms] {
        set follower [$load getInst]
        set output [$follower findITerm Y]
        if {[$load isInputSignal] && [string match INV* [[$follower getMaster] getName]] && [$output getNet] ne "NULL"} {
          lappend followers $follower
          lappend loads {*}[[$output getNet] getITerms]
        } else {
          lappend loads $load
        }
      }
      foreach load $loads {
        lassign [$load getAvgXY] found x y
        if {[$load isInputSignal] && $found} {
          lappend points [list $x $y]
        }
      }
    }
  } else {
    continue
  }
  set location [centroid $points]
  if {$location ne {}} {
    foreach cell [concat $inst $followers] {
      $cell setLocation {*}[lmap value $location { expr {int($value)} }]
    }
    incr moved
  }
}
puts "place: $moved copies and port registers moved beside their pins"
detailed_placement

# Long nets run on M6 and M7, whose resistance is a third of the lower
# layers', so that the single-cycle ways between the ends and the far slices
# fit in a cycle. Estimates and the buffers of repair follow the rule.
set long_span 250.0
set long_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set xs {}
  set ys {}
  set clocked 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clocked 1
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {$clocked || [llength $xs] < 2} {
    continue
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span > $long_span * [$block getDbUnitsPerMicron]} {
    lappend long_nets [$net getName]
  }
}
puts "place: [llength $long_nets] nets over $long_span um on M6 and M7"
route_nets_on_layers M6-M7 $long_nets

# the test controls are held by case analysis in sign-off's modes, and left
# free here, so their nets are buffered like any other
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
global_connect

# cell area counts for little beside the slices, and the ends within reach
# are closed even where others miss
set_repair_price 20
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $::env(BUILD)/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $::env(BUILD)/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(BUILD)/place_electrical.rpt

# ways into and out of the stages
report_stages $stage_flops
set stage_pins {}
dict for {name insts} $stage_flops {
  foreach inst $insts {
    lappend stage_pins [sta::find_pin $inst/D]
  }
}
if {[llength $stage_pins] > 0} {
  report_checks -path_delay max -through $stage_pins -group_path_count 40 -endpoint_path_count 1 \
    -fields {slew cap fanout} > $::env(BUILD)/place_stages.rpt
  report_checks -path_delay max -from [get_cells -of_objects $stage_pins] -group_path_count 40 -endpoint_path_count 1 \
    -fields {slew cap fanout} >> $::env(BUILD)/place_stages.rpt
}

write_db $::env(BUILD)/place.odb
write_def $::env(BUILD)/place.def
