source [file join [file dirname [info script]] libraries.tcl]
set_thread_count 4
read_db $::env(BUILD)/floorplan.odb

# Every flop of the top's own becomes its scan twin with the same drive and
# threshold voltage, and is made anew under its own name, since the database
# can't swap masters with more pins. Scan inputs are joined after placement.
# These stay plain flops:
#  - the sequencer's isolation, clock-enable, reset and regulator-enable
#    registers and their copies, which hold in test mode so that shifting
#    never isolates, stops or resets a slice or toggles pwr_sw_en
#  - the chain ends, whose data input is the chain
#  - flops with an asynchronous clear, which have no scan twin in the kit
set held {^(u_sequencer\.(isolate|clock_enable|slice_rst_n|pwr_sw_en)|u_isolation\d\.u_(inner|outer)_copy\.|u_control_stage\.|u_reset_copy\.|u_enable_copy\.|u_scan_end\.)}
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
set cleared 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set inst_name [$inst getName]
  if {[string match DFFASRHQN* $master]} {
    incr cleared
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
      error "scan: $master ($inst_name) has no scan twin"
    }
    continue
  }
  if {[regexp $held $inst_name]} {
    incr kept
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $inst_name]

  # the new flop stays in the fence of the end that its unit belongs to
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped, $kept held or chain ends kept, $cleared with a clear kept"

write_db $::env(BUILD)/scan.odb
write_def $::env(BUILD)/scan.def
