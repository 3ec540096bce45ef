source [file join [file dirname [info script]] load.tcl]

set_thread_count $::env(THREADS)
set final_dir $::env(FINAL_DIR)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
set ::clock_tree_built [expr {!([info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS))}]

# The run-time copies of the sequential libraries replace the kit's own.
proc corner_libs {corner} {
  set libs {}
  foreach lib $::setup(libs,$corner) {
    set copy $::env(VIEW_LIBERTY)/[file tail $lib]
    if {[file exists $copy]} {
      lappend libs $copy
    } elseif {[string match *_SEQ_* [file tail $lib]]} {
      error "no run-time copy $copy of $lib"
    } else {
      lappend libs $lib
    }
  }
  return $libs
}

proc read_corner {corner} {
  global final_dir view_dir
  define_corners $corner
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
  read_db $final_dir/rebun_oct.odb
  read_spef -corner $corner $view_dir/rebun_oct_$corner.spef
}

switch $::env(VIEW) {
  abstract {
    # ABSTRACT
    read_db $final_dir/rebun_oct.odb
    set block [ord::get_db_block]

    # The M8 straps become supply pins beside the M9 ones, so the top can join the grid on
    # either layer.
    set strap_layer [[ord::get_db_tech] findLayer M8]
    foreach name {VDD VSS} {
      set bpin [odb::dbBPin_create [$block findBTerm $name]]
      foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [$box getTechLayer] eq $strap_layer} {
            odb::dbBox_create $bpin $strap_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          }
        }
      }
      $bpin setPlacementStatus FIRM
    }

    # Every layer that holds a shape is blocked whole, so the top reaches only the pins. M8
    # and M9 carry nothing but the grid, which is all pin now, so their blockages are
    # dropped to leave the pins open to the top's straps.
    set bloated $::env(REPORT_DIR)/rebun_oct_bloated.lef
    write_abstract_lef -bloat_occupied_layers $bloated
    set source [open $bloated]
    set target [open $view_dir/rebun_oct.lef w]
    set in_obstructions 0
    set skip 0
    foreach line [split [string trimright [read $source]] "\n"] {
      if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstructions 1
      } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set skip [expr {$layer in $setup(supply_layers)}]
      } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
        set in_obstructions 0
        set skip 0
      }
      if {!$skip} {
        puts $target $line
      }
    }
    close $source
    close $target
  }

  parasitics {
    # PARASITICS OF ONE CORNER
    # The database keeps the via resistances of the fitted RC table, 2 to 5% above the
    # kit's, and sign-off extracts with the kit's. The port budgets pick their reference
    # register by a mean clock arrival that a few tenths of a picosecond move, so the views
    # are extracted with the kit's resistances to give sign-off's SPEF exactly.
    set corner $::env(VIEW_CORNER)
    foreach lib [corner_libs $corner] {
      read_liberty $lib
    }
    read_db $final_dir/rebun_oct.odb

    # Liberty is read first because set_layer_rc takes its units.
    source $::env(KIT_RC)
    define_process_corner -ext_model_index 0 rules
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $view_dir/rebun_oct_$corner.spef
  }

  constraints {
    # CONSTRAINTS OF ONE MODE AND CORNER
    # The port budgets count from the register nearest the mean clock arrival, and that
    # register changes with the corner, so each corner gets its own SDC written with that
    # corner alone, as sign-off reads it.
    set mode $::env(VIEW_MODE)
    set corner $::env(VIEW_CORNER)
    read_corner $corner
    read_sdc $::env(SDC)
    write_sdc -no_timestamp $view_dir/rebun_oct_${mode}_$corner.sdc
  }

  timing {
    # TIMING MODEL OF ONE CORNER
    # With several corners loaded every model gets the slow clock to output, so each is
    # written alone. The SDC comes without driving cells and loads, which the model would
    # otherwise count into its arcs on top of the top's own.
    set corner $::env(VIEW_CORNER)
    read_corner $corner
    read_sdc $::env(SDC)
    write_timing_model -library_name rebun_oct_$corner -cell_name rebun_oct $view_dir/rebun_oct_$corner.lib
  }

  default {
    utl::error FLW 40 "VIEW must be abstract, parasitics, constraints or timing, not $::env(VIEW)"
  }
}
