source [file join [file dirname [info script]] libraries.tcl]
set_thread_count 4

read_verilog $::env(NETLIST)
link_design voq_top
read_sdc $::env(SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}
proc microns {value} {
  expr {$value / double($::dbu)}
}

# slices by name
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "voq_slice"} {
    regexp {^u_slice(\d)$} [$inst getName] -> index
    dict set slices $index $inst
  }
}
if {[dict size $slices] != 8} {
  error "floorplan: [dict size $slices] slices found, 8 expected"
}
set slice_master [[dict get $slices 0] getMaster]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]

# register stages on the die-crossing ways
# Each row: instance pattern (@ takes the index), indices, where the way
# starts, where it ends, and the slice pins at its slice end. An end is east,
# west, @ (slice @'s pins), or another stage, which stands in for the end
# only where that stage exists. A family whose scope (g_lane, g_column or the
# stage itself) is not in the netlist is left out. Once the scope is there,
# every member must have flops, so a stage that synthesis lost or renamed
# stops the floorplan.
set stage_table {
  u_config_stage              {}              west                  {0 1 2 3 4 5 6 7}  {cfg_valid cfg_write cfg_addr* cfg_wdata*}
  u_withhold_stage            {}              west                  east               {}
  u_answer_stage              {}              {0 1 2 3 4 5 6 7}     west               {cfg_done cfg_rdata*}
  u_status_stage              {}              {0 1 2 3 4 5 6 7}     west               {sts_*}
  u_east_stage                {}              east                  west               {}
  g_lane[@].u_grant_stage     {0 1 2 3 4 5 6 7}  east               @                  {gnt_*}
  g_lane[@].u_request_stage   {0 1 2 3 4 5 6 7}  @                  east               {req_*}
  g_column[@].u_config_copy   {0 1 2 3}       {u_config_stage west} {@ @+4}            {cfg_valid cfg_write cfg_addr* cfg_wdata*}
  g_column[@].u_answer_column {0 1 2 3}       {@ @+4}               {u_answer_stage west} {cfg_done cfg_rdata*}
  u_control_stage             {}              west                  {0 1 2 3 4 5 6 7}  {rst_core_n}
  u_stop_stage                {}              west                  east               {}
  u_wait_stage                {}              east                  {0 1 2 3 4 5 6 7}  {ing_valid}
  u_phase_stage               {}              west                  east               {}
}

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

set stage_flops {}
set stage_member {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isSequential]} {
    set name [plain_name $inst]
    if {[regexp {^(.+)\.[^.]+$} $name -> owner]} {
      dict lappend stage_flops $owner $inst
    }
  }
}
set scopes {}
foreach inst [$block getInsts] {
  if {[regexp {^([^.]+)\.} [plain_name $inst] -> scope]} {
    dict set scopes [regsub {\[[0-9]+\]$} $scope {[@]}] 1
  }
}
set stages {}
foreach {pattern indices from to pins} $stage_table {
  set scope [lindex [split $pattern .] 0]
  if {![dict exists $scopes $scope]} {
    puts "floorplan: stage family $pattern is not in this netlist"
    continue
  }
  set names {}
  if {$indices eq ""} {
    lappend names $pattern {}
  } else {
    foreach index $indices {
      lappend names [string map [list @ $index] $pattern] $index
    }
  }
  set missing {}
  set found 0
  foreach {name index} $names {
    if {[dict exists $stage_flops $name]} {
      incr found
      dict set stages $name [dict create index $index from $from to $to pins $pins]
      foreach inst [dict get $stage_flops $name] {
        dict set stage_member [$inst getName] $name
      }
    } else {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0} {
    error "floorplan: stage family $pattern has [llength $missing] members without flops: [join $missing {, }]"
  }
  puts "floorplan: stage family $pattern, $found of [expr {[llength $names] / 2}] found"
}
if {[dict size $stages] == 0} {
  error "floorplan: no register stage of the stage table is in the netlist"
}

# isolation of slices 4 to 7
# The clamps and the ingress gates are kit AND cells of voq_clamp, one a bit.
# Repair resized them and rebuilt some under new names, so they are held as
# synthesized from here on, and the route stage checks every name on the list.
set isolation_names {}
set isolation_count {}
foreach inst [$block getInsts] {
  if {[regexp {^u_(isolation|ingress)([4-7])\..*g_bit\[[0-9]+\]\.u_and$} [plain_name $inst] -> kind slice]} {
    lappend isolation_names [$inst getName]
    dict incr isolation_count $slice
  }
}
if {[dict size $isolation_count] != 4 || [llength [lsort -unique [dict values $isolation_count]]] != 1} {
  error "floorplan: isolation gates by slice differ or are missing: $isolation_count"
}
set_dont_touch [get_cells $isolation_names]

# The nets from these slices' outputs into their gates take no buffer either,
# since an always-on buffer ahead of a clamp would float with VDD_SW off.
set isolation_nets 0
foreach slice {u_slice4 u_slice5 u_slice6 u_slice7} {
  foreach iterm [[$block findInst $slice] getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 1
      incr isolation_nets
    }
  }
}
puts "floorplan: $isolation_nets nets from switched outputs held"
set file [open $::env(BUILD)/isolation_cells.txt w]
foreach name $isolation_names {
  puts $file "$name [[[$block findInst $name] getMaster] getName]"
}
close $file
puts "floorplan: [llength $isolation_names] isolation gates held, [dict get $isolation_count 4] a slice"

