source [file join [file dirname [info script]] load.tcl]

# TOUCHED PATHS OF ONE CORNER
# Sign-off times one corner at a time, so each corner is read in a session of its own.
set ::clock_tree_built 1
set corner $::env(ECO_CORNER)
set_thread_count $::env(THREADS)
define_corners $corner
foreach lib $setup(libs,$corner) {
  read_liberty -corner $corner $lib
}
read_db $::env(IN_DB)
read_spef -corner $corner $::env(SPEF)
read_sdc $::env(SDC)

set check [expr {$corner eq "WC" ? "max" : "min"}]
set report_file $::env(REPORT_DIR)/eco1_timing_$::env(ECO_LABEL)_$corner.rpt
set flop [get_cells -filter "ref_name =~ SDFH*" {u_ingest.key_ready$*}]
if {[llength $flop] != 1} {
  utl::error FLW 60 "key_ready register not found"
}
set to_flop [get_pins -of_objects $flop -filter "lib_pin_name == D"]
set patch_cells [get_cells -quiet eco1_*]

set report [open $report_file w]
puts $report "$::env(ECO_LABEL) $corner $check, [llength $patch_cells] patch cells"
puts $report [format "worst %s slack %.1f ps" $check [sta::time_sta_ui [sta::worst_slack_cmd $check]]]
foreach {label options} [list \
    "key_ready register D" [list -to $to_flop] \
    "key_ready output" [list -to [get_ports key_ready]] \
    "key_valid input" [list -from [get_ports key_valid]] \
    "key_last input" [list -from [get_ports key_last]]] {
  set paths [find_timing_paths -path_delay $check {*}$options -group_path_count 1]
  puts $report [format "%-22s %8.1f ps" $label [sta::time_sta_ui [[lindex $paths 0] slack]]]
}
foreach cell $patch_cells {
  set pin [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
  set paths [find_timing_paths -path_delay $check -through $pin -group_path_count 1]
  puts $report [format "through %-14s %8.1f ps" [get_full_name $cell] [sta::time_sta_ui [[lindex $paths 0] slack]]]
}
close $report

report_checks -path_delay $check -to $to_flop -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay $check -to [get_ports key_ready] -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report_file
puts [exec head -[expr {6 + [llength $patch_cells]}] $report_file]
