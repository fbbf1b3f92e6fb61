set level $::env(LEVEL)
set build $::env(BUILD)
set output $::env(OUTPUT)
set tolerance 0.1
source [file join [file dirname [info script]] .. flow $level libraries.tcl]
set_thread_count 4

foreach file [list $build/final.odb $build/final.spef $::env(SDC)] {
  if {![file exists $file]} {
    error "handoff_sdc_check: $file is missing"
  }
}
read_db $build/final.odb
read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)

# the hand-off files must time without the helper
if {[info exists ::env(COMPARE)] && [info commands at_mean_arrival] ne ""} {
  error "handoff_sdc_check: $::env(SDC) loaded the sign-off helper"
}

# worst path through each port, setup and hold
set figures {}
foreach name $::env(PORTS) {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    error "handoff_sdc_check: no port $name"
  }
  set direction [get_property $port direction]
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach check {max min} {
    with_output_to_variable text [list report_checks $through $port -path_delay $check -digits 3]
    if {![regexp {(-?[0-9.]+)\s+data required time} $text -> required]
      || ![regexp {(-?[0-9.]+)\s+data arrival time} $text -> arrival]} {
      error "handoff_sdc_check: no timed path through $name ($check)"
    }
    dict set figures [list $name $check] [list $direction $required $arrival]
  }
}

set file [open $output w]
puts $file "port\tcheck\tdirection\trequired_ps\tarrival_ps"
dict for {key values} $figures {
  puts $file [join [concat $key $values] \t]
}
close $file

if {![info exists ::env(COMPARE)]} {
  exit
}

# against the figures of the project's own SDC
set file [open $::env(COMPARE)]
gets $file
set expected {}
while {[gets $file line] >= 0} {
  lassign [split $line \t] name check direction required arrival
  dict set expected [list $name $check] [list $direction $required $arrival]
}
close $file

set faults 0
puts [format "%-16s %-5s %-7s %13s %13s %13s %13s" port check side project_ps handoff_ps difference verdict]
dict for {key values} $figures {
  if {![dict exists $expected $key]} {
    error "handoff_sdc_check: $::env(COMPARE) has no row for $key"
  }
  foreach side {required arrival} index {1 2} {
    set project [lindex [dict get $expected $key] $index]
    set handoff [lindex $values $index]
    set difference [expr {$handoff - $project}]
    set verdict [expr {abs($difference) > $tolerance ? "differs" : "same"}]
    puts [format "%-16s %-5s %-7s %13.3f %13.3f %13.3f %13s" {*}$key $side $project $handoff $difference $verdict]
    if {abs($difference) > $tolerance} {
      incr faults
    }
  }
}
if {$faults} {
  error "handoff_sdc_check: $faults figures of $::env(SDC) differ from $::env(COMPARE) by more than $tolerance ps"
}
puts "handoff_sdc_check: $level, every figure within $tolerance ps"
