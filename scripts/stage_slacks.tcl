source $::env(SETUP_DIR)/setup.tcl
set stage $::env(STAGE)
set_thread_count $::env(THREADS)

# SLOW CORNER ONLY
# Sign-off times one corner a session, so the stages are read the same way.
foreach lib $setup(libs,WC) {
  read_liberty $lib
}

if {$stage eq "synth"} {
  read_lef $setup(tech_lef)
  foreach lef [concat $setup(cell_lefs) $setup(macro_lefs)] {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design rebun_oct
} else {
  read_db $::env(IN_DB)
}

# Clocks are ideal up to placement and propagated from the clock tree on.
# IDEAL_CLOCKS=1 keeps them ideal for a development database that has no tree.
set ideal_clocks [expr {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS)}]
set ::clock_tree_built [expr {$stage in {cts groute signoff} && !$ideal_clocks}]

# The port budgets take the mean clock arrival when the SDC is read, so sign-off
# reads its SPEF first, and once more after the SDC because the timer keeps the
# reduced nets of the first read, which a later set_load does not reach.
if {$stage eq "signoff"} {
  read_spef $::env(SPEF)
}
read_sdc $::env(SDC)

# PARASITICS AS THE STAGE SAW THEM
# The clock tree stage estimates clock wires on M5, as its own script does.
switch $stage {
  synth {
    # Each net takes the mean routed wire of its fanout, from the table that make
    # wire_load measured on a routed run. set_load stands for the whole wire, which
    # holds here because the netlist has no parasitics for it to replace.
    if {[info exists ::env(WIRE_LOAD)] && $::env(WIRE_LOAD) ne ""} {
      set wire_table $::env(WIRE_LOAD)
      source [file join [file dirname [info script]] wire_load.tcl]
    }

    # Synthesis leaves every net unbuffered, and placement buffers the ports and
    # the wide nets before it times anything. A copy is buffered the same way by
    # fanout, without locations, and its new nets take the table's wire in turn.
    set_dont_use $setup(dont_use)
    buffer_ports -inputs -outputs
    repair_design -pre_placement
    if {[info exists wire_table]} {
      source [file join [file dirname [info script]] wire_load.tcl]
    }
  }
  place {
    source $setup(rc)
    estimate_parasitics -placement
  }
  cts {
    source $setup(rc)
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  groute {
    source $setup(rc)
    if {![grt::have_routes]} {
      utl::error FLW 60 "[file tail $::env(IN_DB)] holds no global route guides"
    }
    estimate_parasitics -global_routing
  }
  signoff {
    read_spef $::env(SPEF)
  }
  default {
    utl::error FLW 61 "unknown stage $stage"
  }
}

# EXPECTED CLOCK LATENCY
# Placement times its ideal clocks with the latency of the last routed tree,
# and synthesis is read the same way.
if {$stage in {synth place}} {
  source [file join [file dirname [info script]] .. flow setup apply_latency.tcl]
  apply_clock_latency [file join [file dirname [info script]] .. flow setup clock_latency.tcl] $::env(OUT).latency.rpt
}

# ENDPOINT SLACKS
# Setup slack of every endpoint in the core_clk group, in ps. Endpoints of other
# groups report no slack here and are left out.
set group core_clk
set written 0
set table [open $::env(OUT).tmp w]
puts $table "endpoint\tslack_ps"
foreach pin [sta::endpoints] {
  set slack [sta::endpoint_slack $pin $group max]
  if {abs($slack) > 1e20} {
    continue
  }
  puts $table [format "%s\t%.3f" [get_full_name $pin] $slack]
  incr written
}
close $table
if {$written == 0} {
  utl::error FLW 62 "no $group endpoint has a setup slack at stage $stage"
}
file rename -force $::env(OUT).tmp $::env(OUT)

report_worst_slack -max -digits 1
report_tns -digits 1
puts "stage $stage: $written $group endpoints written to $::env(OUT)"
