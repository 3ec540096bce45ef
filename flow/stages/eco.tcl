source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

# EXTRACTED PARASITICS
# Repair on the routed database works from the same extraction that the
# finishing stage and sign-off make, because the global-route estimate missed
# by tens of picoseconds on the crossbar. Extraction drops the router's
# patches from the database in memory, so it runs in a session of its own
# (extract.tcl) and this one only reads the result.
#
# The placement estimate is made first, so that every net which the repair
# creates or changes is estimated again from its pins. Without it those nets
# had no parasitics (EST-0027), the new clock leaves arrived early, and hold
# read 3.3 ps better than at sign-off (route_4c at FF, 5.0 against 1.7 ps).
#
# The SPEF is read before the constraints, as at sign-off, because the port
# budgets count from the register that the SDC finds nearest the mean clock
# arrival when it is read. Chosen without wires, that register made hold on
# key_last and key_valid read 8 ps worse at FF than a session with that corner
# alone (route_4's routed database).
set ::clock_tree_built 1
set_thread_count $::env(THREADS)
read_libraries
read_db $::env(IN_DB)
source $setup(rc)
estimate_parasitics -placement
foreach corner {WC BC} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
read_sdc $::env(SDC)

pad_crossbar
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
set_dont_use $setup(dont_use)
set_routing_layers -signal [join $setup(signal_layers) -] -clock [join $setup(clock_layers) -]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

