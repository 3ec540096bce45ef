source [file join [file dirname [info script]] load.tcl]

# FUNCTIONAL ECO 1: KEY_READY PAST THE 512TH BEAT
# The patch of oct_ingest.sv ORs one term into key_ready's next state. In the netlist the
# register's D already carries the released function with the core reset folded in, so
#
#   D = D_released | (~at_boundary & ~reset & (accept ? ~key_last & past_accept' : past_idle'))
#   past_idle'   = beat_valid ? ~beat_first & count >= 511 : count >= 512
#   past_accept' = beat_valid ? ~beat_first & count >= 510 : count >= 511
#
# with count = beat_count, which holds at 512 once past. The registers give only QN, so the
# cells take the inverted state. accept is taken as key_valid and key_ready's port gate, which
# also holds the reset, since the term is gated by ~reset anyway.
set ::clock_tree_built 1
load_stage
set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $::env(REPORT_DIR)
set_routing_layers -signal [join $setup(signal_layers) -] -clock [join $setup(clock_layers) -]

# SNAPSHOT
array set before {}
array set register {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set before([$inst getName]) [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  if {[[$inst getMaster] isSequential]} {
    regsub {\$.*$} [string map {\\ ""} [$inst getName]] "" name
    lappend register($name) $inst
  }
}

# NETS THAT THE PATCH READS
proc register_cell {name} {
  if {![info exists ::register($name)] || [llength $::register($name)] != 1} {
    utl::error FLW 61 "register $name not found once"
  }
  return [lindex $::register($name) 0]
}

proc register_qn {name} {
  return [[[register_cell $name] findITerm QN] getNet]
}

# A stream input enters through one buffer, whose output the patch reads.
proc input_buffered {port} {
  set loads [[[$::block findBTerm $port] getNet] getITerms]
  if {[llength $loads] != 1 || ![[lindex $loads 0] isInputSignal]} {
    utl::error FLW 62 "input $port does not enter through one buffer"
  }
  return [[[lindex $loads 0] getInst] findITerm Y]
}

array set net {}
for {set bit 0} {$bit < 10} {incr bit} {
  set net(count_n$bit) [register_qn "u_ingest.beat_count\[$bit\]"]
}
set net(check_valid_n) [register_qn u_ingest.beat_valid]
set net(check_first_n) [register_qn u_ingest.beat_first]
set net(boundary_n) [register_qn u_ingest.at_boundary]
set net(key_valid) [[input_buffered key_valid] getNet]
set net(key_last) [[input_buffered key_last] getNet]

set ready_register [register_cell u_ingest.key_ready]
set ready_d [$ready_register findITerm D]
set net(ready_next_old) [$ready_d getNet]

# The key_ready port buffer is driven by NOR2(register QN, core reset). Its output is the
# gated ready, and its other input the core reset.
set port_loads [[[$block findBTerm key_ready] getNet] getITerms]
if {[llength $port_loads] != 1} {
  utl::error FLW 63 "key_ready's port net has [llength $port_loads] cell pins"
}
set port_buffer_in [[lindex $port_loads 0] getInst]
set net(ready_gated) [[$port_buffer_in findITerm A] getNet]
set port_gate {}
foreach iterm [$net(ready_gated) getITerms] {
  if {[$iterm isOutputSignal]} {
    set port_gate [$iterm getInst]
  }
}
if {$port_gate eq "" || ![string match NOR2* [[$port_gate getMaster] getName]]} {
  utl::error FLW 63 "key_ready's port buffer is not driven by a NOR2"
}
set ready_qn [[$ready_register findITerm QN] getNet]
foreach pin {A B} {
  set input [[$port_gate findITerm $pin] getNet]
  if {$input ne $ready_qn} {
    set net(reset) $input
  }
}
if {[[$port_gate findITerm A] getNet] ne $ready_qn && [[$port_gate findITerm B] getNet] ne $ready_qn} {
  utl::error FLW 64 "key_ready's port gate does not take the register's QN"
}

# PATCH CELLS
# Name, master, input pins and nets, output pin. Cell eco1_NAME drives net eco1_NAME_y, since
# a SPEF reader takes NAME:1 as a pin when a cell and a net share a name.
set patch {
  {count_low_n   OR4x1_ASAP7_75t_L   {A count_n1 B count_n2 C count_n3 D count_n4}                            Y}
  {count_high_n  OR4x1_ASAP7_75t_L   {A count_n5 B count_n6 C count_n7 D count_n8}                            Y}
  {count_mid_n   OR2x2_ASAP7_75t_L   {A count_low_n B count_high_n}                                           Y}
  {count_top     INVx1_ASAP7_75t_L   {A count_n9}                                                             Y}
  {count_510     NAND2x1_ASAP7_75t_L {A count_n9 B count_mid_n}                                               Y}
  {count_511     OAI21x1_ASAP7_75t_L {A1 count_mid_n A2 count_n0 B count_n9}                                  Y}
  {check_valid   INVx1_ASAP7_75t_L   {A check_valid_n}                                                        Y}
  {idle_past     AO32x1_ASAP7_75t_L  {A1 check_valid A2 check_first_n A3 count_511 B1 check_valid_n B2 count_top} Y}
  {accept_past   AO32x1_ASAP7_75t_L  {A1 check_valid A2 check_first_n A3 count_510 B1 check_valid_n B2 count_511} Y}
  {accept_n      NAND2x1_ASAP7_75t_L {A key_valid B ready_gated}                                              Y}
  {accept_open   NOR2x1_ASAP7_75t_L  {A accept_n B key_last}                                                  Y}
  {past          AO22x1_ASAP7_75t_L  {A1 idle_past A2 accept_n B1 accept_past B2 accept_open}                 Y}
  {reset_n       INVx1_ASAP7_75t_L   {A reset}                                                                Y}
  {ready_next    AO31x2_ASAP7_75t_L  {A1 boundary_n A2 past A3 reset_n B ready_next_old}                      Y}
}

# Incremental global routing records every change from here on.
global_route -start_incremental

set added {}
foreach cell $patch {
  lassign $cell name master_name inputs output
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 65 "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master eco1_$name]
  set net($name) [odb::dbNet_create $block eco1_${name}_y]
  foreach {pin source} $inputs {
    if {![info exists net($source)]} {
      utl::error FLW 66 "eco1_$name: no net $source"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 67 "$master_name has no pin $pin"
    }
    $iterm connect $net($source)
  }
  [$inst findITerm $output] connect $net($name)
  lappend added $inst
}
$ready_d disconnect
$ready_d connect $net(ready_next)

# PLACEMENT
# Each cell goes to the free stretch of a row nearest the cells that drive it. Only filler
# and decap give way, and a stretch keeps one site clear on each side, so that the routed
# neighbours' pins stay reachable. No other cell moves.
set fill_masters $setup(fill_cells)
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base [tcl::mathfunc::min {*}[lmap entry $rows {lindex $entry 2}]]

# Cells by the rows that they cover, keyed by the row's bottom edge
array set row_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  set y [expr {$row_base + ([$box yMin] - $row_base) / $row_height * $row_height}]
  for {} {$y < [$box yMax]} {incr y $row_height} {
    lappend row_cells($y) $inst
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc free_stretch {target_x target_y width} {
  global rows row_cells site_width fill_masters
  set best {}
  foreach entry $rows {
    lassign $entry row x1 y1 x2 y2
    set distance_y [expr {abs(($y1 + $y2) / 2 - $target_y)}]
    if {$distance_y > 8000 || ($best ne "" && $distance_y >= [lindex $best 0])} {
      continue
    }
    set here {}
    if {[info exists row_cells($y1)]} {
      set here $row_cells($y1)
    }
    set blocked {}
    foreach inst $here {
      set box [$inst getBBox]
      if {[[$inst getMaster] getName] ni $fill_masters && [$box xMax] > $x1 && [$box xMin] < $x2} {
        lappend blocked [list [$box xMin] [$box xMax]]
      }
    }
    set start $x1
    foreach span [concat [lsort -integer -index 0 $blocked] [list [list $x2 $x2]]] {
      lassign $span left right
      set first [expr {$start + $site_width}]
      set last [expr {$left - $site_width - $width}]
      if {$last >= $first} {
        set x [expr {min(max($target_x - $width / 2, $first), $last)}]
        set x [expr {$x1 + ($x - $x1) / $site_width * $site_width}]
        if {$x < $first} {
          incr x $site_width
        }
        if {$x <= $last} {
          set cost [expr {abs($x + $width / 2 - $target_x) + $distance_y}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $row $x $y1]
          }
        }
      }
      set start [expr {max($start, $right)}]
    }
  }
  return $best
}

# A net is joined at its driver, or where it passes the key_ready register when its driver
# lies further than 10 um from it (the core reset's buffer tree).
proc anchor {net} {
  lassign [centre $::ready_register] register_x register_y
  set nearest {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    lassign [centre [$iterm getInst]] x y
    set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
    if {[$iterm isOutputSignal] && $distance <= 10000} {
      return [list $x $y]
    }
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $x $y]
    }
  }
  return [lrange $nearest 1 2]
}

