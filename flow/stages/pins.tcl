source [file join [file dirname [info script]] load.tcl]

load_stage
set block [ord::get_db_block]
set die [$block getDieArea]

# PIN TABLE
set west {}
set south {}
set table [open $::env(PIN_ORDER)]
while {[gets $table line] >= 0} {
  if {[string match "#*" $line] || $line eq "edge,pin" || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line ,] edge pin
  lappend $edge $pin
}
close $table

set ports [lsort [lmap term [$block getBTerms] {$term getName}]]
set listed [lsort [concat $west $south]]
if {$ports ne $listed} {
  utl::error FLW 2 "pin table and netlist ports differ"
}

proc track_positions {layer_name axis} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  return [lsort -integer -unique [$grid getGrid$axis]]
}

proc nearest_index {positions value} {
  set best 0
  for {set i 0} {$i < [llength $positions]} {incr i} {
    if {abs([lindex $positions $i] - $value) < abs([lindex $positions $best] - $value)} {
      set best $i
    }
  }
  return $best
}

# WEST EDGE
# Streams go on M4, the horizontal layer of the macros' own pins, four tracks
# apart. The span is placed so that the first record pin sits in the gap
# between the key buffers and the FIFOs, beside the registers that serve both.
set buffer_top 0
foreach inst [find_macros {u_ingest\.u_buffer_[0-3]\.u_macro}] {
  set buffer_top [expr {max($buffer_top, [[$inst getBBox] yMax])}]
}
set fifo_bottom [$die yMax]
foreach inst [find_macros {u_outq\.u_fifo_[0-3]\.u_macro}] {
  set fifo_bottom [expr {min($fifo_bottom, [[$inst getBBox] yMin])}]
}
set west_tracks [track_positions M4 Y]
set step 4
set first_record [lsearch -glob $west rec_*]
set start [expr {[nearest_index $west_tracks [expr {($buffer_top + $fifo_bottom) / 2}]] - $first_record * $step}]
set start [expr {max($start, 0)}]
for {set i 0} {$i < [llength $west]} {incr i} {
  set y [to_um [lindex $west_tracks [expr {$start + $i * $step}]]]
  place_pin -pin_name [lindex $west $i] -layer M4 -location [list 0 $y] \
    -pin_size {0.240 0.024} -force_to_die_boundary -placed_status
}

# SOUTH EDGE
# Clocks, resets, ring and scan sit under the middle of the central channel.
set banks [find_macros {u_bank_[0-7]\.u_macro}]
set channel_west 0
set channel_east [$die xMax]
foreach inst $banks {
  set box [$inst getBBox]
  if {[string match *MY* [$inst getOrient]]} {
    set channel_west [expr {max($channel_west, [$box xMax])}]
  } else {
    set channel_east [expr {min($channel_east, [$box xMin])}]
  }
}
set south_tracks [track_positions M5 X]
set step 16
set start [expr {[nearest_index $south_tracks [expr {($channel_west + $channel_east) / 2}]] - [llength $south] * $step / 2}]
for {set i 0} {$i < [llength $south]} {incr i} {
  set x [to_um [lindex $south_tracks [expr {$start + $i * $step}]]]
  place_pin -pin_name [lindex $south $i] -layer M5 -location [list $x 0] \
    -pin_size {0.024 0.240} -force_to_die_boundary -placed_status
}

foreach term [$block getBTerms] {
  set box [[lindex [$term getBPins] 0] getBBox]
  puts [format "pin %-16s %7.3f %7.3f %7.3f %7.3f" [$term getName] [to_um [$box xMin]] [to_um [$box yMin]] \
    [to_um [$box xMax]] [to_um [$box yMax]]]
}

save_stage
