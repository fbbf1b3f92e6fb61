# order of a core reset's clears at each slice: the latest fall of ing<i>_ready
# against the earliest fall of the slice's reset input, both from rst_core_n,
# through the asynchronous clears of the ingress gate and of the reset copy
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set top_build $::env(TOP_BUILD)
set slice_build $::env(SLICE_BUILD)
set output $::env(OUTPUT)
set ready_budget 450

foreach file [list $top_build/final.v $top_build/final.spef $slice_build/voq_slice_$corner.lib] {
  if {![file exists $file]} {
    error "reset_order: $file is missing"
  }
}
file mkdir $output

foreach vt {RVT LVT SLVT} {
  foreach {group issue} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$issue
  }
}
read_liberty $slice_build/voq_slice_$corner.lib
read_verilog $top_build/final.v
link_design voq_top
read_spef $top_build/final.spef
# the SDC drops hold from the asynchronous ports, which would remove their
# early arrivals, so that one exception is skipped here
rename set_false_path sdc_false_path
proc set_false_path {args} {
  if {[lsearch -exact $args -hold] >= 0} {
    return
  }
  eval sdc_false_path $args
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

# the clear arcs are off by default; they carry both falls
set sta_preset_clear_arcs_enabled 1

proc arrival {delay from to} {
  sta::redirect_string_begin
  report_checks -unconstrained -path_delay $delay -from $from -to $to -format full -digits 1
  set text [sta::redirect_string_end]
  if {![regexp {(-?[0-9.]+)\s+data arrival time} $text -> value]} {
    error "reset_order: no path from [get_full_name $from] to [get_full_name $to]"
  }
  return $value
}

set report [open $output/reset_order_$corner.rpt w]
puts $report [format "%-6s %12s %14s %10s" slice ready_max_ps reset_in_min_ps margin_ps]
set worst ""
for {set i 0} {$i < 8} {incr i} {
  set ready [arrival max [get_ports rst_core_n] [get_ports ing${i}_ready]]
  set reset [arrival min [get_ports rst_core_n] [get_pins u_slice$i/rst_core_n]]
  set margin [expr {$reset - $ready - $ready_budget}]
  puts $report [format "%-6d %12.1f %14.1f %10.1f" $i $ready $reset $margin]
  if {$worst eq "" || $margin < $worst} {
    set worst $margin
  }
}
puts $report "margin = earliest slice reset input - (latest ing_ready fall + $ready_budget ps budget)"
close $report
puts "reset order $corner: worst margin [format %.1f $worst] ps, see $output/reset_order_$corner.rpt"

# spread of a port's fall over its own domain's synchronous resets, through
# the bypass AND of the synchronizer, which no clock times
proc spread {domain delay} {
  set bypass [get_pins -quiet u_clocking.u_${domain}_reset_sync.u_bypass/Y]
  if {$bypass eq ""} {
    error "reset_order: no reset bypass output in the $domain domain"
  }
  sta::redirect_string_begin
  report_checks -unconstrained -path_delay $delay -from [get_ports rst_${domain}_n] -through $bypass -format full -digits 1
  set text [sta::redirect_string_end]
  if {![regexp {(-?[0-9.]+)\s+data arrival time} $text -> value]} {
    error "reset_order: no path from rst_${domain}_n through its bypass"
  }
  regexp {Endpoint: (\S+)} $text -> endpoint
  return [list $value $endpoint]
}

foreach domain {core ctrl} {
  lassign [spread $domain min] early early_end
  lassign [spread $domain max] late late_end
  puts [format "reset order %s: rst_%s_n falls at its synchronous resets from %.1f ps (%s) to %.1f ps (%s)" $corner $domain $early $early_end $late $late_end]
}
