source [file join [file dirname [info script]] load.tcl]

set_thread_count $::env(THREADS)
read_libraries
read_lef $setup(tech_lef)
foreach lef [concat $setup(cell_lefs) $setup(macro_lefs)] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design rebun_oct
read_sdc $::env(SDC)

# AREA OF THE NETLIST
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The die is sized here and nowhere else, and every later stage finds its
# columns, channels, pins and straps from the core. It is sized for a given
# cell area, not the netlist's own, so that the outline stays put while the
# netlist changes. The figure is the cell area of the netlist of the RTL frozen
# at 1eaa1f3, 44,460 instances.
set sized_cell_area 5769.277
set target_utilization 0.52
set aspect 1.5
set margin 1.08

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $setup(site)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [to_um [$site getWidth]]
set row_height [to_um [$site getHeight]]

# The die keeps the ratio exactly, with its width in steps of four sites so
# that the height stays on the 1 nm grid. The core sits one margin inside it,
# cut to whole sites and rows. The width starts from the closed form of
# (width - 2 margin) (aspect width - 2 margin) = area / utilization and grows
# by one step until the core holds the sized area at the target or below.
set step [expr {4 * $site_width}]
set core_needed [expr {($sized_cell_area + $macro_area) / $target_utilization}]
set closed_form [expr {($margin * (1 + $aspect) + sqrt(pow($margin * ($aspect - 1), 2) + $aspect * $core_needed)) / $aspect}]
set steps [expr {int(floor($closed_form / $step + 1e-6))}]
while 1 {
  set die_width [expr {$steps * $step}]
  set die_height [expr {$aspect * $die_width}]
  set core_width [expr {floor(($die_width - 2.0 * $margin) / $site_width + 1e-6) * $site_width}]
  set core_height [expr {floor(($die_height - 2.0 * $margin) / $row_height + 1e-6) * $row_height}]
  if {$core_width * $core_height >= $core_needed} {
    break
  }
  incr steps
}
set die_width [expr {round($die_width * 1000) / 1000.0}]
set die_height [expr {round($die_height * 1000) / 1000.0}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $setup(site)

source $setup(tracks)

# Signals stay on M2 to M7, because M8 and M9 carry only power.
set_routing_layers -signal [join $setup(signal_layers) -] -clock [join $setup(clock_layers) -]

# FIGURES
set start [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set sized [expr {100.0 * ($sized_cell_area + $macro_area) / ($core_width * $core_height)}]
set report [open $::env(REPORT_DIR)/floorplan.json w]
puts $report [format "{\"cell_area_um2\": %.3f, \"macro_area_um2\": %.3f, \"sized_cell_area_um2\": %.3f, \"die_um\": \[%.3f, %.3f\], \"core_um\": \[%.3f, %.3f, %.3f, %.3f\], \"start_utilization_pct\": %.3f, \"sized_utilization_pct\": %.3f}" \
  $cell_area $macro_area $sized_cell_area $die_width $die_height $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}] $start $sized]
close $report
puts [format "die %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2 (sized for %.1f), macros %.1f um2, start utilization %.2f%% (sized %.2f%%)" \
  $die_width $die_height $core_width $core_height $cell_area $sized_cell_area $macro_area $start $sized]

save_stage