proc report_slack {label} {
  set report [open $::env(REPORT_DIR)/eco_slack.rpt a]
  foreach corner {WC BC} {
    set scene [sta::find_scene $corner]
    puts $report [format "%-7s %-3s setup %8.1f tns %9.1f hold %8.1f tns %9.1f" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  close $report
}
file delete $report_dir/eco_slack.rpt
report_slack before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical_before.rpt

# SNAPSHOT
array set before {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set before([$inst getName]) [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}

# REPAIR
# Existing cells stay where they are while new and resized ones are legalized.
global_route -start_incremental

# CLOCK SKEW
# The clock tree stage balances the leaves on the placement estimate, and the
# routed tree can still spread a little wider, so the leaves are trimmed here
# on the extraction with a wider window.
set skew_window 55    ;# ps, latest less earliest register clock pin
set skew_buffers [balance_clock_leaves $skew_window BUFx4_ASAP7_75t_L eco_clock_delay u_ingest.u_buffer_*.u_macro/clk]

repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 0
# Hold is repaired to 5 ps, because the new clock leaves are timed on the
# estimate here and read about 2 ps worse once routed (route_4b: -2.0 ps at FF
# on the output queue's shift paths with a margin of 0). Its delay cells keep
# 10 ps of setup slack, because this is the last repair before sign-off.
repair_timing -hold -hold_margin 5 -setup_margin 10
report_slack repaired

# New and resized cells keep a free site on each side, so that they leave the
# pins of their routed neighbours reachable.
set locked {}
foreach inst [$block getInsts] {
  if {[info exists before([$inst getName])] && [lindex $before([$inst getName]) 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } elseif {![[$inst getMaster] isBlock]} {
    dpl::set_padding_inst $inst 1 1
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# REROUTE
# A new router session reads its own finished wires back with markers that it
# never had (route_5's detailed route: 282 in the first pass, and 136 untouched
# nets moved before they cleared, in a 30-minute stage), and where an old wire
# ends at a worker edge on a pin's M2 strap it can take that pin into a worker
# holding none of its access points (DRT-1231). The unchanged wires are
# therefore given to it as special wiring, so that only the changed cells'
# nets and the nets crossing those cells are routed, both without their old
# wires.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {![info exists before($name)] || $before($name) ne [list [[$inst getMaster] getName] $x $y [$inst getOrient]]} {
    lappend changed $inst
  }
}
array set rerouted {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && ![info exists rerouted([$net getName])]} {
      set rerouted([$net getName]) 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
global_route -end_incremental

# SHIELD UNCHANGED WIRES
# The router removes the wires of special nets when it writes its result, so
# each one is detached for the run. It takes no access points for their pins,
# so the preferred ones read from the database are cleared before it frees them.
set areas {}
foreach inst $changed {
  set box [$inst getBBox]
  lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# Vias are given as {via x y}, wire shapes and patches as {layer x1 y1 x2 y2}.
proc wire_boxes {net} {
  set path_iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set boxes {}
  odb::dbWirePathItr_begin $path_iterator [$net getWire]
  while {[odb::dbWirePathItr_getNextPath $path_iterator $path]} {
    while {[odb::dbWirePathItr_getNextShape $path_iterator $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend boxes [list $via {*}[$shape getViaXY]]
      } else {
        lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  odb::delete_dbWirePathItr $path_iterator
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape

  # The path iterator leaves out the router's patches (RECT in DEF). Shielded
  # without them, a kept net hid its patches from the router, which then laid
  # new wires into their corner and end-of-line spacing (route_5: 15 markers,
  # route_5b: 2, each at a patch). The decoder gives each patch's layer and
  # origin, and its offsets are read from the opcode stream (14, then three
  # operands), because the decoder's getRect returns them by reference, which
  # Tcl can't take.
  set wire [$net getWire]
  set offsets {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend offsets [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
    }
  }
  set origins {}
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      lappend origins [list [$decoder getLayer] {*}$point]
    }
  }
  odb::delete_dbWireDecoder $decoder
  if {[llength $origins] != [llength $offsets]} {
    error "eco: [$net getName] has [llength $origins] patches, [llength $offsets] found in its opcodes"
  }
  foreach origin $origins offset $offsets {
    lassign $origin layer x y
    lassign $offset dx1 dy1 dx2 dy2
    lappend boxes [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
  }
  return $boxes
}
set shielded {}
array set crossing {}
array set saved_guides {}
array set saved_wires {}
foreach net [$block getNets] {
  if {![llength $changed] || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL" || [info exists rerouted([$net getName])]} {
    continue
  }
  set boxes [wire_boxes $net]
  set crosses 0
  foreach box $boxes {
    lassign [lrange $box 1 end] left bottom right top
    if {$right eq ""} {
      set right $left
      set top $bottom
    }
    foreach area $areas {
      lassign $area x1 y1 x2 y2
      if {$right >= $x1 && $left <= $x2 && $top >= $y1 && $bottom <= $y2} {
        set crosses 1
      }
    }
  }
  # A net that crosses a changed cell is routed again from its kept guides with
  # its old wire removed. Left in place, the old wire of a scan enable net took
  # one of its pins into a worker without that pin's access points (DRT-1231,
  # run route_13a: 57 changed cells, 180 crossing nets); removed, the same
  # repair routed with 0 markers.
  if {$crosses} {
    set crossing([$net getName]) [lsort $boxes]
    odb::dbWire_destroy [$net getWire]
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach box $boxes {
    odb::dbSBox_create $swire {*}$box STRIPE
  }
  set saved_wires([$net getName]) [$net getWire]
  [$net getWire] detach
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
      [$guide isConnectedToTerm] [$guide isJumper]]
  }
  set saved_guides([$net getName]) $guides
  $net clearGuides
  foreach iterm [$net getITerms] {
    $iterm clearPrefAccessPoints
  }
  $net setSpecial
  lappend shielded $net
}
puts "eco: [llength $changed] cells new, resized or moved, [array size rerouted] nets routed, [array size crossing] nets crossing them, [llength $shielded] shielded"

# ROUTE CHANGED NETS
# Should the router still stop or leave markers, the stage routes every net
# again below.
set violations 0
set stopped 0
if {[llength $changed] > 0} {
  if {[catch {detailed_route -output_drc $report_dir/eco_violations.rpt -verbose 1} message]} {
    puts "eco: the incremental route stopped: $message"
    set stopped 1
  } else {
    set violations [drt::detailed_route_num_drvs]
  }
}

# RESTORE UNCHANGED WIRES
foreach net $shielded {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $saved_wires([$net getName]) attach $net
  foreach guide $saved_guides([$net getName]) {
    lassign $guide layer via_layer box congested to_term jumper
    set copy [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $copy setIsConnectedToTerm $to_term
    $copy setIsJumper $jumper
  }
}
set moved_crossing 0
foreach name [array names crossing] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" || [lsort [wire_boxes $net]] ne $crossing($name)} {
    incr moved_crossing
  }
}
# FALLBACK
# Should the incremental route stop or leave markers, every net is routed again
# from the guides kept here, in a session of its own (eco_route.tcl), because a
# router that has stopped once takes no guide of a second run in the same
# session (DRT-0218 past its message limit after route_13a's stop, with kept
# guides and with new ones).
set full_route [expr {$violations > 0 || $stopped}]
file delete $report_dir/eco_route_all.txt
if {$full_route} {
  puts "eco: $violations markers after the incremental route, stopped $stopped, every net to be routed again"
  set flag [open $report_dir/eco_route_all.txt w]
  puts $flag "markers $violations stopped $stopped"
  close $flag
}
global_connect
save_stage

# REPORTS
set report [open $report_dir/eco_summary.rpt w]
puts $report "cells changed [llength $changed]"
puts $report "nets routed [array size rerouted]"
puts $report "nets crossing changed cells [array size crossing], routed on other wires than before $moved_crossing"
puts $report "nets released [expr {[array size rerouted] + [array size crossing]}]"
puts $report "clock skew delay buffers $skew_buffers"
puts $report "incremental route stopped $stopped"
puts $report "every net routed again $full_route"
puts $report "violations $violations"
close $report
puts [exec cat $report_dir/eco_slack.rpt]
