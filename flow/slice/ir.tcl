# Static drop of the slice fed where the top's straps cross its pins, with
# the power of every instance from flow/slice/ir_power.tcl. No Liberty is
# read, so that the solver takes only those powers.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SLICE_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach memory {fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform/lef/$memory.lef
}
set_thread_count 4
set output $::env(OUTPUT)
read_def $::env(BUILD)/final.def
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

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set supply 0.63
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

set powers [open $output/instances.tsv]
set count 0
while {[gets $powers line] >= 0} {
  lassign [split $line \t] name power
  set_pdnsim_inst_power -inst $name -power $power
  incr count
}
close $powers
if {$count == 0} {
  error "slice ir: $output/instances.tsv gives no power"
}

# The top's M7 straps cross the slice's M6 pins every 5.4 um for each net,
# and the slice is fed only there. Where they cross depends on the slice's
# place in the top, so the crossings start a quarter pitch in for VDD and
# three quarters in for VSS, as within one pitch of the top's straps.
set m7_pitch 5.4
set m7_width 0.544
if {[info exists ::env(IR_EDIT)]} {
  source $::env(IR_EDIT)
}
set width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set outline [open $output/outline.csv w]
puts $outline "name,x0,y0,x1,y1"
puts $outline "die,0,0,$width,$height"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    puts $outline [join [list [$inst getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]] ,]
  }
}
close $outline

set feed_list [open $output/feeds.csv w]
puts $feed_list "net,x,y,size"
set feeds [dict create]
foreach {net start} {VDD 0.25 VSS 0.75} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M6"} {
          continue
        }
        set x0 [expr {[$box xMin] / double($dbu)}]
        set x1 [expr {[$box xMax] / double($dbu)}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        for {set x [expr {$start * $m7_pitch}]} {$x < $x1} {set x [expr {$x + $m7_pitch}]} {
          if {$x > $x0} {
            dict lappend feeds $net [list $x $y]
            puts $feed_list "$net,$x,$y,$m7_width"
          }
        }
      }
    }
  }
  if {![dict exists $feeds $net]} {
    error "slice ir: $net has no M6 pin"
  }
}
close $feed_list

set report [open $output/ir.rpt w]
puts $report "net\tfeeds\tworst_mv\tworst_pct\tinstance\tx\ty"
foreach net {VDD VSS} {
  set rail [expr {$net eq "VSS" ? 0.0 : $supply}]
  set stem $output/ir_$net
  set vsrc [open $stem.vsrc w]
  foreach feed [dict get $feeds $net] {
    lassign $feed x y
    puts $vsrc "$x,$y,$m7_width,$rail"
  }
  close $vsrc
  analyze_power_grid -net $net -vsrc $stem.vsrc -voltage_file $stem.voltage.csv -error_file $stem.errors.rpt

  set worst {0 - 0 0}
  set voltages [open $stem.voltage.csv]
  gets $voltages
  while {[gets $voltages line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    set drop [expr {abs($rail - $voltage)}]
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop $instance $x $y]
    }
  }
  close $voltages
  lassign $worst drop instance x y
  puts $report [format "%s\t%d\t%.3f\t%.3f\t%s\t%.1f\t%.1f" $net [llength [dict get $feeds $net]] \
    [expr {$drop * 1e3}] [expr {100 * $drop / $supply}] $instance $x $y]
}
close $report

set report [open $output/ir.rpt]
gets $report
set failed 0
while {[gets $report line] >= 0} {
  lassign [split $line \t] net feeds worst_mv worst_pct instance
  if {[info exists ::env(IR_LIMIT_PCT)] && $worst_pct > $::env(IR_LIMIT_PCT)} {
    puts "slice ir: $net drops $worst_pct% ($worst_mv mV at $instance), above $::env(IR_LIMIT_PCT)%"
    set failed 1
  } else {
    puts "slice ir: $net drops $worst_pct% ($worst_mv mV at $instance)"
  }
}
close $report
if {$failed} {
  error "slice ir: the drop is above $::env(IR_LIMIT_PCT)%"
}
