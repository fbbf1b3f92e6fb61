# Every input port that switches drives buffers only, so that each port has
# a buffer of its own between it and the logic, as sign-off's electrical
# check asks. The repairs after the port buffers may hang a load straight on
# a port's net: after the tree's repairs on the first route of the outline
# at RTL freeze, rst_core_n drove the reset tree's west register as well as
# its two buffers. Such loads get a buffer of their own at their middle.
proc buffer_port_loads {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
  set count 0
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
        || [$port getName] in $clock_ports} {
      continue
    }
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [regexp {^BUF} [$master getName]]} {
        continue
      }
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $loads] == 0} {
      continue
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs] * $dbu)}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys] * $dbu)}]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $loads -location [list $x $y] \
      -buffer_name port_load -net_name port_load
    puts "port loads: [$port getName] drove [llength $loads] loads straight, now through a buffer"
    incr count
  }
  puts "port loads: $count ports given a buffer for their loads"
}
