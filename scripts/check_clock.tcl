source $::env(SETUP_DIR)/setup.tcl

set corner $::env(CORNER)
set libraries [dict get {SS WC FF BC} $corner]
set insertion_limit 400    ;# ps, mean and worst latency to the register clock pins
set skew_limit 60          ;# ps, latest less earliest register clock pin
set failures 0

proc result {passed text} {
  global failures
  if {$passed} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

# LOAD
# One corner a session, so that every figure belongs to that corner alone.
foreach lib $setup(libs,$libraries) {
  read_liberty $lib
}
if {![file exists $::env(IN_DB)]} {
  result 0 "database $::env(IN_DB) exists"
  exit 1
}
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $setup(rc)

# Latency is a property of the tree, so the SDC's derates are left out of it.
unset_timing_derate
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "SPEF $::env(SPEF)"
} else {
  # Clock wires take the fitted M5 values, as in the clock tree stage, since
  # the table's single clock value ranks the leaves wrongly.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate, clock wires on M5"
}

# CLOCK PINS
# OpenSTA counts the macros among the registers, so their clock pins are taken
# out here and reported apart.
set register_pins {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if {![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend register_pins $pin
  }
}
set port_net [[[[ord::get_db_block] findBTerm core_clk] getNet] getName]
set on_port_net 0
foreach pin $register_pins {
  if {[get_full_name [get_nets -of_objects $pin]] eq $port_net} {
    incr on_port_net
  }
}
set macro_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"]] {
  if {[regexp {/[rw]?clk$} [get_full_name $pin]]} {
    lappend macro_pins $pin
  }
}

proc spread {pins} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  set total 0.0
  foreach arrival $arrivals {
    set total [expr {$total + $arrival}]
  }
  return [list [expr {$total / [llength $arrivals]}] [lindex $arrivals end] [lindex $arrivals 0]]
}

# TARGETS
puts "$corner corner ($libraries libraries), core_clk rising edge at [llength $register_pins] register clock pins, $parasitics, no derate"
result [expr {[llength $register_pins] > 0 && $on_port_net == 0}] \
  "clock tree built: $on_port_net register clock pins on the core_clk port net, limit 0"
if {[llength $register_pins] == 0} {
  exit 1
}
lassign [spread $register_pins] mean latest earliest
result [expr {$mean <= $insertion_limit}] [format "%s mean insertion delay %.1f ps, limit %d ps" $corner $mean $insertion_limit]
result [expr {$latest <= $insertion_limit}] [format "%s worst insertion delay %.1f ps, limit %d ps" $corner $latest $insertion_limit]
result [expr {$latest - $earliest <= $skew_limit}] \
  [format "%s skew %.1f ps (%.1f to %.1f ps), limit %d ps" $corner [expr {$latest - $earliest}] $earliest $latest $skew_limit]
if {[llength $macro_pins] > 0} {
  lassign [spread $macro_pins] mean latest earliest
  puts [format "NOTE  %s macro clock pins (%d, not judged): mean %.1f ps, %.1f to %.1f ps" \
    $corner [llength $macro_pins] $mean $earliest $latest]
} else {
  result 0 "macro clock pins found"
}
puts "$failures failed"
exit [expr {$failures > 0}]
