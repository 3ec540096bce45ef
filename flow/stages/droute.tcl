source [file join [file dirname [info script]] load.tcl]

load_stage
set report_dir $::env(REPORT_DIR)

if {![grt::have_routes]} {
  utl::error FLW 30 "[file tail $::env(IN_DB)] holds no global route guides"
}

# DETAILED ROUTE
set_routing_layers -signal [join $setup(signal_layers) -] -clock [join $setup(clock_layers) -]
# DROUTE_END_ITER stops the router after that iteration, for a time-boxed run
# whose violations are then reported and signed off as they stand.
set end_iteration {}
if {[info exists ::env(DROUTE_END_ITER)] && $::env(DROUTE_END_ITER) ne ""} {
  set end_iteration [list -droute_end_iter $::env(DROUTE_END_ITER)]
}
detailed_route \
  -output_drc $report_dir/droute_violations.rpt \
  -drc_report_iter_step 10 \
  -verbose 1 {*}$end_iteration
set violations [drt::detailed_route_num_drvs]
save_stage

# REPORTS
report_wire_length -detailed_route -summary
check_antennas -report_file $report_dir/droute_antennas.rpt
set report [open $report_dir/droute_summary.rpt w]
puts $report "violations $violations"
close $report
puts "detailed route violations: $violations"
