source [file join [file dirname [info script]] load.tcl]

load_stage

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M6 and M7 stay free for signals. M5 reaches M8 through stacked vias, whose
# V6 cuts need a wider pitch than pdngen's default to meet the deck's spacing.
# A stack of more than seven cut rows leaves an M6 landing taller than M6's
# widest shape (M6.W.2), so the rows are capped.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.2 -spacing 1.3 -pitch 5.0 -offset 1.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# Three VDD and three VSS straps cross every macro's M4 supply pins and stop
# more than a micron short of the pin edge.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x64 fakeregfile_128x64} \
  -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.88 -pitch 2.4 -offset 1.2
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078 -max_rows 7

# Trimming would end each M8 strap at the last M9 strap, short of the bank
# column flush with the core's east edge, so the straps keep their full length.
pdngen -skip_trim

# M5 STRAP ENDS
# Where a core M5 strap ends under an M8 strap, the one-row via stack at its end
# has an M5 pad that stands 5 nm past the strap's end, and the deck reads the
# step as a bent M5 shape (M5.AUX.3). Such a strap is lengthened over the pad.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set lengthened 0
foreach net_name {VDD VSS} {
  set straps {}
  set pads {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        if {[$sbox getTechLayer] eq $m5} {
          lappend straps $sbox
        }
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      lassign [$sbox getViaXY] x y
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $m5} {
          lappend pads [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    }
  }

  set extent [dict create]
  foreach pad $pads {
    lassign $pad px0 py0 px1 py1
    foreach strap $straps {
      set sy0 [$strap yMin]
      set sy1 [$strap yMax]
      if {$px0 < [$strap xMin] || $px1 > [$strap xMax] || $py1 < $sy0 || $py0 > $sy1} {
        continue
      }
      if {$py0 < $sy0 || $py1 > $sy1} {
        lassign [expr {[dict exists $extent $strap] ? [dict get $extent $strap] : [list $sy0 $sy1]}] low high
        dict set extent $strap [list [expr {min($low, $py0)}] [expr {max($high, $py1)}]]
      }
      break
    }
  }

  dict for {strap range} $extent {
    lassign $range low high
    odb::dbSBox_create [$strap getSWire] $m5 [$strap xMin] $low [$strap xMax] $high [$strap getWireShapeType]
    puts "$net_name M5 strap at x [expr {[$strap xMin] / 1000.0}] y [expr {[$strap yMin] / 1000.0}]-[expr {[$strap yMax] / 1000.0}] now [expr {$low / 1000.0}]-[expr {$high / 1000.0}]"
    odb::dbSBox_destroy $strap
    incr lengthened
  }
}
puts "M5 straps lengthened over via pads: $lengthened"

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage
