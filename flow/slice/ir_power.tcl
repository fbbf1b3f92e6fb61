source [file join [file dirname [info script]] libraries.tcl]
set_thread_count 4
set output $::env(OUTPUT)
file mkdir $output
read_db $::env(BUILD)/final.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
read_spef $::env(BUILD)/final.spef

set scale [expr {[info exists ::env(IR_POWER_SCALE)] ? $::env(IR_POWER_SCALE) : 1.0}]

# Power of every instance for the drop analysis (flow/slice/ir.tcl), one
# line an instance, with the cells at the activity of one slice of the
# buffer's steady window
read_vcd -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY_VCD)
report_activity_annotation > $output/annotation.rpt
set file [open $output/annotation.rpt]
set text [read $file]
close $file
if {![regexp {vcd\s+(\d+)} $text -> annotated] || ![regexp {unannotated\s+(\d+)} $text -> unannotated]} {
  error "slice ir: no annotation counts in annotation.rpt"
}
if {$annotated == 0 || $unannotated > 0.05 * ($annotated + $unannotated)} {
  error "slice ir: $::env(ACTIVITY_SCOPE) annotates $annotated pins and leaves $unannotated"
}

# Memories draw the specification's power for IR, each accessed every cycle,
# in place of their typical-only Liberty power.
set memory_power {fakeram7_64x256 4.0e-3 fakeregfile_128x64 2.0e-3 fakeregfile_64x64 1.0e-3}
set cells_power 0.0
set memories_power 0.0
set powers [open $output/instances.tsv w]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[dict exists $memory_power $master]} {
    set power [expr {$scale * [dict get $memory_power $master]}]
    set memories_power [expr {$memories_power + $power}]
  } else {
    set power [expr {$scale * [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}]
    set cells_power [expr {$cells_power + $power}]
  }
  puts $powers "[[sta::sta_to_db_inst $cell] getName]\t$power"
}
close $powers
puts [format "slice ir: cells %.2f mW, memories %.2f mW, %.2f times full load" \
  [expr {$cells_power * 1e3}] [expr {$memories_power * 1e3}] $scale]

