source [file join [file dirname [info script]] libraries.tcl]
set_thread_count 4
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set output [expr {[info exists ::env(OUTPUT)] ? $::env(OUTPUT) : $::env(BUILD)}]
file mkdir $output
read_def $::env(BUILD)/$stage.def
read_sdc $::env(SDC)
source $platform/setRC.tcl

# The kit gives M8 and M9 no resistance, which stops the analysis. Sign-off
# takes 0.4 ohm a square for both, above the extraction rules' 0.336 and
# 0.356, so that value (per um of a 0.04 um wire) is used here.
set_layer_rc -layer M8 -resistance 1.0e-2
set_layer_rc -layer M9 -resistance 1.0e-2
if {[file exists $::env(BUILD)/$stage.spef]} {
  read_spef $::env(BUILD)/$stage.spef
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set mode $::env(MODE)
set supply 0.63
foreach net {VDD VDD_SW} {
  set_pdnsim_net_voltage -net $net -voltage $supply
}
set_pdnsim_net_voltage -net VSS -voltage 0

# Each slice draws the power that the top's sign-off gives it, read from its
# configuration so that both analyses count the same load. The top's cells
# draw what the timing session gives them, at the activity of the dump in
# ACTIVITY_VCD where one is given and else at its default activity. In
# func_sw_off, slices 4 to 7 draw nothing and their clamps are held by case
# analysis. IR_POWER_SCALE multiplies the power of the slices and of every
# top cell, since the limit holds at 1.25 times full-load power.
set scale [expr {[info exists ::env(IR_POWER_SCALE)] ? $::env(IR_POWER_SCALE) : 1.0}]
set config [open signoff/voq_top.toml]
set slice_power {}
while {[gets $config line] >= 0} {
  if {[regexp {^macro_mw\.voq_slice\s*=\s*([0-9.]+)} $line -> milliwatts]} {
    set slice_power [expr {$milliwatts / 1000.0}]
  }
}
close $config
if {$slice_power eq ""} {
  error "ir: signoff/voq_top.toml gives no macro_mw.voq_slice"
}
set slice_power [expr {$scale * $slice_power}]
puts [format "ir: each slice draws %.2f mW, %.2f times its configured power" [expr {$slice_power * 1e3}] $scale]
foreach inst [$block getInsts] {
  if {[regexp {^u_slice(\d)$} [$inst getName] -> index]} {
    set power [expr {$mode eq "func_sw_off" && $index >= 4 ? 0.0 : $slice_power}]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
  }
}

if {[info exists ::env(ACTIVITY_VCD)]} {
  read_vcd -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY_VCD)
  report_activity_annotation > $output/ir_${mode}_annotation.rpt
}
report_power > $output/ir_${mode}_power.rpt
set file [open $output/ir_${mode}_power.rpt]
puts [read $file]
close $file
if {$scale != 1.0} {
  set top_power 0.0
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "voq_slice"} {
      continue
    }
    set power [expr {$scale * [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}]
    set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $cell] getName] -power $power
    set top_power [expr {$top_power + $power}]
  }
  puts [format "ir: the top's cells draw %.2f mW, %.2f times their own" [expr {$top_power * 1e3}] $scale]
}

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
