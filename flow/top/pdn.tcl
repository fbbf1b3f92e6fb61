source [file join [file dirname [info script]] libraries.tcl]
set_thread_count 4
read_db $::env(BUILD)/scan.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  expr {$value / double($::dbu)}
}
proc units {value} {
  expr {int(round($value * $::dbu))}
}

# supplies
# The switched slices take VDD_SW on their VDD pins. Their rule comes first,
# so that the general one leaves those pins alone.
add_global_connection -net VDD_SW -inst_pattern {^u_slice[4-7]$} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and straps up to M6, as inside the slice
define_pdn_grid -name cells -voltage_domains CORE
add_pdn_stripe -grid cells -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid cells -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid cells -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid cells -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_connect -grid cells -layers {M1 M2}
add_pdn_connect -grid cells -layers {M2 M5}
add_pdn_connect -grid cells -layers {M5 M6}
pdngen

# zones
# Power straps over the north row carry VDD_SW, and VDD everywhere else: the
# south row, the channel, the north strip and both ends. VSS runs through.
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[regexp {^u_slice(\d)$} [$inst getName] -> index]} {
    dict set slice_boxes $index [$inst getBBox]
  }
}
set switched_left [microns [[dict get $slice_boxes 4] xMin]]
set switched_right [microns [[dict get $slice_boxes 7] xMax]]
set switched_bottom [microns [[dict get $slice_boxes 4] yMin]]
set switched_top [microns [[dict get $slice_boxes 4] yMax]]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

# bump map
# Bumps sit on a 50 um grid, power and ground alternating, centred on the
# die, so that the outer columns stand over the two ends and the outer rows
# over the two strips. A power bump whose pad lies over the north row, and
# within its ends, is VDD_SW, and every other one VDD, so the ends get VDD
# bumps of their own. The outer row over the north strip would otherwise give
# VDD twice the bumps of VDD_SW for the same load, so its pads feed the north
# row from its edge, except the one nearest each gap between switched slices
# and the one nearest the middle of each end slice, which are VDD and feed the
# strip's wide M8 straps through a short M9 run. Without the latter the strip
# over slice 4 was fed only from the west end and the first gap, 350 um
# apart, and its ingress legs' hold buffers dropped VDD there by 2.53% at
# 1.25 times full load.
set bump_pitch 50.0
set bump_size 16.0
set half_pad [expr {$bump_size / 2}]
set columns [expr {int(floor(($die_width - $bump_size) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_height - $bump_size) / $bump_pitch)) + 1}]
set bump_left [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set bump_bottom [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]

# the power bump of the outer row nearest a point along the die
proc nearest_power_column {target} {
  global rows columns bump_left bump_pitch
  set nearest {}
  for {set column [expr {($rows - 1) % 2}]} {$column < $columns} {incr column 2} {
    set x [expr {$bump_left + $column * $bump_pitch}]
    if {$nearest eq "" || abs($x - $target) < abs($nearest - $target)} {
      set nearest $x
    }
  }
  return $nearest
}

set strip_feeds {}
foreach {left right} {4 5 5 6 6 7} {
  set gap [expr {([[dict get $slice_boxes $left] xMax] + [[dict get $slice_boxes $right] xMin]) / 2.0 / $dbu}]
  lappend strip_feeds [nearest_power_column $gap]
}
foreach end {4 7} {
  set box [dict get $slice_boxes $end]
  lappend strip_feeds [nearest_power_column [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
}

set bumps {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$bump_left + $column * $bump_pitch}]
    set y [expr {$bump_bottom + $row * $bump_pitch}]
    if {($row + $column) % 2} {
      set net VSS
    } elseif {$y + $half_pad > $switched_bottom && $y - $half_pad < $switched_top
              && $x - $half_pad > $switched_left && $x + $half_pad < $switched_right
              && !($row == $rows - 1 && $x in $strip_feeds)} {
      set net VDD_SW
    } else {
      set net VDD
    }
    lappend bumps [list $net $x $y]
  }
}

# strap patterns above M6
# Each layer carries a power and a ground strap in every pitch. M7 lands on the
# slices' M6 pins and the cells' M6 straps; M8 and M9 form the mesh under the
# bumps. M8 and M9 straps are 2 um wide with the 1 um spacing that wide metal
# needs; M8 allows no more, so the north strip gets two VDD straps and one VSS
# strap of its own instead of the mesh pattern.
set m7 {width 0.544 pitch 10.8 offset 2.7}
set m8 {width 2.0 pitch 6.0 offset 1.0}
set m9 {width 2.0 pitch 6.0 offset 1.0}
set split_gap 2.0
set strip_straps [list \
  VDD [expr {$die_height - 0.5 - 2.0}] 2.0 \
  VSS [expr {$die_height - 0.5 - 2.0 - 1.0 - 1.6}] 1.6 \
  VDD [expr {$die_height - 0.5 - 2.0 - 1.0 - 1.6 - 1.0 - 2.0}] 2.0]
