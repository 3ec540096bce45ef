# The stage is timed by stage_slacks.tcl itself, so that every figure below
# belongs to the same session that wrote the stage's endpoint slacks.
source [file join [file dirname [info script]] stage_slacks.tcl]

proc to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc write_endpoint_slacks {path} {
  set table [open $path.tmp w]
  puts $table "endpoint\tslack_ps"
  foreach pin [sta::endpoints] {
    set slack [sta::endpoint_slack $pin core_clk max]
    if {abs($slack) > 1e20} {
      continue
    }
    puts $table [format "%s\t%.3f" [get_full_name $pin] $slack]
  }
  close $table
  file rename -force $path.tmp $path
}

# EXPECTED CLOCK LATENCY
# The latency file holds set_clock_latency commands on clock pins, which only
# ideal clocks take, so a propagated stage is refused.
if {[info exists ::env(LATENCY)] && $::env(LATENCY) ne ""} {
  if {$::clock_tree_built} {
    utl::error FLW 70 "stage $stage has propagated clocks, which ignore set_clock_latency on pins"
  }
  source $::env(LATENCY)
  write_endpoint_slacks $::env(LATENCY_OUT)
  report_worst_slack -max -digits 1
  puts "stage $stage with [file tail $::env(LATENCY)]: endpoint slacks written to $::env(LATENCY_OUT)"
}

# WORST PATHS
# Each line of the list names an endpoint and, where the stage must also time
# sign-off's path, the startpoint instance or port of that path.
if {[info exists ::env(PATHS_IN)] && $::env(PATHS_IN) ne ""} {
  set list [open $::env(PATHS_IN)]
  set lines [split [string trim [read $list]] \n]
  close $list
  set options {-path_delay max -path_group core_clk -format full_clock_expanded \
    -fields {slew cap input_pin net} -digits 3 -no_line_splits}
  set missing 0
  sta::redirect_file_begin $::env(PATHS_OUT)
  foreach line $lines {
    lassign [split $line \t] endpoint start
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} {
      set pin [get_ports -quiet $endpoint]
    }
    if {$pin eq ""} {
      sta::report_line "MISSING $endpoint"
      incr missing
      continue
    }
    sta::report_line "WORST $endpoint"
    report_checks -to $pin {*}$options
    if {$start eq ""} {
      continue
    }
    set from [get_cells -quiet $start]
    if {$from eq ""} {
      set from [get_ports -quiet $start]
    }
    if {$from eq ""} {
      sta::report_line "NOSTART $endpoint $start"
      continue
    }
    sta::report_line "FROM $endpoint $start"
    report_checks -from $from -to $pin {*}$options
  }
  sta::redirect_file_end
  puts "stage $stage: [llength $lines] endpoints reported to $::env(PATHS_OUT), $missing missing"
}

# INSTANCES
if {[info exists ::env(INSTANCES_OUT)] && $::env(INSTANCES_OUT) ne ""} {
  set table [open $::env(INSTANCES_OUT) w]
  puts $table "instance\tmaster\tx0_um\ty0_um\tx1_um\ty1_um"
  foreach inst [[ord::get_db_block] getInsts] {
    set box {- - - -}
    if {[$inst isPlaced]} {
      set outline [$inst getBBox]
      set box {}
      foreach value [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]] {
        lappend box [format %.2f [to_um $value]]
      }
    }
    puts $table [join [concat [list [$inst getName] [[$inst getMaster] getName]] $box] \t]
  }
  close $table
}

# DRIVE RESISTANCE
# Every library output's drive resistance, so that the load effect of a net on
# its driver can be told apart from the driver's own change.
if {[info exists ::env(DRIVERS_OUT)] && $::env(DRIVERS_OUT) ne ""} {
  set table [open $::env(DRIVERS_OUT) w]
  puts $table "master_pin\tdrive_kohm"
  foreach cell [get_lib_cells */*] {
    foreach port [get_lib_pins -of_objects $cell] {
      if {[get_property $port direction] ne "output"} {
        continue
      }
      set resistance [get_property $port drive_resistance]
      puts $table "[get_name $cell]/[get_name $port]\t$resistance"
    }
  }
  close $table
}

# CLOCK PINS
# Every core_clk register, macro and clock gate clock pin, with the clock gate
# that drives it through buffers and inverters, its unit and place, and its
# latency midway between early and late where the clocks are propagated.
proc clock_source {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  set depth 0
  while {$driver ne "NULL" && $depth < 64} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [list gate [$inst getName]]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return [list logic [$inst getName]]
    }
    set input NULL
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        set input $pin
      }
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [list logic [$inst getName]]
    }
    set driver [[$input getNet] getFirstOutput]
    incr depth
  }
  return [list port -]
}

if {[info exists ::env(CLOCK_PINS_OUT)] && $::env(CLOCK_PINS_OUT) ne ""} {
  set pins [all_registers -clock core_clk -edge_triggered -clock_pins]
  # Only a macro's read clock is a register clock to the timer, so its write
  # clock is added here, with every clock gate's own clock pin.
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
        if {![get_property $pin is_register_clock]} {
          lappend pins $pin
        }
      }
    } elseif {[string match ICG* [$master getName]]} {
      lappend pins [get_pins [$inst getName]/CLK]
    }
  }
  set table [open $::env(CLOCK_PINS_OUT) w]
  puts $table "pin\tkind\tsource\tleaf\tunit\tx_um\ty_um\tlatency_ps\tearly_ps\tlate_ps"
  set written 0
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[string match ICG* [$master getName]]} {
      set kind clock_gate
    } else {
      set kind register
    }
    lassign [clock_source $iterm] reached source
    if {$kind ne "macro" && $reached ne "gate"} {
      set source -
    }
    set leaf [[$iterm getNet] getFirstOutput]
    set leaf [expr {$leaf eq "NULL" ? "-" : [[$leaf getInst] getName]}]
    set unit [lindex [split [$inst getName] .] 0]
    set x -
    set y -
    if {[$inst isPlaced]} {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set x [format %.2f [to_um $pin_x]]
      set y [format %.2f [to_um $pin_y]]
    }
    set latency {- - -}
    if {$::clock_tree_built} {
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      set latency [list [format %.3f [expr {($late + $early) / 2}]] [format %.3f $early] [format %.3f $late]]
    }
    puts $table [join [concat [list [get_full_name $pin] $kind $source $leaf $unit $x $y] $latency] \t]
    incr written
  }
  close $table
  if {$written == 0} {
    utl::error FLW 71 "no core_clk clock pin at stage $stage"
  }
  puts "stage $stage: $written clock pins written to $::env(CLOCK_PINS_OUT)"
}
