# KEY BUFFER CLOCK ADVANCE
# Each key buffer macro launches into the builder's pass check and captures
# the ingest's write data and the builder's read address. The tree builder
# balances a macro's clock gate with the register leaves, so the macro's own
# clock arrives after the builder's registers and the read side loses what
# the write side keeps spare. Each macro's clock gate is moved up the delay
# chain in front of it by half the difference of the two worst slacks.
proc advance_macro_clocks {pattern report_file} {
  set report [open $report_file w]
  puts $report "macro\tin_ps\tout_ps\tgate_ps\tnew_ps\tnet"
  set moved 0
  foreach macro [get_cells $pattern] {
    set in_slack 1e9
    set out_slack 1e9
    set clock_pin [get_pins [get_full_name $macro]/clk]
    foreach pin [get_pins -of_objects $macro] {
      if {[get_full_name $pin] eq [get_full_name $clock_pin]} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {$slack eq "INF" || $slack eq ""} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        set in_slack [expr {min($in_slack, $slack)}]
      } else {
        set out_slack [expr {min($out_slack, $slack)}]
      }
    }
    set gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
    if {![string match ICG* [get_property $gate ref_name]]} {
      utl::error FLW 90 "[get_full_name $macro] has no clock gate in front of its clock pin"
    }
    set gate_pin [get_pins -of_objects $gate -filter "name == CLK"]
    set gate_arrival [get_property $gate_pin arrival_max_rise]
    set advance [expr {($in_slack - $out_slack) / 2.0}]
    set target [expr {$gate_arrival - $advance}]

    # Walk up the chain of clock buffers and take the net that arrives
    # nearest the target.
    set chosen ""
    set chosen_arrival $gate_arrival
    set net [get_nets -of_objects $gate_pin]
    while {$advance > 0} {
      set driver [get_pins -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        break
      }
      set buffer [get_cells -of_objects $driver]
      if {![string match BUF* [get_property $buffer ref_name]]} {
        break
      }
      set buffer_input [get_pins -of_objects $buffer -filter "direction == input"]
      set arrival [get_property $buffer_input arrival_max_rise]
      set net [get_nets -of_objects $buffer_input]
      if {abs($arrival - $target) < abs($chosen_arrival - $target)} {
        set chosen $net
        set chosen_arrival $arrival
      }
      if {$arrival < $target} {
        break
      }
    }
    if {$chosen ne ""} {
      set gate_iterm [[ord::get_db_block] findITerm [get_full_name $gate_pin]]
      $gate_iterm disconnect
      $gate_iterm connect [[ord::get_db_block] findNet [get_full_name $chosen]]
      incr moved
    }
    puts $report [format "%s\t%.1f\t%.1f\t%.1f\t%.1f\t%s" [get_full_name $macro] $in_slack $out_slack \
      $gate_arrival $chosen_arrival [expr {$chosen eq "" ? "-" : [get_full_name $chosen]}]]
  }

  # Delay buffers that now drive nothing stay until the global route stage,
  # which removes them before it times. Where seven were removed here, the
  # timer later crashed on them in this session (runs g1200_t2 and route_13a).
  close $report
  puts "key buffer clocks advanced: $moved gates moved up their delay chains, unloaded buffers left to global route"
}

# Clock buffers left without a load, removed until none is left
proc remove_dead_clock_buffers {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      # Through the timer, so that its graph loses the buffer too.
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set net_name [$net getName]
        delete_instance [get_cells [$inst getName]]
        delete_net [get_nets $net_name]
        incr removed
        set found 1
      }
    }
  }
  return $removed
}
