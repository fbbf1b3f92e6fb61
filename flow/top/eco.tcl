source [file join [file dirname [info script]] libraries.tcl]
set_thread_count 4
read_db $::env(BUILD)/route.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_time [clock seconds]

# extracted wires, read once a corner
proc read_extracted {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::env(BUILD)/$name.spef
  foreach view_corner $::corners {
    read_spef -corner $view_corner $::env(BUILD)/$name.spef
  }
}

read_extracted eco_before

proc worst_slack {corner delay} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
    set slack [expr {[$path slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc report_mode {name} {
  foreach view_corner $::corners {
    report_checks -path_delay max -corner $view_corner -group_path_count 10 -format full_clock_expanded \
      > $::env(BUILD)/eco_${name}_setup_$view_corner.rpt
    report_checks -path_delay min -corner $view_corner -group_path_count 10 -format full_clock_expanded \
      > $::env(BUILD)/eco_${name}_hold_$view_corner.rpt
    puts [format "eco: %s %s setup %.1f ps, hold %.1f ps" $name $view_corner \
      [worst_slack $view_corner max] [worst_slack $view_corner min]]
  }
}

# nets whose pins an edit changes, rewired after placement
set touched_nets {}
proc note_touched {instance} {
  foreach iterm [$instance getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend ::touched_nets [[$iterm getNet] getName]
    }
  }
}

# A path from a register runs back through its clock tree, whose cells
# stay: a faster tree cell moves every register behind it. Where the
# low-threshold round below took tree cells too, it turned 44 of them on
# the route of the top's outline at RTL freeze, and on top_route_12 the port
# registers of slice 0's ingress came 62 ps before the mean of the port
# registers at sign-off, over the 5% of the period that sign-off allows.
proc on_clock_net {db_inst} {
  foreach iterm [$db_inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return [regexp {^(clkbuf|clock_)} [$db_inst getName]]
}

# Delay cells with their delay at FF and their cost at SS, in ps. The costs
# are those seen on the credit legs, input slew and wire included, about 1.4
# times the Liberty figure.
set pad_cells {
  HB4xp67_ASAP7_75t_L 31 85
  HB3xp67_ASAP7_75t_L 24 66
  HB2xp67_ASAP7_75t_L 18 50
  HB1xp67_ASAP7_75t_L 12 35
}
# A pad stays while the setup at SS that it leaves keeps this reserve. The
# flat check of both levels reads the credit legs' setup 16 ps worse than
# this session, and with 14 ps it missed by 2.0 ps on top_route_11.
set setup_reserve 18
# A path that would still miss hold at sign-off (under 13 ps here) may take
# the smallest pad with a 9 ps reserve, which covers the 8 ps that the
# sign-off reads worse on the credit paths' setup, on the pin nearest its
# endpoint, so one pad serves every short way through the lane compare.
set signoff_hold_gap 13
set rescue_reserve 9
set rescue_pads {}
# the largest delay cell that the hold deficit needs and the setup room pays for
proc pad_cell_for {need room} {
  set fit ""
  foreach {cell delay cost} $::pad_cells {
    if {$cost <= $room} {
      set fit $cell
      if {$delay <= $need} {
        break
      }
    }
  }
  return $fit
}

# Pads the hold of paths from input ports, one delay cell a round on each
# failing path, from the first leg behind the port's buffer on (a gate input
# that the buffer drives), so that a pin shared with a long path is never
# padded. With the functional constraints loaded, a pin is taken while its
# own setup slack pays for the cell at SS. In shift only first legs are
# taken, judged on the functional slack that note_leg_setup kept, which must
# pay for the whole pad at SS, about twice its delay at FF. A pad's input
# inherits its leg's figure, so the chain grows towards the port.
proc pad_input_legs {name corner margin judge ends} {
  global pad_cells setup_reserve leg_setup touched_nets new_pads
  global signoff_hold_gap rescue_reserve rescue_pads
  set inputs [all_inputs -no_clocks]
  for {set round 1} {$round <= 40} {incr round} {
    if {$judge eq "live"} {
      note_leg_setup
    }
    set paths [find_timing_paths -from $inputs -to $ends -path_delay min -corner $corner \
      -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin]
    set chosen {}
    set refused {}
    set rescued {}
    foreach path $paths {
      set need [expr {$margin - [$path slack] * 1e12}]
      set on_leg 0
      set pick ""
      set leg_pins {}
      foreach pin [lreverse [[$path path] pins]] {
        set pin_name [get_full_name $pin]
        if {!$on_leg} {
          if {![dict exists $leg_setup $pin_name]} {
            continue
          }
          set on_leg 1
        } elseif {$judge ne "live" || [get_property $pin direction] ne "input"} {
          continue
        }
        lappend leg_pins $pin
        if {$judge eq "live"} {
          set room [expr {[get_property $pin slack_max] - $setup_reserve}]
        } else {
          set room [expr {[dict get $leg_setup $pin_name] > 2.0 * $need + $setup_reserve ? 1e9 : 0}]
        }
        set cell [pad_cell_for $need $room]
        if {$cell ne ""} {
          set pick $pin_name
          break
        }
        if {$judge ne "live"} {
          break
        }
      }

      # hold rescue
      if {$pick eq "" && $judge eq "live" && [$path slack] * 1e12 < $signoff_hold_gap} {
        foreach pin $leg_pins {
          set fit [pad_cell_for $need [expr {[get_property $pin slack_max] - $rescue_reserve}]]
          if {$fit ne ""} {
            set pick [get_full_name $pin]
            set cell $fit
          }
        }
        if {$pick ne ""} {
          dict set rescued $pick 1
        }
      }


      if {$pick ne ""} {
        if {![dict exists $chosen $pick] || [dict get $chosen $pick] ne $cell
            && [lsearch $pad_cells $cell] > [lsearch $pad_cells [dict get $chosen $pick]]} {
          dict set chosen $pick $cell
        }
      } else {
        lappend refused [format "%s %.1f" [get_full_name [$path pin]] [expr {[$path slack] * 1e12}]]
      }
    }
    puts "eco: $name round $round, [llength $paths] ends under $margin ps, [dict size $chosen] pins padded ([dict size $rescued] on the smaller reserve), [llength $refused] refused"
    if {[dict size $chosen] == 0} {
      foreach end $refused {
        puts "eco: $name left $end ps"
      }
      break
    }
    dict for {pin_name cell} $chosen {
      set pin [get_pins $pin_name]
      lappend touched_nets [get_full_name [get_nets -of_objects $pin]]
      set pad [insert_buffer -buffer_cell [get_lib_cells */$cell] -load_pins $pin \
        -buffer_name eco_pad -net_name eco_pad_net]
      if {[dict exists $leg_setup $pin_name]} {
        dict set leg_setup [$pad getName]/A [dict get $leg_setup $pin_name]
      }
      if {[dict exists $rescued $pin_name]} {
        lappend rescue_pads [$pad getName]
        puts "eco: $name pad [$pad getName] ($cell) on $pin_name on the smaller reserve"
      }
      lappend new_pads [$pad getName]
    }
  }
}

# functional setup of every first leg behind an input port's buffer
proc note_leg_setup {} {
  global block leg_setup
  set leg_setup {}
  foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL"} {
      continue
    }
    foreach buffer_input [[$port getNet] getITerms] {
      foreach output [[$buffer_input getInst] getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal]} {
            set pin_name [[$load getInst] getName]/[[$load getMTerm] getName]
            dict set leg_setup $pin_name [get_property [get_pins $pin_name] slack_max]
          }
        }
      }
    }
  }
}

