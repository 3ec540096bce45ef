source [file join [file dirname [info script]] load.tcl]

load_stage
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 3 "scan_en drives no net"
}

# SWAP
# ASAP7 has no working scan_replace, and SDFHx* has the same QN output as
# DFFHQNx*, so each flop is rebuilt on the scan master with its nets moved
# over. SI loops back to the flop's own QN until the chains are stitched,
# which keeps it tied without adding cells.
set swapped 0
array set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $name -> drive flavor]} {
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* $name]} {
      incr kept($name)
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set instance_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $instance_name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
global_connect

# COUNTS
set report [open $::env(REPORT_DIR)/scan_swap.txt w]
puts $report "swapped $swapped"
foreach name [lsort [array names kept]] {
  puts $report "not_swapped $name $kept($name)"
}
close $report
puts "scan flops: $swapped swapped"
foreach name [lsort [array names kept]] {
  puts "not swapped: $kept($name) $name"
}

save_stage
