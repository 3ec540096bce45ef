source $::env(SETUP_DIR)/setup.tcl
source [file join [file dirname [info script]] .. setup margins.tcl]

# Slow and fast corners in one session, macros in both
proc read_libraries {} {
  global setup
  define_corners WC BC
  foreach corner {WC BC} {
    foreach lib $setup(libs,$corner) {
      read_liberty -corner $corner $lib
    }
  }
}

proc load_stage {} {
  set_thread_count $::env(THREADS)
  read_libraries
  read_db $::env(IN_DB)
  read_sdc $::env(SDC)
  source $::setup(rc)
}

proc save_stage {} {
  write_db $::env(OUT_DB)
}

proc to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Synthesis may write a hierarchical name with '.', '/' or an escape
proc find_macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ "" / .} [$inst getName]]
    if {[regexp "^${pattern}\$" $name]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}