# placement and wiring of the new cells
# Only the pads of this pass may move. Every other cell is locked while the
# placer runs and then gets its own status back.
proc place_and_route_pads {} {
  global block touched_nets new_pads
  set status {}
  foreach instance [$block getInsts] {
    if {[lsearch -exact -sorted $new_pads [$instance getName]] < 0} {
      dict set status [$instance getName] [$instance getPlacementStatus]
      $instance setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name placement} $status {
    [$block findInst $name] setPlacementStatus $placement
  }
  check_placement -verbose
  global_connect

  foreach name $new_pads {
    note_touched [$block findInst $name]
  }
  foreach name [lsort -unique $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set touched_nets {}
  global_route -end_incremental

  detailed_route -output_drc $::env(BUILD)/eco_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  if {[file size $::env(BUILD)/eco_drc.rpt] > 0} {
    error "eco: the router leaves markers, see eco_drc.rpt"
  }
}

# routing as the route stage left it
set_routing_layers -signal M2-M7 -clock M4-M7
set channel [list [[$block getDieArea] xMin] [[[$block findInst u_slice0] getBBox] yMax] \
  [[$block getDieArea] xMax] [[[$block findInst u_slice4] getBBox] yMin]]
set_global_routing_region_adjustment [lmap value $channel { expr {$value / double($dbu)} }] \
  -layer M2 -adjustment 0.75
global_route -start_incremental

# functional mode
read_sdc $::env(FUNC_SDC)
report_mode func_before

# scheduler link hold buffers
# Hold repair buffered the merge gates' outputs and the sum's bits for the
# short ways from the sch_rx ports, so the lane compare and the carry chain
# pay them at SS. The hold buffers behind those ports that no register
# reaches, or that stand on a failing setup path, are removed here, and the
# short ways are padded on their own legs below.
set link_ends [get_pins -of_objects [get_cells u_sch_rx.*] -filter "direction == input"]
set removed {}
foreach cell [get_fanin -to $link_ends -flat -only_cells] {
  set instance [$block findInst [get_full_name $cell]]
  if {$instance eq "NULL" || ![string match hold* [$instance getName]]
      || ![string match BUF* [[$instance getMaster] getName]]} {
    continue
  }
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set from_registers 0
  foreach start [get_fanin -to $input -flat -startpoints_only] {
    if {[string first / [get_full_name $start]] >= 0} {
      set from_registers 1
    }
  }
  set output [get_pins -of_objects $cell -filter "direction == output"]
  if {$from_registers && [get_property $output slack_max] >= 0} {
    continue
  }
  note_touched $instance
  lappend removed [$instance getName]
}
puts "eco: [llength $removed] hold buffers removed behind the sch_rx ports"
# an empty list would strip every buffer of the design, the clock tree too
if {[llength $removed] > 0} {
  remove_buffers [get_cells $removed]
}

# ingress hold buffers
# Hold repair left four to six buffers on each ingress leg into the slices
# and the ingress port registers, and those legs meet hold at FF by 40 ps or
# more while setup at SS is within a few ps. One buffer a round comes off
# each such leg, the one nearest its end, while the leg keeps 35 ps of hold
# at FF. The sign-off reads these legs' setup up to 28 ps worse than this
# session (ing1_flow[7] into slice 1: +16.9 ps here, -11.3 ps at sign-off,
# on the first route of the outline at RTL freeze, where the third round
# still took 12 buffers), so legs within 40 ps are taken, for up to eight
# rounds.
set ingress [get_ports {ing*_valid ing*_flow[*] ing*_data[*]}]
set slice_pins [get_pins -of_objects [get_cells -filter "ref_name == voq_slice" *] -filter "direction == input"]
set ingress_ends [concat $slice_pins [get_pins {u_ingress*/D}]]
for {set round 1} {$round <= 8} {incr round} {
  set lifted {}
  foreach path [find_timing_paths -from $ingress -to $ingress_ends -path_delay max -corner SS \
      -group_path_count 1000 -endpoint_path_count 1 -slack_max 40] {
    set end [$path pin]
    set early [lindex [find_timing_paths -through $end -from [lindex [[$path path] pins] end] \
      -path_delay min -corner FF] 0]
    if {[$early slack] * 1e12 < 35} {
      continue
    }
    foreach pin [[$path path] pins] {
      set cell_name [get_full_name [get_cells -quiet -of_objects $pin]]
      if {[string match hold* $cell_name]} {
        lappend lifted $cell_name
        break
      }
    }
  }
  set lifted [lsort -unique $lifted]
  puts "eco: ingress round $round, [llength $lifted] hold buffers removed"
  if {[llength $lifted] == 0} {
    break
  }
  foreach cell_name $lifted {
    note_touched [$block findInst $cell_name]
  }
  remove_buffers [get_cells $lifted]
}

# Two passes. The nets that a pass splits are timed without their wires
# until they are routed and extracted, so the second pass pads what the first
# left on extracted wires.
foreach pass {1 2} {
  set new_pads {}
  # The margins cover what the sign-off's timer reads worse than this session
  # (13 ps on the credit inputs at FF, 23 ps on the AXI inputs in shift), and
  # in the functional mode also the flat check's reference, which comes up
  # to 15 ps before the top's registers when these are later than the
  # slices' (flat hold -0.7 ps at FF on a credit input with 20 ps here).
  read_sdc $::env(FUNC_SDC)

  # narrow windows
  # Where the link's short and long ways share every gate, as into
  # u_sch_rx.waiting, a pad costs its delay about twice at SS, where setup is
  # also tight, so the pads are refused and the end stays under the sign-off's
  # hold gap (4.9 ps here, -7.3 ps at sign-off, on the first route of the
  # outline at RTL freeze). The worst setup path at SS into each such end
  # takes the low-threshold twin of its regular-threshold gates first, which
  # gains far more at SS than it costs at FF, and the pads follow.
  set window_swaps {}
  foreach path [find_timing_paths -to $link_ends -path_delay min -corner FF -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $signoff_hold_gap] {
    set long [lindex [find_timing_paths -to [$path pin] -path_delay max -corner SS] 0]
    foreach pin [[$long path] pins] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [$pin instance]
      set name [get_full_name $inst]
      set cell [$inst liberty_cell]
      if {$cell eq "NULL" || [dict exists $window_swaps $name]} {
        continue
      }
      set db_inst [sta::sta_to_db_inst $inst]
      if {![regexp {^(.*)_ASAP7_75t_R$} [get_name $cell] -> base] || [[$db_inst getMaster] isSequential]
          || [$db_inst isDoNotTouch] || [regexp {^(eco_pad|hold)} $name] || [on_clock_net $db_inst]} {
        continue
      }
      set twin [get_lib_cells -quiet */${base}_ASAP7_75t_L]
      if {$twin ne ""} {
        replace_cell [get_cells $name] $twin
        dict set window_swaps $name 1
      }
    }
  }
  puts "eco: pass $pass, [dict size $window_swaps] gates of narrow link windows at low threshold"

  pad_input_legs func FF 30 live $link_ends
  report_mode func_padded_$pass

  # setup guard
  # Pads of one round on different pins can meet on one long path, which then
  # pays for both. A link path left under the setup reserve gets its largest
  # pad one size smaller, or loses it. Pads placed on the smaller reserve
  # count only once the path is under that reserve.
  for {set round 1} {$round <= 10} {incr round} {
    set shrunk {}
    foreach path [find_timing_paths -to $link_ends -path_delay max -corner SS -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $setup_reserve] {
      set within_rescue [expr {[$path slack] * 1e12 >= $rescue_reserve}]
      set largest ""
      foreach pin [[$path path] pins] {
        set cell_name [get_full_name [get_cells -quiet -of_objects $pin]]
        if {$within_rescue && [lsearch -exact $rescue_pads $cell_name] >= 0} {
          continue
        }
        if {[string match eco_pad* $cell_name]} {
          set cell [get_property [get_cells $cell_name] ref_name]
          if {$largest eq "" || [lsearch $pad_cells $cell] < [lsearch $pad_cells [lindex $largest 1]]} {
            set largest [list $cell_name $cell]
          }
        }
      }
      if {$largest ne ""} {
        dict set shrunk {*}$largest
      }
    }
    puts "eco: setup guard round $round, [dict size $shrunk] pads made smaller"
    if {[dict size $shrunk] == 0} {
      break
    }
    dict for {cell_name cell} $shrunk {
      set smaller [lindex $pad_cells [expr {[lsearch $pad_cells $cell] + 3}]]
      if {$smaller eq ""} {
        note_touched [$block findInst $cell_name]
        remove_buffers [get_cells $cell_name]
        set new_pads [lsearch -all -inline -not -exact $new_pads $cell_name]
      } else {
        replace_cell [get_cells $cell_name] [get_lib_cells */$smaller]
        lappend new_pads $cell_name
        note_touched [$block findInst $cell_name]
      }
    }
  }

  # Shift: the tester's inputs count from clk_core's mean arrival, and clk_ctrl's
  # registers behind the divider's gate come later, so this mode's hold on the
  # AXI inputs is repaired in its own constraints. Reading them on top of the
  # functional ones redefines the clocks and ousts every port delay. The
  # other way round, shift's case analysis on the resets and clamp enables
  # stays, which the link's paths do not cross.
  note_leg_setup
  read_sdc $::env(SHIFT_SDC)
  report_mode shift_before_$pass
  pad_input_legs shift FF 30 noted [all_registers -clock clk_ctrl -data_pins]
  report_mode shift_padded_$pass

  # scan inputs
  # Chains cross between branches of the clock tree, and sign-off read hold
  # into one scan input 6.4 ps worse than this session (-2.7 ps against
  # +3.7 ps). A scan input within the margin at FF in shift takes a delay
  # cell ahead of its pin. Only shift times a scan input, with about 400 ps
  # of setup to spare, so the cell needs no setup test. The functional
  # constraints' false path to the scan inputs stays when the shift
  # constraints are read over them, so it is taken back first.
  clear_exceptions_to [get_pins */SI]
  set scan_margin 10
  set scan_pads 0
  foreach path [find_timing_paths -path_delay min -corner FF -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $scan_margin] {
    set pin [$path pin]
    if {[$pin is_top_level_port] || ![string match */SI [get_full_name $pin]]} {
      continue
    }
    set cell [pad_cell_for [expr {$scan_margin - [$path slack] * 1e12}] 1e9]
    lappend touched_nets [get_full_name [get_nets -of_objects $pin]]
    set pad [insert_buffer -buffer_cell [get_lib_cells */$cell] -load_pins $pin \
      -buffer_name eco_scan_pad -net_name eco_scan_pad_net]
    lappend new_pads [$pad getName]
    incr scan_pads
  }
  puts "eco: pass $pass, $scan_pads scan inputs padded within $scan_margin ps"
  report_mode shift_scan_padded_$pass
  set new_pads [lsort -unique $new_pads]
  puts "eco: pass $pass, [llength $new_pads] delay cells added"
  place_and_route_pads
  read_extracted eco_pass$pass
  if {$pass == 1} {
    global_route -start_incremental
  }
}

# setup by threshold voltage
# Ends that still miss setup at SS in the functional mode, or come within
# the margin, take the low-threshold twin of every regular-threshold cell on
# their worst path, clock-tree cells aside. The twins have the same outline
# and pins, so no wire changes, and a swap that costs hold at FF below the
# margin is undone.
read_sdc $::env(FUNC_SDC)
set swap_margin 8
set swapped {}
for {set round 1} {$round <= 3} {incr round} {
  set ends [find_timing_paths -path_delay max -corner SS -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $swap_margin]
  set round_swaps {}
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [$pin instance]
      set name [get_full_name $inst]
      set cell [$inst liberty_cell]
      if {$cell eq "NULL" || [dict exists $swapped $name]} {
        continue
      }
      set master [get_name $cell]
      set db_inst [sta::sta_to_db_inst $inst]
      if {![regexp {^(.*)_ASAP7_75t_R$} $master -> base] || [[$db_inst getMaster] isSequential]
          || [$db_inst isDoNotTouch] || [on_clock_net $db_inst]} {
        continue
      }
      set twin [get_lib_cells -quiet */${base}_ASAP7_75t_L]
      if {$twin eq ""} {
        continue
      }
      replace_cell [get_cells $name] $twin
      dict set swapped $name $master
      lappend round_swaps $name
    }
  }
  foreach name $round_swaps {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
      if {[get_property $pin slack_min] < $swap_margin} {
        replace_cell [get_cells $name] [get_lib_cells */[dict get $swapped $name]]
        dict unset swapped $name
        break
      }
    }
  }
  puts [format "eco: vt round %d, %d ends within %d ps, %d cells swapped" $round [llength $ends] $swap_margin \
    [llength $round_swaps]]
  if {[llength $round_swaps] == 0} {
    break
  }
}
puts "eco: [dict size $swapped] cells at low threshold"

