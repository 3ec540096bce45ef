source [file join [file dirname [info script]] load.tcl]

set ideal_clocks [expr {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS)}]
set ::clock_tree_built [expr {!$ideal_clocks}]
load_stage
set report_dir $::env(REPORT_DIR)
set final_dir $::env(FINAL_DIR)
file mkdir $final_dir

# FILL
filler_placement $setup(fill_cells)
global_connect
check_placement -verbose

# DATABASE, DEF, NETLIST AND SDC
# Extraction drops the router's patches from the database, so both are written first.
save_stage
write_def $final_dir/rebun_oct.def
write_verilog -remove_cells [concat $setup(fill_cells) $setup(tap_cell)] $final_dir/rebun_oct.v
write_sdc -no_timestamp $final_dir/rebun_oct.sdc

# PARASITICS
# The kit's extraction rules hold one process corner, so every corner's SPEF is that
# one extraction under the corner's name.
# The database holds the fitted table's via resistances, and sign-off extracts with
# the kit's, so the kit's table is read again first.
source $::env(KIT_RC)
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner $setup(corners) {
  write_spef $final_dir/rebun_oct_$corner.spef
}
foreach corner {WC BC} {
  read_spef -corner $corner $final_dir/rebun_oct_$corner.spef
}

# REPORTS
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 -scenes WC > $report_dir/finish_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 -scenes BC > $report_dir/finish_hold_paths.rpt
set report [open $report_dir/finish_slack.rpt w]
puts $report [format "%-6s %10s %10s %10s %10s" corner "WNS (ps)" "TNS (ps)" "hold (ps)" "hold TNS"]
foreach corner {WC BC} {
  set scene [sta::find_scene $corner]
  puts $report [format "%-6s %10.1f %10.1f %10.1f %10.1f" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
puts $report "clocks [expr {$ideal_clocks ? {ideal} : {propagated}}], extracted parasitics"
close $report
puts [exec cat $report_dir/finish_slack.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/finish_electrical.rpt
report_power -scene WC > $report_dir/finish_power.rpt
report_design_area