set removed {}
foreach inst $added {
  set points {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [anchor [$iterm getNet]]
    }
  }
  if {[$inst getName] eq "eco1_ready_next"} {
    lappend points [centre $ready_register]
  }
  set target_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set target_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set width [[$inst getMaster] getWidth]
  set best [free_stretch $target_x $target_y $width]
  if {$best eq ""} {
    utl::error FLW 68 "no free stretch for [$inst getName]"
  }
  lassign $best cost row x y
  foreach other $row_cells($y) {
    set box [$other getBBox]
    if {[[$other getMaster] getName] in $fill_masters && [$box xMax] > $x && [$box xMin] < $x + $width} {
      lappend removed [$other getName]
      set row_cells($y) [lsearch -all -inline -not -exact $row_cells($y) $other]
      odb::dbInst_destroy $other
    }
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend row_cells($y) $inst
  puts [format "eco1: %-18s %-20s at (%.3f, %.3f) %s, %.2f um from its drivers" [$inst getName] \
    [[$inst getMaster] getName] [to_um $x] [to_um $y] [$row getOrient] [to_um $cost]]
}
global_connect
check_placement -verbose

# REROUTE
# Every net with a new pin is routed again. The other wires are given to the router as
# special wiring, as in the repair stage, so that only these nets and those crossing the
# new cells are routed.
array set rerouted {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set n [$iterm getNet]
    if {$n ne "NULL" && [$n getSigType] in {SIGNAL CLOCK} && ![info exists rerouted([$n getName])]} {
      set rerouted([$n getName]) 1
      if {[$n getWire] ne "NULL"} {
        odb::dbWire_destroy [$n getWire]
      }
    }
  }
}
set n [$ready_d getNet]
set rerouted([$n getName]) 1
global_route -end_incremental

