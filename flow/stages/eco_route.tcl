source [file join [file dirname [info script]] load.tcl]

# ROUTE EVERY NET AGAIN FROM THE KEPT GUIDES
# The repair stage leaves this to its own session when the incremental route
# stops or leaves markers. Every wire goes, and every net is routed again in
# detail from the guides that the database holds: the global route stage's for
# the nets that the repair left alone, the repair's incremental global route for
# the rest. The routed wires thus follow the guides that the pre-route estimate
# of the net capacitance is made from. A new global route here (route_13) gave
# 10,352 nets other guides than the global route stage's, and the net estimate
# fell from 78.5% of the nets over 20 um within 10% on the detailed route to
# 76.1% on the final database.
set ::clock_tree_built 1
load_stage
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)

# Every net with two pins or more must have guides, or the router would leave it open.
set unguided {}
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr nets
  if {[llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided] > 0} {
  utl::error FLW 40 "eco: [llength $unguided] nets of two pins or more have no guides, first [lindex $unguided 0]"
}
if {![grt::have_routes]} {
  utl::error FLW 41 "eco: [file tail $::env(IN_DB)] holds no global route guides"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: every wire removed, the guides of $nets nets kept"

set_routing_layers -signal [join $setup(signal_layers) -] -clock [join $setup(clock_layers) -]
detailed_route -output_drc $report_dir/eco_violations.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
global_connect
save_stage

set report [open $report_dir/eco_summary.rpt a]
puts $report "routed again from the kept guides in a session of its own, violations $violations"
close $report
check_antennas -report_file $report_dir/eco_antennas.rpt
puts "eco: every net routed again from the kept guides, $violations markers"
