set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set top_build $::env(TOP_BUILD)
set slice_build $::env(SLICE_BUILD)
set stage $::env(TOP_STAGE)
set output $::env(OUTPUT)
set spread_limit $::env(SPREAD_LIMIT)
set offset_limit $::env(OFFSET_LIMIT)

# The placed stages have estimated wires, one file a corner when the stage
# held two corners.
set top_spef $top_build/$stage.spef
if {![file exists $top_spef] && [file exists $top_build/${stage}_$corner.spef]} {
  set top_spef $top_build/${stage}_$corner.spef
}
foreach file [list $top_build/$stage.v $top_spef $slice_build/final.v $slice_build/final.spef $::env(SDC)] {
  if {![file exists $file]} {
    error "clock_arrivals: $file is missing"
  }
}
file mkdir $output

foreach vt {RVT LVT SLVT} {
  foreach {group issue} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$issue
  }
}
foreach memory {fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$memory.lib
}

read_verilog $slice_build/final.v
read_verilog $top_build/$stage.v
link_design voq_top

set slices [lsort [lmap cell [get_cells -filter "ref_name == voq_slice"] { get_full_name $cell }]]
if {[llength $slices] != 8} {
  error "clock_arrivals: [llength $slices] slices in the top, 8 expected"
}

read_spef $top_spef
foreach slice $slices {
  read_spef -path $slice $slice_build/final.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Arrivals are taken without the on-chip variation, so that min and max tell
# the tree alone.
unset_timing_derate

# arrivals by level
set arrivals {}
foreach pin [all_registers -clock_pins -rise_clock clk_core] {
  set name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    error "clock_arrivals: no clock arrives at $name"
  }
  set level top
  foreach slice $slices {
    if {[string first $slice/ $name] == 0} {
      set level $slice
      break
    }
  }
  dict lappend arrivals $level $arrival
  dict lappend arrivals all $arrival
  if {$level ne "top"} {
    dict lappend arrivals slices $arrival
  }
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set report [open $output/clock_arrivals_$corner.rpt w]
puts $report [format "%-10s %7s %9s %9s %9s %9s %9s" level pins min_ps max_ps mean_ps spread_ps pin_ps]
foreach level [concat top $slices slices all] {
  set values [dict get $arrivals $level]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set pin_arrival {}
  if {$level in $slices} {
    set pin_arrival [format %.1f [get_property [get_pins $level/clk_core] arrival_max_rise]]
  }
  puts $report [format "%-10s %7d %9.1f %9.1f %9.1f %9.1f %9s" $level [llength $values] $low $high [mean $values] [expr {$high - $low}] $pin_arrival]
}
set all [dict get $arrivals all]
set spread [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
set offset [expr {[mean [dict get $arrivals top]] - [mean [dict get $arrivals slices]]}]
puts $report [format "corner %s spread_ps %.1f top_minus_slices_ps %.1f" $corner $spread $offset]
close $report

set file [open $output/clock_arrivals_$corner.rpt]
puts [read $file]
close $file

# limits
if {$spread > $spread_limit} {
  error "clock_arrivals: arrivals spread over [format %.1f $spread] ps at $corner, more than $spread_limit ps"
}
if {abs($offset) > $offset_limit} {
  error "clock_arrivals: the top's mean arrival is [format %.1f $offset] ps from the slices' at $corner, more than $offset_limit ps"
}
puts "CLOCK ARRIVALS PASS $corner"