# units by name, for the fences at the die's ends
set east_units {u_credits u_arbiter u_requests u_sch_tx u_sch_rx}
set west_units {u_axi u_registers u_bridge u_sequencer u_clocking}
set unit_cells {}
set unit_area {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_[a-z_]+)\.} [$inst getName] -> unit] && $unit in [concat $east_units $west_units]} {
    set side [expr {$unit in $east_units ? "east" : "west"}]
    set master [$inst getMaster]
    # the scan stage swaps these flops for their scan twins, a quarter wider
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
      set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    dict lappend unit_cells $side $inst
    dict incr unit_area $side [expr {[$master getWidth] * [$master getHeight]}]
  }
}

# Synthesis names some cells of these units after the top, where their logic
# meets at a unit's port (the request table's next state, which feeds both the
# table and the arbiter). Such a cell joins an end when every cell that it
# reaches over its signal nets lies in that end's units or joins it too.
set side_of {}
dict for {side cells} $unit_cells {
  foreach inst $cells {
    dict set side_of [$inst getName] $side
  }
}
for {set pass 0} {$pass < 4} {incr pass} {
  set joined 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $side_of $name] || [string match u_* $name] || [dict exists $stage_member $name]
        || [[$inst getMaster] isBlock]} {
      continue
    }
    set sides {}
    set foreign 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 64} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name eq $name} {
          continue
        }
        if {[dict exists $side_of $other_name]} {
          dict set sides [dict get $side_of $other_name] 1
        } elseif {[string match u_* $other_name]} {
          set foreign 1
        }
      }
    }
    if {!$foreign && [dict size $sides] == 1} {
      set side [lindex [dict keys $sides] 0]
      dict set side_of $name $side
      dict lappend unit_cells $side $inst
      dict incr unit_area $side [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
      incr joined
    }
  }
  puts "floorplan: pass $pass, $joined cells of the top's name join an end"
  if {$joined == 0} {
    break
  }
}

# outline
# Slices stand on a 0.432 um step in x, where the sites (0.054) meet the M5
# tracks (0.048), so that their edge pins line up with the die's. The channel
# and the gaps between slices stay under 12 um.
set margin 1.08
set row_height 0.27
set step 0.432
set gap [expr {floor(12.0 / $step) * $step}]
set channel [expr {floor(12.0 / $row_height) * $row_height}]
set south_strip 8.1
set north_strip 9.18
set core_height [expr {$south_strip + 2 * $slice_height + $channel + $north_strip}]
set keep_out [expr {$gap / 2 + 0.2}]

# Each end holds its units, scan flops counted, at about a third of its rows
# outside the slices' keep-out, which leaves room for the repair, hold and
# clock buffers. A unit that spills out of the east end takes the tracks of
# the channel and the strips, the only way west past slices 3 and 7. The
# west end is sized from its units. The die keeps the outline at RTL freeze,
# 1,323.088 um wide, so the east end takes the width that the slices and the
# west end leave: 29.032 um, 23 um of rows outside the keep-out, which hold
# the east units' 2,286 um2 at 37%. An east end that would hold its units
# at more than 40% stops the floorplan.
set outline_width 1323.088
set end_density {east 0.36 west 0.35}
set end_density_limit 0.40
foreach side {east west} {
  set area [expr {[dict get $unit_area $side] / double($dbu * $dbu)}]
  dict set end_area $side $area
  set ${side}_end [expr {max(11.0, $keep_out + ceil($area / [dict get $end_density $side] / $core_height))}]
}

