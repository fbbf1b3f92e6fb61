# openroad -gui picture.tcl, with DEF, IMAGE and IMAGE_WIDTH set; labels,
# rulers and highlights are drawn only in the GUI
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SLICE_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach memory {fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform/lef/$memory.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# memory names
# The GUI's own instance names elide the bank index of the data macros, so
# each macro gets a label with its wrapper's name (every leaf is u_macro).
# The narrow two-ports abut in pairs, so their labels alternate in height.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [[$inst getBBox] xMin] $inst]
  }
}
set narrow 0
foreach entry [lsort -integer -index 0 $macros] {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  set size 10
  if {[$box getDX] < 20 * $units} {
    set y [expr {([$box yMin] + [$box getDY] * (1 + $narrow % 2) / 3.0) / $units}]
    set size 9
    incr narrow
  }
  set name [string map {\\ "" .u_macro ""} [$inst getName]]
  add_label -position [list $x $y] -anchor center -size $size -color black $name
}

# pin edges
# Pins of 24 nm are below one pixel, so the signal pins are highlighted and
# a ruler outside the die spans each edge's pins.
select -type BTerm -filter "Signal type=SIGNAL" -highlight 4
set die [ord::get_die_area]
lassign $die die_x0 die_y0 die_x1 die_y1
set margin 6
foreach edge {south north} {
  set low {}
  set high {}
  set count 0
  set layers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} { continue }
    set box [$bterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    if {($edge eq "south") != ($y < ($die_y0 + $die_y1) / 2.0)} { continue }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    if {$low eq "" || $x < $low} { set low $x }
    if {$high eq "" || $x > $high} { set high $x }
    incr count
    foreach pin_box [[lindex [$bterm getBPins] 0] getBoxes] {
      lappend layers [[$pin_box getTechLayer] getName]
    }
  }
  if {$edge eq "south"} {
    set y [expr {$die_y0 - $margin / 2.0}]
  } else {
    set y [expr {$die_y1 + $margin / 2.0}]
  }
  gui::add_ruler $low $y $high $y "$edge edge, $count signal pins on [join [lsort -unique $layers] {, }], span in um" $edge 0
}

# cells and macros only; wiring and instance pins would hide them
set options {}
foreach control {Misc/Instances/Pins Misc/Instances/Names Nets/Signal Nets/Clock Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
set area [list [expr {$die_x0 - $margin}] [expr {$die_y0 - $margin}] [expr {$die_x1 + $margin}] [expr {$die_y1 + $margin}]]
save_image -area $area -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE)
exit
