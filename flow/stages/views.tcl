source [file join [file dirname [info script]] load.tcl]

set_thread_count $::env(THREADS)
set final_dir $::env(FINAL_DIR)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
set ::clock_tree_built [expr {!([info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS))}]

switch $::env(VIEW) {
  abstract {
    # ABSTRACT
    # Every layer that holds a shape is blocked whole, so the top reaches only the pins.
    read_db $final_dir/rebun_oct.odb
    write_abstract_lef -bloat_occupied_layers $view_dir/rebun_oct.lef
  }

  constraints {
    # CONSTRAINTS OF ONE MODE
    # The SDC is written as read on the routed design, with its port budgets resolved to
    # the register nearest the mean clock arrival.
    set mode $::env(VIEW_MODE)
    define_corners WC
    foreach lib $setup(libs,WC) {
      read_liberty -corner WC $lib
    }
    read_db $final_dir/rebun_oct.odb
    read_spef -corner WC $final_dir/rebun_oct_WC.spef
    read_sdc $::env(SDC)
    write_sdc -no_timestamp $view_dir/rebun_oct_$mode.sdc
  }

  timing {
    # TIMING MODEL OF ONE CORNER
    # The model is written from the constraints without driving cells, because the model
    # would count the clock port's driver into every arc, and the top has its own drivers.
    set corner $::env(VIEW_CORNER)
    define_corners $corner
    foreach lib $setup(libs,$corner) {
      read_liberty -corner $corner $lib
    }
    read_db $final_dir/rebun_oct.odb
    read_spef -corner $corner $final_dir/rebun_oct_$corner.spef

    set source [open $::env(SDC)]
    set model_sdc $::env(REPORT_DIR)/model_[file tail $::env(SDC)]
    set target [open $model_sdc w]
    foreach line [split [read $source] "\n"] {
      if {![regexp {^\s*set_driving_cell\s} $line]} {
        puts $target $line
      }
    }
    close $source
    close $target
    read_sdc $model_sdc

    # The model holds the block's own latency, never the source's.
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name rebun_oct_$corner -cell_name rebun_oct $view_dir/rebun_oct_$corner.lib
  }

  default {
    utl::error FLW 40 "VIEW must be abstract, constraints or timing, not $::env(VIEW)"
  }
}