# setup by super-low threshold
# The credit legs from sch_rx_data run through six full adders, every cell
# already at low threshold, and the layouts leave them between -2 and +10 ps
# at SS (runs/top_route_11.rst), while sign-off reads them about 6 ps worse
# than this session. Ends still within the setup reserve take the super-low
# twin of each cell on their worst path. The tree stage balances the top's
# registers to the slices' (cts.tcl), so the flat check of both levels
# counts the input ports' budgets from about the same reference as this
# session, and ends behind an input port take no further reach.
# Sign-off read hold on the credit legs about 8 ps worse than this session,
# so a swap that leaves hold at FF under 10 ps is undone, and hold buffers
# keep their threshold. The specification allows up to 28% of the cells at
# super-low threshold. Long routed wires read slower at sign-off than here:
# on top_route_12 the reset tree's trunk to its east branch (35 buffers over
# 1.3 mm) had +28.0 ps here and -8.8 ps at sign-off, so the reach of this
# step is 40 ps.
set super_hold_margin 10
set super_reserve 40
foreach vt $vt_list {
  set library asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a
  if {[[ord::get_db] findLib $library] eq "NULL"} {
    read_lef -library $platform/lef/$library.lef
  }
}
set super_swapped {}
set super_refused {}
for {set round 1} {$round <= 3} {incr round} {
  set ends {}
  foreach end [find_timing_paths -path_delay max -corner SS -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $super_reserve] {
    if {[$end slack] * 1e12 < $super_reserve} {
      lappend ends $end
    }
  }
  set round_swaps {}
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [$pin instance]
      set name [get_full_name $inst]
      set cell [$inst liberty_cell]
      if {$cell eq "NULL" || [dict exists $super_swapped $name] || [dict exists $super_refused $name]} {
        continue
      }
      set master [get_name $cell]
      set db_inst [sta::sta_to_db_inst $inst]
      if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base] || [[$db_inst getMaster] isSequential]
          || [$db_inst isDoNotTouch] || [regexp {^(eco_pad|hold)} $name] || [on_clock_net $db_inst]} {
        continue
      }
      set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
      if {$twin eq "" || [[ord::get_db] findMaster ${base}_ASAP7_75t_SL] eq "NULL"} {
        continue
      }
      replace_cell [get_cells $name] $twin
      dict set super_swapped $name $master
      lappend round_swaps $name
    }
  }
  set kept 0
  foreach name $round_swaps {
    set undone 0
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
      if {[get_property $pin slack_min] < $super_hold_margin} {
        replace_cell [get_cells $name] [get_lib_cells */[dict get $super_swapped $name]]
        dict unset super_swapped $name
        dict set super_refused $name 1
        set undone 1
        break
      }
    }
    incr kept [expr {!$undone}]
  }
  puts [format "eco: super-low round %d, %d ends within reach, %d cells swapped, %d kept" $round [llength $ends] \
    [llength $round_swaps] $kept]
  if {$kept == 0} {
    break
  }
}
puts "eco: [dict size $super_swapped] cells at super-low threshold"