set strip_bottom [expr {[lindex $strip_straps end-1] - 1.0}]

set wires {}
proc strap {net layer x0 y0 x1 y1} {
  global wires block tech
  if {$x1 - $x0 < 0.1 || $y1 - $y0 < 0.1} {
    return
  }
  if {![dict exists $wires $net]} {
    dict set wires $net [odb::dbSWire_create [$block findNet $net] ROUTED]
  }
  odb::dbSBox_create [dict get $wires $net] [$tech findLayer $layer] \
    [units $x0] [units $y0] [units $x1] [units $y1] STRIPE
}

# Vertical power straps are cut where they enter or leave the north row, and
# those that would meet no VDD_SW strap of M8 stay VDD. A strap under a VDD
# bump over the north row stays VDD from below that bump to the top, over the
# switched slices, which it does not touch.
proc vertical_power {layer x0 x1 feeds} {
  global core_bottom core_top switched_left switched_right switched_bottom switched_top split_gap
  if {$x0 < $switched_left + $split_gap / 2 || $x1 > $switched_right - $split_gap / 2} {
    strap VDD $layer $x0 $core_bottom $x1 $core_top
    return
  }
  set top $switched_top
  foreach feed $feeds {
    lassign $feed left right bottom
    if {$x1 > $left && $x0 < $right} {
      set top $bottom
    }
  }
  strap VDD $layer $x0 $core_bottom $x1 [expr {$switched_bottom - $split_gap / 2}]
  strap VDD_SW $layer $x0 [expr {$switched_bottom + $split_gap / 2}] $x1 [expr {$top - $split_gap / 2}]
  strap VDD $layer $x0 [expr {$top + $split_gap / 2}] $x1 $core_top
}

proc horizontal_power {layer y0 y1} {
  global core_left core_right switched_left switched_right switched_bottom switched_top split_gap
  set middle [expr {($y0 + $y1) / 2}]
  if {$middle < $switched_bottom || $middle > $switched_top} {
    strap VDD $layer $core_left $y0 $core_right $y1
    return
  }
  strap VDD $layer $core_left $y0 [expr {$switched_left - $split_gap / 2}] $y1
  strap VDD_SW $layer [expr {$switched_left + $split_gap / 2}] $y0 [expr {$switched_right - $split_gap / 2}] $y1
  strap VDD $layer [expr {$switched_right + $split_gap / 2}] $y0 $core_right $y1
}

set feeds {}
foreach bump $bumps {
  lassign $bump net x y
  if {$net eq "VDD" && $y > $switched_bottom} {
    set half [expr {$bump_size / 2 + 1.0}]
    lappend feeds [list [expr {$x - $half}] [expr {$x + $half}] [expr {$y - $half}]]
  }
}

dict with m9 {
  for {set x [expr {$core_left + $offset}]} {$x + $pitch / 2 + $width < $core_right} {set x [expr {$x + $pitch}]} {
    vertical_power M9 $x [expr {$x + $width}] $feeds
    set ground [expr {$x + $pitch / 2}]
    strap VSS M9 $ground $core_bottom [expr {$ground + $width}] $core_top
  }
}

# A slice's M6 pins are 0.288 um wide, so over the slice rows M7 gets a second
# pair of straps in every pitch, to keep the run along a pin short. The
# channel, strips and ends keep that half of M7 for signals.
set south_bottom [microns [[dict get $slice_boxes 0] yMin]]
set south_top [microns [[dict get $slice_boxes 0] yMax]]
dict with m7 {
  set quarter [expr {$pitch / 4}]
  for {set x [expr {$core_left + $offset}]} {$x + $quarter + $width < $core_right} {set x [expr {$x + $pitch}]} {
    vertical_power M7 $x [expr {$x + $width}] {}
    strap VSS M7 [expr {$x + $quarter}] $core_bottom [expr {$x + $quarter + $width}] $core_top
    set inner [expr {$x + 2 * $quarter}]
    if {$inner < $switched_left + $split_gap / 2 || $inner + 3 * $quarter > $switched_right - $split_gap / 2} {
      continue
    }
    set ground [expr {$inner + $quarter}]
    strap VDD M7 $inner $south_bottom [expr {$inner + $width}] $south_top
    strap VSS M7 $ground $south_bottom [expr {$ground + $width}] $south_top
    strap VDD_SW M7 $inner [expr {$switched_bottom + $split_gap / 2}] [expr {$inner + $width}] [expr {$switched_top - $split_gap / 2}]
    strap VSS M7 $ground $switched_bottom [expr {$ground + $width}] $switched_top
  }
}