set areas {}
foreach inst $added {
  set box [$inst getBBox]
  lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Vias are given as {via x y}, wire shapes and patches as {layer x1 y1 x2 y2}. The path
# iterator leaves out the router's patches, which are read from the opcode stream, as in
# the repair stage.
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
    utl::error FLW 69 "[$net getName] has [llength $origins] patches, [llength $offsets] found in its opcodes"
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
foreach n [$block getNets] {
  if {[$n getSigType] ni {SIGNAL CLOCK} || [$n getWire] eq "NULL" || [info exists rerouted([$n getName])]} {
    continue
  }
  set boxes [wire_boxes $n]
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
  if {$crosses} {
    set crossing([$n getName]) [lsort $boxes]
    continue
  }
  set swire [odb::dbSWire_create $n ROUTED]
  foreach box $boxes {
    odb::dbSBox_create $swire {*}$box STRIPE
  }
  set saved_wires([$n getName]) [$n getWire]
  [$n getWire] detach
  set guides {}
  foreach guide [$n getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
      [$guide isConnectedToTerm] [$guide isJumper]]
  }
  set saved_guides([$n getName]) $guides
  $n clearGuides
  foreach iterm [$n getITerms] {
    $iterm clearPrefAccessPoints
  }
  $n setSpecial
  lappend shielded $n
}
puts "eco1: [llength $added] cells added, [llength $removed] fill cells removed, [array size rerouted] nets routed,\
  [array size crossing] nets crossing the new cells, [llength $shielded] shielded"

detailed_route -output_drc $report_dir/eco1_violations.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]

# RESTORE UNCHANGED WIRES
foreach n $shielded {
  foreach swire [$n getSWires] {
    odb::dbSWire_destroy $swire
  }
  $n clearSpecial
  if {[$n getWire] ne "NULL"} {
    odb::dbWire_destroy [$n getWire]
  }
  $saved_wires([$n getName]) attach $n
  foreach guide $saved_guides([$n getName]) {
    lassign $guide layer via_layer box congested to_term jumper
    set copy [odb::dbGuide_create $n $layer $via_layer $box $congested]
    $copy setIsConnectedToTerm $to_term
    $copy setIsJumper $jumper
  }
}
set moved_crossing {}
foreach name [array names crossing] {
  set n [$block findNet $name]
  if {[$n getWire] eq "NULL" || [lsort [wire_boxes $n]] ne $crossing($name)} {
    lappend moved_crossing $name
  }
}
global_connect

# REPORTS
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {![info exists before($name)]} {
    continue
  }
  if {$before($name) ne [list [[$inst getMaster] getName] $x $y [$inst getOrient]]} {
    incr moved
  }
}
set report [open $report_dir/eco1_summary.rpt w]
puts $report "cells added [llength $added]"
puts $report "fill cells removed [llength $removed]"
puts $report "cells moved $moved"
puts $report "nets routed [array size rerouted]"
puts $report "nets crossing the new cells [array size crossing], rerouted by the router [llength $moved_crossing]"
puts $report "violations $violations"
puts $report "added [lsort [lmap inst $added {$inst getName}]]"
puts $report "removed [lsort $removed]"
puts $report "routed [lsort [array names rerouted]]"
puts $report "crossing rerouted [lsort $moved_crossing]"
close $report
puts [exec head -6 $report_dir/eco1_summary.rpt]
if {$violations > 0 || $moved > 0} {
  utl::error FLW 70 "eco1: $violations routing violations, $moved cells moved"
}
save_stage
