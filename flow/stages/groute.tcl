source [file join [file dirname [info script]] load.tcl]

# Every database from the clock tree on has a built tree. IDEAL_CLOCKS=1 keeps the clocks
# ideal for a development run on a placed database, which has none.
set ideal_clocks [expr {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS)}]
set ::clock_tree_built [expr {!$ideal_clocks}]
load_stage

# Delay buffers that the key buffers' clock advance left without a load
source [file join [file dirname [info script]] macro_skew.tcl]
puts "unloaded clock buffers removed: [remove_dead_clock_buffers]"
pad_crossbar
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
set_dont_use $setup(dont_use)

set direct_sinks 0
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isSequential]} {
    incr direct_sinks
  }
}
if {!$ideal_clocks && $direct_sinks > 0} {
  utl::error FLW 20 "core_clk drives $direct_sinks register clock pins directly, so [file tail $::env(IN_DB)] has no clock tree"
}

# Scan enable stays free and out of setup repair, as in placement, so that its net keeps
# its buffers and the scan-in paths get hold repair. The shift mode times it.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# LAYERS
# Over the macro columns only M5 to M7 are free, and M6 is the one horizontal layer that
# crosses them, so the upper layers keep most of their capacity. M2 and M3 carry the pin
# access of dense rows and give up more.
set_routing_layers -signal [join $setup(signal_layers) -] -clock [join $setup(clock_layers) -]
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10

# Spoiled run: a tenth of the capacity and one round of rip-up, so that the overflow gate
# below must stop the stage.
set congestion_iterations 50
if {[info exists ::env(GROUTE_SPOIL)] && $::env(GROUTE_SPOIL)} {
  foreach layer {M2 M3 M4 M5 M6 M7} {
    set_global_routing_layer_adjustment $layer 0.90
  }
  set congestion_iterations 1
}

# The router always runs to the end, so that the overflow per layer is reported, and the
# stage fails below on any overflow. ALLOW_OVERFLOW=1 lets a development run go on.
set allow_overflow [expr {[info exists ::env(ALLOW_OVERFLOW)] && $::env(ALLOW_OVERFLOW)}]

# OVERFLOW TABLE
proc report_overflow {log_file report_file} {
  set rows {}
  set table 0
  set text [read [set channel [open $log_file]]]
  close $channel
  foreach line [split $text "\n"] {
    if {[string match "*Final congestion report*" $line]} {
      set table 1
      set rows {}
    }
    if {$table && [regexp {^\s*(M\d+|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> \
        layer resource demand usage horizontal vertical overflow]} {
      lappend rows [list $layer $resource $demand $usage $overflow]
    }
  }
  if {![llength $rows] || [lindex $rows end 0] ne "Total"} {
    utl::error FLW 21 "no congestion table in $log_file"
  }
  set report [open $report_file w]
  puts $report [format "%-6s %10s %10s %8s %9s" layer resource demand usage overflow]
  foreach row $rows {
    puts $report [format "%-6s %10d %10d %7.2f%% %9d" {*}$row]
  }
  close $report
  puts [exec cat $report_file]
  return [lindex $rows end 4]
}

# GLOBAL ROUTE
tee -file $report_dir/groute_initial.log \
  [list global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $report_dir/groute_congestion.rpt -allow_congestion -verbose]
set overflow [report_overflow $report_dir/groute_initial.log $report_dir/groute_overflow.rpt]
if {$overflow > 0 && !$allow_overflow} {
  utl::error FLW 22 "global routing overflows on $overflow edges (by layer in groute_overflow.rpt)"
}
if {$overflow > 0} {
  utl::warn FLW 23 "global routing overflows on $overflow edges, allowed by ALLOW_OVERFLOW"
}

set incremental_flags {}
if {$allow_overflow} {
  set incremental_flags -allow_congestion
}

# REPAIR ON GLOBAL-ROUTE PARASITICS
# The resizer reroutes the nets that it changes itself, so the incremental window covers
# the moves of legalization.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$incremental_flags

estimate_parasitics -global_routing
set setup_margin 0
if {[info exists setup(margin,groute)]} {
  set setup_margin $setup(margin,groute)
}
# Hold inside a block reads some 4 to 6 ps worse in flat timing at the top than alone, so
# the block keeps 6 ps of hold margin.
set hold_margin 6
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin

# Timing repair removes buffers where that helps setup, and the merged nets can
# break the slew limit again (a crossbar data bit reached 480 ps at its far
# loads), so the electrical repair runs once more.
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement
tee -file $report_dir/groute_repaired.log \
  [list global_route -end_incremental -verbose -congestion_report_file $report_dir/groute_repaired_congestion.rpt \
    {*}$incremental_flags]
report_overflow $report_dir/groute_repaired.log $report_dir/groute_repaired_overflow.rpt
check_placement -verbose

# Repair adds buffers after the grid was connected.
global_connect
estimate_parasitics -global_routing
save_stage

# REPORTS
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 -scenes WC > $report_dir/groute_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 -scenes BC > $report_dir/groute_hold_paths.rpt
set report [open $report_dir/groute_slack.rpt w]
puts $report [format "%-6s %10s %10s %10s %10s" corner "WNS (ps)" "TNS (ps)" "hold (ps)" "hold TNS"]
foreach corner {WC BC} {
  set scene [sta::find_scene $corner]
  puts $report [format "%-6s %10.1f %10.1f %10.1f %10.1f" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
puts $report "clocks [expr {$ideal_clocks ? {ideal} : {propagated}}]"
close $report
puts [exec cat $report_dir/groute_slack.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/groute_electrical.rpt
report_design_area

# ASAP7 has no antenna rules, so this only confirms that none applies.
set antenna_violations [check_antennas -report_file $report_dir/groute_antennas.rpt]
puts "antenna violations: $antenna_violations"
