source [file join [file dirname [info script]] load.tcl]

# ROUTE EVERY NET AGAIN
# The repair stage leaves this to its own session when the incremental route
# stops or leaves markers. Every wire and guide goes, and the nets are routed
# globally with the global route stage's layer adjustments, then in detail.
set ::clock_tree_built 1
load_stage
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
  }
}

set_routing_layers -signal [join $setup(signal_layers) -] -clock [join $setup(clock_layers) -]
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
global_route -congestion_iterations 50 -verbose
detailed_route -output_drc $report_dir/eco_violations.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
global_connect
save_stage

set report [open $report_dir/eco_summary.rpt a]
puts $report "routed again in a session of its own, violations $violations"
close $report
check_antennas -report_file $report_dir/eco_antennas.rpt
puts "eco: every net routed again, $violations markers"