set slice_left [snap_up [expr {$margin + $west_end}] $step]
set pitch [expr {$slice_width + $gap}]
set south_row [expr {$margin + $south_strip}]
set north_row [expr {$south_row + $slice_height + $channel}]
set east_end [expr {$outline_width - 2 * $margin - ($slice_left - $margin) - 4 * $slice_width - 3 * $gap}]
foreach side {east west} {
  set density [expr {[dict get $end_area $side] / (([set ${side}_end] - $keep_out) * $core_height)}]
  puts "floorplan: $side units [format %.0f [dict get $end_area $side]] um2, end [format %.3f [set ${side}_end]] um,\
    [format %.1f [expr {100 * $density}]]% of its rows"
  if {$density > $end_density_limit} {
    error "floorplan: the $side end holds its units at [format %.1f [expr {100 * $density}]]%,\
      over [format %.0f [expr {100 * $end_density_limit}]]% within the outline"
  }
}
set core_width [expr {$slice_left - $margin + 4 * $slice_width + 3 * $gap + $east_end}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# slices 0 to 3 in R0 with the outer edge south, slices 4 to 7 mirrored above
# them with the outer edge north
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$slice_left + $column * $pitch}]
  place_macro -macro_name u_slice$column -location [list $x $south_row] -orientation R0 -exact
  place_macro -macro_name u_slice[expr {$column + 4}] -location [list $x $north_row] -orientation MX -exact
}
dict for {index inst} $slices {
  $inst setPlacementStatus FIRM
}

# keep-outs and taps
# The halo closes the gaps between slices to rows, so that no always-on cell
# lands between two switched slices.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $keep_out -halo_width_y 1.08

# fences for the ends: the register side west, the grant side east, which
# would otherwise spread along the channel and cross the die within a cycle
set fences [dict create \
  west [list $margin $margin [expr {$slice_left - $gap / 2}] [expr {$margin + $core_height}]] \
  east [list [expr {$slice_left + 3 * $pitch + $slice_width + $gap / 2}] $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]]

