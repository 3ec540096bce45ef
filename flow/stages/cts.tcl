source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] hold_pins.tcl]
source [file join [file dirname [info script]] macro_skew.tcl]

load_stage
pad_crossbar
set_dont_use $setup(dont_use)
set_routing_layers -signal [join $setup(signal_layers) -] -clock [join $setup(clock_layers) -]

# The kit's clock wire estimate is 51 ohm/um, which is close to M2. Clock
# wires run on M5 and above, at about 19 ohm/um.
set_wire_rc -clock -layer M5

# CLOCK GATES AT THE MACROS
# An ICGx1 drives a macro's clock pin with about 390 ps of slew at SS, and the
# tree builder then delays every register to match. Each gate whose output
# reaches a macro is sized up first. The placer leaves a few of them 20 to
# 55 um from the macro's clock pin, and that wire with the pin's load breaks
# the clock slew limit, so those are moved beside the pin. Gates already near
# their pins stay, because moving every gate reshapes the gate tree and adds
# latency at the macros.
set macro_gate [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set gate_distance 20    ;# um, gate output to macro clock pin
set sized 0
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  foreach sink [$gated getITerms] {
    if {![[[$sink getInst] getMaster] isBlock]} {
      continue
    }
    $inst swapMaster $macro_gate
    incr sized
    lassign [$sink getAvgXY] found pin_x pin_y
    lassign [[$inst findITerm GCLK] getAvgXY] found gate_x gate_y
    if {[to_um [expr {abs($pin_x - $gate_x) + abs($pin_y - $gate_y)}]] > $gate_distance} {
      set box [[$sink getInst] getBBox]
      if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - [[$inst getMaster] getWidth]}]
      } else {
        set x [$box xMax]
      }
      $inst setLocation $x [expr {$pin_y - [[$inst getMaster] getHeight] / 2}]
      incr moved
    }
    break
  }
}
puts "clock gates sized at macros: $sized, moved to their pins: $moved"

# RING RESET SYNCHRONIZER
# The ring's reset synchronizer sits beside the ring pins at the south edge,
# about 80 um from the other ring registers. Among them it would stretch the
# ring tree's region, and the tree's leaf buffers would land far from their
# sinks. Its clock pins are held off the tree and get a buffer of their own
# from the port net once the tree is built.
set ring_port_net [[[ord::get_db_block] findBTerm ring_clk] getNet]
set ring_reset_pins {}
foreach iterm [$ring_port_net getITerms] {
  if {[string match u_ring_reset_sync.* [[$iterm getInst] getName]]} {
    lappend ring_reset_pins $iterm
  }
}
if {![llength $ring_reset_pins]} {
  utl::error FLW 41 "no ring reset synchronizer clock pins on [$ring_port_net getName]"
}
foreach iterm $ring_reset_pins {
  $iterm disconnect
}
detailed_placement

# CLOCK TREE
# LVT buffers only, so the tree has one threshold flavour from root to leaf.
# Every macro clock pin sits behind its own clock gate, so the macros are
# sinks of their gates' nets and never join the register tree's leaves.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $tree_buffers -sink_clustering_enable

# Ring reset synchronizer back on the port net, behind a buffer beside it
set x 0.0
set y 0.0
set load_pins {}
foreach iterm $ring_reset_pins {
  $iterm connect $ring_port_net
  lassign [$iterm getAvgXY] found pin_x pin_y
  set x [expr {$x + [to_um $pin_x] / [llength $ring_reset_pins]}]
  set y [expr {$y + [to_um $pin_y] / [llength $ring_reset_pins]}]
}
foreach pin [get_pins -of_objects [get_nets [$ring_port_net getName]]] {
  if {[sta::sta_to_db_pin $pin] in $ring_reset_pins} {
    lappend load_pins $pin
  }
}
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $load_pins -location [list $x $y] \
  -buffer_name ring_reset_clock_buffer -net_name ring_reset_clock
puts [format "ring reset synchronizer: %d clock pins on a buffer at (%.1f, %.1f)" [llength $load_pins] $x $y]

repair_clock_nets

# CLOCK SLEW
# A leaf of the gate tree can reach a clock gate 40 um away. Each tree buffer
# whose loads see more than the limit is swapped for the root buffer, which
# also shortens that leaf's latency.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set slew_limit 50    ;# ps at SS, clock wires on M5
set strong_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set upsized 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $tree_buffers} {
    continue
  }
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst > $slew_limit} {
    [$driver getInst] swapMaster $strong_buffer
    incr upsized
  }
}
puts "clock buffers sized up for slew: $upsized"

# SKEW BALANCE
# The tree builder matches the gated branches to the free register tree with
# its own wire estimate, and routed, the output queue's gated leaves arrived
# earliest. The clock nets are estimated here with the fitted M5 values. The
# table's single clock wire value (56 ohm/um) is the extracted total over the
# routed length, which the vias and pin access of the short leaf nets raise,
# and on the long trunk and gate nets it ranked the leaves wrongly (route_4:
# 46 ps estimated, 67 ps routed). Arrivals are read at SS without derates.
set_propagated_clock [all_clocks]
unset_timing_derate
source $setup(rc)
set_wire_rc -clock -layer M5
set skew_window 45    ;# ps, latest less earliest register clock pin
set added 0

