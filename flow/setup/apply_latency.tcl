# EXPECTED CLOCK LATENCY
# The latency file names clock pins of the netlist it was made from. A pin that
# the current netlist no longer has is skipped, and every clock pin that no
# group names keeps the clock's own latency, its mean at sign-off. Both counts
# are reported, because a renamed register is timed with the mean.
proc apply_clock_latency {latency_file report_file} {
  set matched [dict create]
  set missing 0
  set applied 0
  set file [open $latency_file r]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[regexp {^set_clock_latency (-min|-max) ([0-9.]+) \[get_clocks core_clk\]$} $line -> edge value]} {
      set_clock_latency $edge $value [get_clocks core_clk]
      incr applied
      continue
    }
    if {![regexp {^set_clock_latency (-min|-max) ([0-9.]+) \[get_pins \{(.*)\}\]$} $line -> edge value names]} {
      close $file
      utl::error FLW 80 "unparsed line in $latency_file: [string range $line 0 80]"
    }
    set pins {}
    foreach name $names {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0} {
        if {$edge eq "-min"} {
          incr missing
        }
        continue
      }
      lappend pins $pin
      dict set matched $name 1
    }
    if {[llength $pins] > 0} {
      set_clock_latency $edge $value $pins
    }
    incr applied
  }
  close $file
  if {$applied == 0} {
    utl::error FLW 81 "$latency_file holds no latency"
  }

  set sinks 0
  set from_file 0
  foreach pin [all_registers -clock core_clk -clock_pins] {
    incr sinks
    if {[dict exists $matched [get_full_name $pin]]} {
      incr from_file
    }
  }
  set gates 0
  set gates_from_file 0
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] -filter "name == CLK"] {
    incr gates
    if {[dict exists $matched [get_full_name $pin]]} {
      incr gates_from_file
    }
  }
  set line [format "clock latency: %d of %d register and macro clock pins of core_clk from the file, %d at the clock's mean; %d of %d clock gate pins from the file; %d names of the file not in this netlist" \
    $from_file $sinks [expr {$sinks - $from_file}] $gates_from_file $gates $missing]
  set report [open $report_file w]
  puts $report $line
  close $report
  puts $line
}