# stage fences in the channel
# A stage's flops go into a fence at the middle of its way along the channel,
# and a stage of several ranks spreads them at even steps from its start.
# The fence spans the channel's rows and holds the flops at a quarter of its
# area, which leaves room for the repair buffers that join no fence.
set channel_bottom [expr {$south_row + $slice_height}]
set channel_top $north_row
set stage_density 0.25
set stage_gap 2.0
proc end_x {end index} {
  global fences stage_boxes slices dbu
  set places {}
  foreach item $end {
    set item [string map [list @ $index] $item]
    if {[regexp {^[0-9]+\+[0-9]+$} $item]} {
      set item [expr $item]
    }
    if {$item eq "east"} {
      return [lindex [dict get $fences east] 0]
    } elseif {$item eq "west"} {
      return [lindex [dict get $fences west] 2]
    } elseif {[dict exists $stage_boxes $item]} {
      lassign [dict get $stage_boxes $item] left bottom right top
      return [expr {($left + $right) / 2}]
    } elseif {[string is integer -strict $item] && [dict exists $slices $item]} {
      lappend places $item
    }
  }
  if {[llength $places] == 0} {
    error "floorplan: no place found for the stage end $end"
  }
  # a list of slices, told apart from a position, since one slice's index
  # also reads as a number
  return [list slices $places]
}
proc slice_pin_x {slice_list pins from_x} {
  global slices dbu
  set far {}
  foreach slice $slice_list {
    foreach term [[dict get $slices $slice] getITerms] {
      set pin [[$term getMTerm] getName]
      set wanted 0
      foreach pattern $pins {
        if {[string match $pattern $pin]} {
          set wanted 1
        }
      }
      if {!$wanted} {
        continue
      }
      set box [$term getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      if {$far eq "" || abs($x - $from_x) > abs($far - $from_x)} {
        set far $x
      }
    }
  }
  if {$far eq ""} {
    error "floorplan: no slice pin matches $pins on slices $slice_list"
  }
  return $far
}
proc stage_rank {inst members} {
  # the flops have QN alone, so a later rank takes the earlier one through an inverter
  set rank 0
  set net [[$inst findITerm D] getNet]
  for {set hop 0} {$hop < 3 && $net ne "NULL"} {incr hop} {
    set driver {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[lsearch -exact $members $driver] >= 0} {
      return [expr {[stage_rank $driver $members] + 1}]
    }
    if {![string match {INV*} [[$driver getMaster] getName]] && ![string match {BUF*} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $rank
}

set stage_boxes {}
set taken {}
set stage_total 0
dict for {name stage} $stages {
  set members [dict get $stage_flops $name]
  set index [dict get $stage index]
  set pins [dict get $stage pins]
  set ranks {}
  foreach inst $members {
    dict lappend ranks [stage_rank $inst $members] $inst
  }
  set from_x [end_x [dict get $stage from] $index]
  set to_x [end_x [dict get $stage to] $index]
  if {[lindex $from_x 0] eq "slices"} {
    set from_x [slice_pin_x [lindex $from_x 1] $pins $to_x]
  } elseif {[lindex $to_x 0] eq "slices"} {
    set to_x [slice_pin_x [lindex $to_x 1] $pins $from_x]
  }
  set count [dict size $ranks]
  foreach rank [lsort -integer [dict keys $ranks]] {
    set flops [dict get $ranks $rank]
    set area 0
    foreach inst $flops {
      set master [$inst getMaster]
      if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
      }
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set width [snap_up [expr {max(4.0, $area / $stage_density / ($channel_top - $channel_bottom))}] $step]
    set centre [expr {$from_x + ($to_x - $from_x) * ($rank + 1) / ($count + 1.0)}]

    # side by side with the fences already taken, nearest the wanted centre
    set best {}
    set candidates [list $centre]
    foreach span $taken {
      lappend candidates [expr {[lindex $span 0] - $stage_gap - $width / 2}] [expr {[lindex $span 1] + $stage_gap + $width / 2}]
    }
    foreach x $candidates {
      set clash 0
      foreach span $taken {
        if {$x + $width / 2 + $stage_gap > [lindex $span 0] && $x - $width / 2 - $stage_gap < [lindex $span 1]} {
          set clash 1
        }
      }
      if {!$clash && ($best eq "" || abs($x - $centre) < abs($best - $centre))} {
        set best $x
      }
    }
    set left [expr {$best - $width / 2}]
    set right [expr {$best + $width / 2}]
    lappend taken [list $left $right]
    set label [expr {$count > 1 ? "$name rank $rank" : $name}]
    set box [list $left $channel_bottom $right $channel_top]
    if {$rank == 0 || ![dict exists $stage_boxes $name]} {
      dict set stage_boxes $name $box
    }
    set region [odb::dbRegion_create $block [string map {" " _} "stage $label"]]
    odb::dbBox_create $region {*}[lmap value $box { expr {int(round($value * $dbu))} }]
    set group [odb::dbGroup_create $region [string map {" " _} "stage $label"]]
    foreach inst $flops {
      $group addInst $inst
    }
    incr stage_total [llength $flops]
    puts [format "floorplan: stage %s, %d flops, way %.1f to %.1f um, fence x %.1f to %.1f um (centre wanted %.1f)" \
      $label [llength $flops] $from_x $to_x $left $right $centre]
  }
}
puts "floorplan: $stage_total stage flops in [llength $taken] channel fences"

# cell ports, straight under or over their slice pins
proc track {x} {
  expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}
}
set placed {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {![regexp {^(ing|egr)(\d)_(.*)$} $name -> side index rest]} {
    continue
  }
  set pin [[dict get $slices $index] findITerm "${side}_$rest"]
  set box [$pin getBBox]
  set x [track [microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
  set y [expr {$index < 4 ? 0 : $die_height}]
  place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
  dict set placed $name 1
}

# scheduler link on the east edge, credit returns below the channel and
# arrivals above it
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
proc edge_pins {ports x y_start pitch} {
  set y $y_start
  foreach port $ports {
    place_pin -pin_name $port -layer M4 -location [list $x $y] -force_to_die_boundary
    dict set ::placed $port 1
    set y [expr {$y + $pitch}]
  }
}
set channel_middle [expr {$north_row - $channel / 2}]
set receive [concat sch_rx_valid [bus sch_rx_data 64]]
set transmit [concat sch_tx_valid [bus sch_tx_data 64]]
# 1.92 um apart, or closer on the M4 track grid where a half of the edge is
# too short for 65 pins
set link_pitch [expr {min(1.92, 0.048 * floor(($channel_middle - 12) / [llength $receive] / 0.048))}]
edge_pins [lreverse $receive] $die_width [expr {$channel_middle - 10 - $link_pitch * [llength $receive]}] $link_pitch
edge_pins $transmit $die_width [expr {$channel_middle + 10}] $link_pitch

# west edge: clock at the channel, control and the south chains below it,
# the register bus and the north chains above it
place_pin -pin_name clk_core -layer M4 -location [list 0 $channel_middle] -force_to_die_boundary
dict set placed clk_core 1
set south_west [concat rst_core_n rst_ctrl_n test_mode scan_en ctrl_phase pwr_sw_en pwr_sw_good \
  [lrange [bus scan_in 16] 0 7] [lrange [bus scan_out 16] 0 7]]
edge_pins [lreverse $south_west] 0 [expr {$channel_middle - 4 - 0.96 * [llength $south_west]}] 0.96
set north_west {}
foreach port [$block getBTerms] {
  if {![dict exists $placed [$port getName]] && [lsearch -exact $south_west [$port getName]] < 0} {
    lappend north_west [$port getName]
  }
}
set north_west [lsort -dictionary $north_west]
edge_pins $north_west 0 [expr {$channel_middle + 4}] 0.96

# end fences, with the sequencer in a box of its own
# The west end is a strip about 5 um wide over the die's height. Left to the
# placer, the sequencer's 32-bit counter spread over 60 um of it, and the
# repairs then slowed its carry logic past the period (top_route_6). The
# sequencer's cells are fenced in a box at the end's density, level with the
# west pins that they serve, inside the fence of the other west units.
set sequencer_cells {}
set west_cells {}
set sequencer_area 0
foreach inst [dict get $unit_cells west] {
  if {![string match u_sequencer.* [$inst getName]]} {
    lappend west_cells $inst
    continue
  }
  lappend sequencer_cells $inst
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set sequencer_area [expr {$sequencer_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set sequencer_pins {}
foreach port [$block getBTerms] {
  set box [$port getBBox]
  if {[$box xMin] > 0 || [$port getNet] eq "NULL"} {
    continue
  }
  foreach term [[$port getNet] getITerms] {
    if {[string match u_sequencer.* [[$term getInst] getName]] && [[$term getMTerm] getSigType] ne "CLOCK"} {
      lappend sequencer_pins [$port getName] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      break
    }
  }
}
if {[llength $sequencer_cells] == 0 || [llength $sequencer_pins] == 0} {
  error "floorplan: [llength $sequencer_cells] sequencer cells and [expr {[llength $sequencer_pins] / 2}] west pins of the sequencer found"
}
lassign [dict get $fences west] west_left west_bottom west_right west_top
set sequencer_height [snap_up [expr {$sequencer_area / [dict get $end_density west] / ($west_right - $west_left)}] $row_height]
set sequencer_centre [expr {[tcl::mathop::+ {*}[dict values $sequencer_pins]] / [dict size $sequencer_pins]}]
set sequencer_bottom [expr {$margin + round(($sequencer_centre - $sequencer_height / 2 - $margin) / $row_height) * $row_height}]
set sequencer_bottom [expr {min(max($sequencer_bottom, $west_bottom), $west_top - $sequencer_height)}]
set sequencer_top [expr {$sequencer_bottom + $sequencer_height}]
puts [format "floorplan: sequencer, %d cells, %.0f um2, box y %.2f to %.2f um, level with %s" \
  [llength $sequencer_cells] $sequencer_area $sequencer_bottom $sequencer_top [join [dict keys $sequencer_pins] {, }]]

set fence_boxes [dict create \
  east [list [dict get $fences east]] \
  west [list [dict get $fences west]] \
  sequencer [list [list $west_left $sequencer_bottom $west_right $sequencer_top]]]
dict set unit_cells west $west_cells
dict set unit_cells sequencer $sequencer_cells
dict for {side boxes} $fence_boxes {
  set region [odb::dbRegion_create $block $side]
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box { expr {int(round($value * $dbu))} }]
  }
  set group [odb::dbGroup_create $region $side]
  foreach inst [dict get $unit_cells $side] {
    $group addInst $inst
  }
}

set_routing_layers -signal M2-M7 -clock M4-M7
report_design_area

write_db $::env(BUILD)/floorplan.odb
write_def $::env(BUILD)/floorplan.def
