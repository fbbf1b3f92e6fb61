# Static drop of each net from the bumps, with the power of every instance
# from flow/top/ir_power.tcl. No Liberty is read, so that the solver takes
# only those powers.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(TOP_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)
set_thread_count 4
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set output [expr {[info exists ::env(OUTPUT)] ? $::env(OUTPUT) : $::env(BUILD)}]
set mode $::env(MODE)
read_def $::env(BUILD)/$stage.def
# Sheet and cut resistances from the kit's extraction figures, which give
# ohms per um of a wire of the layer's width and ohms a cut. Without Liberty
# the timer's wire figures cannot be set, so the layers take them.
set tech [ord::get_db_tech]
set microns [$tech getDbUnitsPerMicron]
set figures [open $platform/setRC.tcl]
while {[gets $figures line] >= 0} {
  if {[regexp {set_layer_rc -layer (M\d) -resistance ([0-9.eE+-]+)} $line -> name value]} {
    set layer [$tech findLayer $name]
    $layer setResistance [expr {$value * 1e3 * [$layer getWidth] / double($microns)}]
  } elseif {[regexp {set_layer_rc -via (V\d) -resistance ([0-9.eE+-]+)} $line -> name value]} {
    [$tech findLayer $name] setResistance [expr {$value * 1e3}]
  }
}
close $figures

# The kit gives M8 and M9 no resistance, which stops the analysis. Sign-off
# takes 0.4 ohm a square for both, above the extraction rules' 0.336 and
# 0.356, so that value is used here.
[$tech findLayer M8] setResistance 0.4
[$tech findLayer M9] setResistance 0.4

set block [ord::get_db_block]
set supply 0.63
foreach net {VDD VDD_SW} {
  set_pdnsim_net_voltage -net $net -voltage $supply
}
set_pdnsim_net_voltage -net VSS -voltage 0

set powers [open $output/ir_${mode}_instances.tsv]
set count 0
while {[gets $powers line] >= 0} {
  lassign [split $line \t] name power
  set_pdnsim_inst_power -inst $name -power $power
  incr count
}
close $powers
if {$count == 0} {
  error "ir: $output/ir_${mode}_instances.tsv gives no power"
}
puts "ir: $count instances with their power"

# sources at the bumps of each net
set map [open $::env(BUILD)/bumps.csv]
gets $map
set sources {}
while {[gets $map line] >= 0} {
  lassign [split $line ,] net x y size
  dict lappend sources $net [list $x $y $size]
}
close $map

# a bad case may edit the sources
if {[info exists ::env(IR_EDIT)]} {
  source $::env(IR_EDIT)
}

if {$output ne $::env(BUILD)} {
  file copy -force $::env(BUILD)/bumps.csv $output/bumps.csv
}

# outline of the die and the slices, for the drop maps
set dbu [$block getDbUnitsPerMicron]
set outline [open $output/outline.csv w]
puts $outline "name,x0,y0,x1,y1"
set die [$block getDieArea]
puts $outline "die,0,0,[expr {[$die xMax] / double($dbu)}],[expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  if {[string match u_slice? [$inst getName]]} {
    set box [$inst getBBox]
    puts $outline [join [list [$inst getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]] ,]
  }
}
close $outline

# NETS may add VSS, whose drop is its rise above ground
set nets [expr {$mode eq "func_sw_off" ? {VDD} : {VDD VDD_SW}}]
if {[info exists ::env(NETS)]} {
  set nets $::env(NETS)
}
set report [open $output/ir_$mode.rpt w]
puts $report "net\tbumps\tworst_mv\tworst_pct\tinstance\tx\ty\tstrip_mv"
foreach net $nets {
  set rail [expr {$net eq "VSS" ? 0.0 : $supply}]
  set stem $output/ir_${mode}_$net
  set vsrc [open $stem.vsrc w]
  foreach source [dict get $sources $net] {
    lassign $source x y size
    # the bump's whole pad
    puts $vsrc "$x,$y,$size,$rail"
  }
  close $vsrc
  analyze_power_grid -net $net -vsrc $stem.vsrc -voltage_file $stem.voltage.csv -error_file $stem.errors.rpt

  # worst drop at a cell or slice pin, and in the north strip
  set strip_bottom [expr {[[[$block findInst u_slice4] getBBox] yMax] / double([$block getDbUnitsPerMicron])}]
  set worst {0 - 0 0}
  set strip 0
  set voltages [open $stem.voltage.csv]
  gets $voltages
  while {[gets $voltages line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    set drop [expr {abs($rail - $voltage)}]
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop $instance $x $y]
    }
    if {$y > $strip_bottom && $drop > $strip} {
      set strip $drop
    }
  }
  close $voltages
  lassign $worst drop instance x y
  puts $report [format "%s\t%d\t%.2f\t%.2f\t%s\t%.1f\t%.1f\t%.2f" $net [llength [dict get $sources $net]] \
    [expr {$drop * 1e3}] [expr {100 * $drop / $supply}] $instance $x $y [expr {$strip * 1e3}]]
}
close $report

# the top's share of the drop, when a limit is given
if {[info exists ::env(IR_LIMIT_PCT)]} {
  set report [open $output/ir_$mode.rpt]
  gets $report
  set failed {}
  while {[gets $report line] >= 0} {
    lassign [split $line \t] net bumps worst_mv worst_pct
    if {$worst_pct > $::env(IR_LIMIT_PCT)} {
      lappend failed "ir: $net drops $worst_pct% in $mode, above $::env(IR_LIMIT_PCT)%"
    } else {
      puts "ir: $net drops $worst_pct% in $mode, within $::env(IR_LIMIT_PCT)%"
    }
  }
  close $report
  if {[llength $failed] > 0} {
    error [join $failed \n]
  }
}
