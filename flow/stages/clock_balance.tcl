# CLOCK LEAF BALANCE
# Each leaf net whose register clock pins arrive more than the window ahead of
# the latest one gets a delay buffer in front of those pins. Arrivals are the
# latest rising edge over the loaded corners, with the parasitics and derates
# that the caller has set. Clock pins that match keep are left early on purpose.
proc balance_clock_leaves {window buffer_cell prefix {keep ""}} {
  set arrivals {}
  set latest 0.0
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set latest [expr {max($latest, $arrival)}]
    if {$keep ne "" && [string match $keep [get_full_name $pin]]} {
      continue
    }
    lappend arrivals [list $pin $arrival]
  }

  set target [expr {$latest - $window}]
  set early [dict create]
  foreach entry $arrivals {
    lassign $entry pin arrival
    if {$arrival < $target} {
      dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }

  dict for {net pins} $early {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
      set x [expr {$x + [to_um $pin_x] / [llength $pins]}]
      set y [expr {$y + [to_um $pin_y] / [llength $pins]}]
    }
    # Buffer and net names must differ, since both take the same appended
    # number and a netlist cannot hold a cell and a wire of one name.
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $x $y] \
      -buffer_name ${prefix}_buffer -net_name ${prefix}_net
  }
  puts [format "clock leaf balance: latest %.1f ps, %d pins on %d leaf nets before %.1f ps delayed" \
    $latest [llength [concat {*}[dict values $early]]] [dict size $early] $target]
  return [dict size $early]
}
