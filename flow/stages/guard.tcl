source [file join [file dirname [info script]] load.tcl]

set_thread_count $::env(THREADS)
read_libraries
read_db $::env(IN_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set failures 0

# Spoiled copy: an unmatched constraint, a lost clock, a macro off the core and a cut supply
set spoil [expr {[info exists ::env(GUARD_SPOIL)] && $::env(GUARD_SPOIL) == 1}]
if {$spoil} {
  set victim [lindex [find_macros {u_bank_4\.u_macro}] 0]
  set micron [$block getDbUnitsPerMicron]
  $victim setPlacementStatus PLACED
  $victim setLocation [expr {[$core xMax] - 2 * $micron}] [[$victim getBBox] yMin]
  [$victim findITerm VDD] disconnect
}

# CONSTRAINTS
# Every object that the SDC names must exist, so a warning of a missing object stops the flow.
set sdc_log [file join $::env(REPORT_DIR) guard_sdc.log]
sta::redirect_file_begin $sdc_log
read_sdc $::env(SDC)
if {$spoil} {
  set_false_path -from [get_cells u_missing_register]
  delete_clock [get_clocks ring_clk]
}
sta::redirect_file_end
set sdc_text [read [open $sdc_log]]
foreach line [split $sdc_text "\n"] {
  if {[regexp {STA-0(349|350|351|352|363|366|471|472|473)|not found} $line]} {
    puts "FAIL  constraint matches nothing: $line"
    incr failures
  }
}

set endpoint_log [file join $::env(REPORT_DIR) guard_endpoints.log]
sta::redirect_file_begin $endpoint_log
check_setup -unconstrained_endpoints -verbose
sta::redirect_file_end
set endpoint_text [string trim [read [open $endpoint_log]]]
if {$endpoint_text ne ""} {
  puts "FAIL  unconstrained endpoints:\n$endpoint_text"
  incr failures
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL  macro [$inst getName] not placed inside the core"
    incr failures
  }
  foreach other $macros {
    if {[$other getName] <= [$inst getName]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "FAIL  macros [$inst getName] and [$other getName] overlap"
      incr failures
    }
  }
}

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [lsearch {VDD VSS} [$net getName]] < 0} {
      if {$open_supplies < 5} {
        puts "FAIL  supply pin [$inst getName]/[[$iterm getMTerm] getName] not on VDD or VSS"
      }
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  puts "FAIL  $open_supplies supply pins unconnected"
  incr failures
}

puts "macros checked: [llength $macros]"
if {$failures > 0} {
  utl::error FLW 10 "$failures flow guard failures"
}
puts "flow guard clean"
