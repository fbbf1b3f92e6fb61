set level $::env(LEVEL)
set build $::env(BUILD)
set mode_sdc $::env(SDC)
set output $::env(OUTPUT)
source [file join [file dirname [info script]] .. flow $level libraries.tcl]
set_thread_count 4

foreach file [list $build/final.odb $build/final.spef $mode_sdc] {
  if {![file exists $file]} {
    error "handoff_sdc: $file is missing"
  }
}
read_db $build/final.odb
read_spef $build/final.spef

# the helper names its reference registers behind the built tree only
set ::clock_tree_built 1
read_sdc $mode_sdc

proc read_lines {path} {
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  return $lines
}

# the mode file with the common file that it sources put in its place
set lines {}
set sources [list $mode_sdc]
foreach line [read_lines $mode_sdc] {
  if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $line -> name]} {
    set common [file join [file dirname $mode_sdc] $name]
    lappend sources $common
    lappend lines {*}[read_lines $common]
  } else {
    lappend lines $line
  }
}

# Each helper call becomes the words that it returned in this session. The
# helper also propagates every clock behind the tree, so the file does that
# in its place.
set written {}
set references {}
foreach line $lines {
  if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
    lappend written "set_propagated_clock \[all_clocks\]"
    continue
  }
  if {[regexp {^(\s*)set (\w+) \[at_mean_arrival (\w+)\]\s*$} $line -> indent variable clock]} {
    if {![info exists ::$variable]} {
      error "handoff_sdc: $mode_sdc left no variable $variable"
    }
    set words [set ::$variable]
    if {[llength $words] != 4 || [lindex $words 0] ne "-clock" || [lindex $words 1] ne $clock
      || [lindex $words 2] ne "-reference_pin"} {
      error "handoff_sdc: $variable is {$words}, not a clock and a reference register of $clock"
    }
    set pin [get_full_name [lindex $words 3]]
    set found [get_pins -quiet $pin]
    if {[llength $found] != 1 || [get_full_name $found] ne $pin} {
      error "handoff_sdc: the name $pin finds [llength $found] pins"
    }
    set mean [format %.3f [mean_clock_arrival $clock]]
    lappend written "${indent}# mean arrival of $clock at the registers $mean ps at $corner"
    lappend written "${indent}set $variable \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
    lappend references [list $variable $clock $pin $mean]
    continue
  }
  lappend written $line
}

foreach line $written {
  if {[regexp {^\s*#} $line]} {
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::|sdc\.tcl} $line]} {
    error "handoff_sdc: a helper call is left in: $line"
  }
}
if {![llength $references]} {
  error "handoff_sdc: $mode_sdc names no reference register"
}

set file [open $output w]
puts $file "# written by scripts/handoff_sdc.tcl from [join $sources { and }] on $build/final.odb at $corner."
puts $file "# The port budgets count from the reference registers that the timer resolved there."
puts $file ""
puts $file [join $written \n]
close $file

foreach reference $references {
  lassign $reference variable clock pin mean
  puts "handoff_sdc: $corner $variable $clock $pin mean $mean ps"
}
