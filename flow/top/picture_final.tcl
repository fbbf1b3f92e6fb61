# openroad -gui picture_final.tcl, with DEF, SLICE_LEF, TOP_VT and IMAGE set;
# the GUI is needed to colour instances
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(TOP_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)
read_def $::env(DEF)

# colours: grant and request stages, column stages, the other stages, the
# clock trunk's buffers
select -type Inst -name g_lane* -highlight 0
select -type Inst -name g_column* -highlight 1
select -type Inst -name u_*_stage* -highlight 2
select -type Inst -name clock_* -highlight 3

# signal wiring, supplies and lower layers would hide the cells
set options {}
foreach control {Misc/Instances/Pins Nets/Signal Nets/Power Nets/Ground Layers/M1 Layers/M2 Layers/M3
  Layers/M4 Layers/M5 Layers/M8 Layers/M9} {
  lappend options -display_option [list $control false]
}

# the whole die, then the west and east ends at a larger scale
set die [ord::get_die_area]
set width [lindex $die 2]
set height [lindex $die 3]
save_image -area [list 0 0 $width $height] -width 2600 {*}$options $::env(IMAGE)
set stem [file rootname $::env(IMAGE)]
save_image -area [list 0 0 [expr {$width / 4}] $height] -width 1100 {*}$options ${stem}_west.png
save_image -area [list [expr {$width * 3 / 4}] 0 $width $height] -width 1100 {*}$options ${stem}_east.png
exit
