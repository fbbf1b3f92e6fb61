source [file join [file dirname [info script]] libraries.tcl]
set_thread_count 4
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set output [expr {[info exists ::env(OUTPUT)] ? $::env(OUTPUT) : $::env(BUILD)}]
file mkdir $output
read_db $::env(BUILD)/$stage.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl

if {[file exists $::env(BUILD)/$stage.spef]} {
  read_spef $::env(BUILD)/$stage.spef
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set mode $::env(MODE)

# Power of every instance for the drop analysis (flow/top/ir.tcl), one line
# an instance. Each slice draws the power that the top's sign-off gives it,
# read from its configuration so that both analyses count the same load. The
# top's cells draw what this timing session gives them, at the activity of
# the dump in ACTIVITY_VCD where one is given and else at its default
# activity. In func_sw_off, slices 4 to 7 draw nothing and their clamps are
# held by case analysis. IR_POWER_SCALE multiplies the power of the slices
# and of every top cell, since the limit holds at 1.25 times full-load power.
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
set powers [open $output/ir_${mode}_instances.tsv w]
foreach inst [$block getInsts] {
  if {[regexp {^u_slice(\d)$} [$inst getName] -> index]} {
    set power [expr {$mode eq "func_sw_off" && $index >= 4 ? 0.0 : $slice_power}]
    puts $powers "[$inst getName]\t$power"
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
set top_power 0.0
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "voq_slice"} {
    continue
  }
  set power [expr {$scale * [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}]
  puts $powers "[[sta::sta_to_db_inst $cell] getName]\t$power"
  set top_power [expr {$top_power + $power}]
}
close $powers
puts [format "ir: the top's cells draw %.2f mW, %.2f times their own" [expr {$top_power * 1e3}] $scale]