# The key buffers' clock pins are left as the tree builds them, since their
# gates are moved up the tree below and need the gate on the macro's net.
set keep_early u_ingest.u_buffer_*.u_macro/clk
if {[info exists ::env(CTS_KEEP_EARLY)]} {
  set keep_early $::env(CTS_KEEP_EARLY)
}
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -placement
  set delayed [balance_clock_leaves $skew_window BUFx4_ASAP7_75t_L clock_delay $keep_early]
  if {!$delayed} {
    break
  }
  incr added $delayed
}
puts "skew balance buffers: $added"

# PORT BUDGETS AFTER THE TREE
# The port delays count from the mean clock arrival at the registers, which
# only exists once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $setup(rc)
set_wire_rc -clock -layer M5

# The scan enable is left free here, as in placement, so that the shift
# paths from each flop to the next one's SI get their hold repair.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# LEGALIZE AND REPAIR
detailed_placement
estimate_parasitics -placement
advance_macro_clocks u_ingest.u_buffer_*.u_macro $::env(REPORT_DIR)/cts_macro_skew.rpt
estimate_parasitics -placement

# CAPTURE DELAY
# Where the key buffers' advance falls short, a grade delays the clock of the
# registers that their reads reach, one buffer for each leaf net, when every
# register of the group has the buffer's delay to spare on the paths that it
# launches (CTS_CAPTURE_DELAY).
if {[info exists ::env(CTS_CAPTURE_DELAY)]} {
  set spare 40.0    ;# ps of launch slack a delayed register must keep
  set groups [dict create]
  # The paths found are freed by the next search, so their ends are taken first.
  set ends {}
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 \
      -path_group core_clk -through [get_pins -of_objects [get_cells u_ingest.u_buffer_*.u_macro] -filter "direction == output"]] {
    lappend ends [get_cells -of_objects [get_property $path endpoint]]
  }
  foreach register $ends {
    if {[string match fake* [get_property $register ref_name]]} {
      continue
    }
    set clock [get_pins -of_objects $register -filter "name == CLK"]
    set launch 1e9
    foreach output [get_pins -of_objects $register -filter "direction == output"] {
      set slack [get_property $output slack_max]
      if {$slack ne "INF" && $slack ne ""} {
        set launch [expr {min($launch, $slack)}]
      }
    }
    dict lappend groups [get_full_name [get_nets -of_objects $clock]] [list $clock $launch]
  }
  set delayed 0
  dict for {net members} $groups {
    set pins {}
    set ok 1
    foreach member $members {
      lassign $member pin launch
      if {$launch < $spare} {
        set ok 0
      }
      lappend pins $pin
    }
    if {!$ok} {
      continue
    }
    lassign [[sta::sta_to_db_pin [lindex $pins 0]] getAvgXY] found pin_x pin_y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -location [list [to_um $pin_x] [to_um $pin_y]] \
      -buffer_name capture_delay_buffer -net_name capture_delay_net
    incr delayed [llength $pins]
  }
  estimate_parasitics -placement
  puts "capture delay: $delayed register clock pins behind [dict size $groups] leaf nets considered"
}
report_clock_skew -digits 1 > $::env(REPORT_DIR)/cts_skew.rpt
report_clock_latency -digits 1 > $::env(REPORT_DIR)/cts_latency.rpt

set setup_margin 0
if {[info exists setup(margin,cts)]} {
  set setup_margin $setup(margin,cts)
}
set hold_margin 15
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin

# Hold repair keeps the stage's setup margin, and its delay goes on the violating
# pins first, so that it stays off setup paths that share their drivers.
repair_hold_at_pins core_clk $hold_margin $setup_margin hold_pin $::env(REPORT_DIR)/cts_hold_pins.rpt
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
save_stage

# REPORTS
set report_dir $::env(REPORT_DIR)
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 -corner WC > $report_dir/cts_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 -corner BC > $report_dir/cts_hold_paths.rpt
sta::redirect_file_begin $report_dir/cts_slack.rpt
foreach corner {WC BC} {
  puts "corner $corner"
  report_checks -path_delay max -corner $corner -format end -group_path_count 1
  report_checks -path_delay min -corner $corner -format end -group_path_count 1
}
sta::redirect_file_end
report_worst_slack -max -digits 1 >> $report_dir/cts_slack.rpt
report_tns -digits 1 >> $report_dir/cts_slack.rpt
report_worst_slack -min -digits 1 >> $report_dir/cts_slack.rpt
report_design_area >> $report_dir/cts_slack.rpt
report_clock_skew -digits 1 >> $report_dir/cts_skew.rpt
puts [exec cat $report_dir/cts_slack.rpt]
