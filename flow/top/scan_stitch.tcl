# Chains 0 to 7 leave slice 3 at the east end of the south row, take the
# top's own scan flops and end in their flop beside the west pins. The flops
# are cut into eight stripes of equal count from west to east, chain k takes
# stripe k, and each stripe is walked from south to north in bands of 5.4 um,
# alternately westward and eastward. SDFH has QN alone, so each chain inverts
# at every flop.

set chains 8
set band [expr {5.4 * $dbu}]
set flops {}
set ends {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[$inst getLocation]]
  } elseif {[regexp {^u_scan_end\.stage\\?\[(\d+)\\?\]} [$inst getName] -> bit] && $bit < $chains} {
    dict set ends $bit $inst
  }
}
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($chains)))}]
set slice [$block findInst u_slice3]

for {set chain 0} {$chain < $chains} {incr chain} {
  set keyed {}
  foreach flop [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] {
    lassign $flop inst x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? $x : -$x}]
    lappend keyed [list $row $along $inst]
  }
  set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]

  # a synchronizer's first stage never feeds the chain end
  set last [lindex $order end]
  if {[regexp {sync.*meta} [$last getName]]} {
    set order [linsert [lrange $order 0 end-1] end-1 $last]
  }

  # Placement buffered the way from slice 3 to the end flop's input gate,
  # which loads the flop only in shift; the top's flops now take that way,
  # and its buffers go.
  set source [[$slice findITerm "scan_out\[$chain\]"] getNet]
  set net $source
  set buffers {}
  while 1 {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set load [[lindex $loads 0] getInst]
    if {[llength [lsort -unique [lmap iterm $loads { [$iterm getInst] getName }]]] != 1} {
      error "scan: the way from slice 3 to the end flop of chain $chain branches on [$net getName]"
    }
    # the input gate may take the chain on more than one pin
    set captures $loads
    if {![string match BUF* [[$load getMaster] getName]]} {
      break
    }
    lappend buffers $load
    set net [[$load findITerm Y] getNet]
  }
  if {[[$load getMaster] isSequential] && [$load getName] ne [[dict get $ends $chain] getName]} {
    error "scan: the way from slice 3 of chain $chain ends at the flop [$load getName], not at its end flop"
  }
  foreach capture $captures {
    $capture disconnect
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  foreach inst $order {
    [$inst findITerm SI] connect $source
    set source [[$inst findITerm QN] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $source
    }
  }
  foreach capture $captures {
    $capture connect $source
  }
  puts "scan: chain $chain, [llength $order] flops of the top"
}