# The drop analysis attaches a slice's current where its pins cross the
# slice's centre line, and a run of M6 pin from there to the nearest M7 strap
# cost up to 2.5 mV. Each slice gets a power and a ground strap on that line,
# in the gap of the pattern around it, shifted from the pattern in whole M7
# tracks.
set track 0.064
set width [dict get $m7 width]
set quarter [expr {[dict get $m7 pitch] / 4}]
set spacing 0.072
set pair_step [expr {int(ceil(($width + $spacing) / $track - 1e-6))}]
set pair_width [expr {$pair_step * $track + $width}]
foreach index [dict keys $slice_boxes] {
  set box [dict get $slice_boxes $index]
  set centre [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
  set pattern [expr {$core_left + [dict get $m7 offset]}]
  set left [expr {$pattern + floor(($centre - $pattern) / $quarter) * $quarter}]
  set best {}
  foreach neighbour [list [expr {$left - $quarter}] $left] {
    for {set step $pair_step} {$neighbour + $step * $track + $pair_width + $spacing <= $neighbour + $quarter + 1e-6} {incr step} {
      set x [expr {$neighbour + $step * $track}]
      if {$best eq "" || abs($x + $pair_width / 2 - $centre) < abs([lindex $best 0] + $pair_width / 2 - $centre)} {
        set best [list $x]
      }
    }
  }
  set x [lindex $best 0]
  set ground [expr {$x + $pair_step * $track}]
  if {$index < 4} {
    strap VDD M7 $x $south_bottom [expr {$x + $width}] $south_top
    strap VSS M7 $ground $south_bottom [expr {$ground + $width}] $south_top
  } else {
    strap VDD_SW M7 $x [expr {$switched_bottom + $split_gap / 2}] [expr {$x + $width}] [expr {$switched_top - $split_gap / 2}]
    strap VSS M7 $ground $switched_bottom [expr {$ground + $width}] $switched_top
  }
  puts [format "pdn: slice %d centre %.3f um, M7 pair at %.3f and %.3f um" $index $centre $x $ground]
}

dict with m8 {
  for {set y [expr {$core_bottom + $offset}]} {$y + $pitch / 2 + $width < $strip_bottom} {set y [expr {$y + $pitch}]} {
    horizontal_power M8 $y [expr {$y + $width}]
    set ground [expr {$y + $pitch / 2}]
    strap VSS M8 $core_left $ground $core_right [expr {$ground + $width}]
  }
}
foreach {net y width} $strip_straps {
  strap $net M8 $core_left $y $core_right [expr {$y + $width}]
}

# vias at every crossing of one net, pitched for the cut spacing rules
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW
define_pdn_grid -name mesh -existing
add_pdn_connect -grid mesh -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid mesh -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114
pdngen

# bumps as M9 pins on the straps of their net under the pad
# Sign-off feeds each net over these pins, so a bump is its whole pad on the
# straps rather than a point.
set ports {}
foreach net {VDD VDD_SW VSS} {
  set port [odb::dbBTerm_create [$block findNet $net] $net]
  $port setIoType INOUT
  $port setSigType [expr {$net eq "VSS" ? "GROUND" : "POWER"}]
  dict set ports $net $port
}
set map [open $::env(BUILD)/bumps.csv w]
puts $map "net,x,y,size"
foreach bump $bumps {
  lassign $bump net x y
  puts $map "$net,$x,$y,$bump_size"
  set half [units [expr {$bump_size / 2}]]
  set x [units $x]
  set y [units $y]
  set pin [odb::dbBPin_create [dict get $ports $net]]
  $pin setPlacementStatus FIRM
  foreach box [concat {*}[lmap wire [[$block findNet $net] getSWires] { $wire getWires }]] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
      continue
    }
    set left [expr {max([$box xMin], $x - $half)}]
    set right [expr {min([$box xMax], $x + $half)}]
    set bottom [expr {max([$box yMin], $y - $half)}]
    set top [expr {min([$box yMax], $y + $half)}]
    if {$left < $right && $bottom < $top} {
      odb::dbBox_create $pin [$tech findLayer M9] $left $bottom $right $top
    }
  }
}
close $map

foreach net {VDD VDD_SW VSS} {
  check_power_grid -net $net
}

write_db $::env(BUILD)/pdn.odb
write_def $::env(BUILD)/pdn.def