# hold by threshold voltage
# Flat timing across both levels counts the input ports' budgets from the
# mean arrival over both levels' registers, and reads hold on the credit
# legs from sch_rx_data about 7 ps worse than this session, where the pads
# above leave them at 2 to 5 ps since their setup cannot pay for the
# smallest delay cell (runs/top_route_9.rst). Paths from the input ports
# that come within the margin of hold at FF, in the functional or the shift
# mode, take the regular-threshold twin of each low-threshold cell on their
# worst path, one cell at a time from the port on. A swap stays only while
# every output of the cell keeps the setup reserve at SS in the functional
# mode. The twins have the same outline and pins, so no wire changes.
# On top_route_12 the flat check read one credit leg 15 ps worse than here
# (-0.8 ps against +14.4 ps at FF), so the margin reaches 30 ps.
set hold_swap_margin 30
set hold_swapped {}
for {set round 1} {$round <= 3} {incr round} {
  set candidates {}
  set near 0
  foreach sdc [list $::env(SHIFT_SDC) $::env(FUNC_SDC)] {
    read_sdc $sdc
    set paths [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -corner FF \
      -group_path_count 500 -endpoint_path_count 1 -slack_max $hold_swap_margin]
    incr near [llength $paths]
    foreach path $paths {
      foreach pin [[$path path] pins] {
        if {[$pin is_top_level_port]} {
          continue
        }
        set inst [$pin instance]
        set name [get_full_name $inst]
        set cell [$inst liberty_cell]
        if {$cell eq "NULL" || [dict exists $swapped $name] || [dict exists $hold_swapped $name]
            || [lsearch -exact $candidates $name] >= 0} {
          continue
        }
        set db_inst [sta::sta_to_db_inst $inst]
        if {![regexp {^(.*)_ASAP7_75t_L$} [get_name $cell] -> base] || [[$db_inst getMaster] isSequential]
            || [$db_inst isDoNotTouch] || [get_lib_cells -quiet */${base}_ASAP7_75t_R] eq ""} {
          continue
        }
        lappend candidates $name
      }
    }
  }
  # the functional constraints stay loaded for the setup test and after
  set kept 0
  foreach name $candidates {
    set master [get_name [[get_cells $name] liberty_cell]]
    regexp {^(.*)_ASAP7_75t_L$} $master -> base
    replace_cell [get_cells $name] [get_lib_cells */${base}_ASAP7_75t_R]
    set pays 1
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
      if {[get_property $pin slack_max] < $setup_reserve} {
        set pays 0
      }
    }
    if {$pays} {
      dict set hold_swapped $name $master
      incr kept
    } else {
      replace_cell [get_cells $name] [get_lib_cells */$master]
    }
  }
  puts [format "eco: hold vt round %d, %d paths within %d ps, %d of %d cells swapped" $round $near \
    $hold_swap_margin $kept [llength $candidates]]
  if {$kept == 0} {
    break
  }
}
puts "eco: [dict size $hold_swapped] cells at regular threshold for hold"

write_db $::env(BUILD)/eco.odb
write_def $::env(BUILD)/eco.def

read_sdc $::env(SHIFT_SDC)
report_mode shift_routed
read_sdc $::env(FUNC_SDC)
report_mode func_routed
puts "eco: stage took [expr {[clock seconds] - $start_time}] s"
