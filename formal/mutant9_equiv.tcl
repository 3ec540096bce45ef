set out $::env(OUT)
file mkdir $out

# FAILING CASES
# MUTANT_PIN=we_in ties the write enable high instead of ce_in, SCAN_EN=free leaves scan_en free, and
# COMPARE=port compares buffer 1's read port in every cycle. Each must make the proof fail.
set pin ce_in
if {[info exists ::env(MUTANT_PIN)]} {
  set pin $::env(MUTANT_PIN)
}
set defines {}
if {[info exists ::env(SCAN_EN)] && $::env(SCAN_EN) eq "free"} {
  lappend defines -D SCAN_EN_FREE
}
if {[info exists ::env(COMPARE)] && $::env(COMPARE) eq "port"} {
  lappend defines -D COMPARE_READ_PORT
}

# ORIGINAL DESIGN
yosys read_verilog -sv -formal formal/mutant9_cells.v
yosys read_slang -j 1 -D SYNTHESIS --compat=vcs --ignore-assertions --no-implicit-memories {*}$defines \
  --top mutant9_ingest_builder rtl/oct_clock_gate.sv rtl/oct_sram_256x64.sv rtl/oct_ingest.sv rtl/oct_builder.sv \
  formal/mutant9_ingest_builder.sv
yosys hierarchy -top mutant9_ingest_builder
yosys proc

# Undefined constants are fixed before the copy, so both designs resolve them alike.
yosys opt_expr -mux_undef
yosys setundef -zero
yosys setattr -mod -set keep_hierarchy 1 fakeram_256x64
yosys flatten
yosys opt_clean

# SHARED STORED WORDS
yosys cd mutant9_ingest_builder
yosys add -input stored_word 256
foreach macro {0 1 2 3} {
  set low [expr {64 * $macro}]
  yosys connect -port u_ingest.u_buffer_$macro.u_macro stored_word "stored_word\[[expr {$low + 63}]:$low\]"
  yosys connect -port u_ingest.u_buffer_$macro.u_macro core_clock clock
}
yosys cd ..

# MUTATED DESIGN
# The macro is still a cell here, so its pin is tied high as in the sign-off draw.
yosys copy mutant9_ingest_builder mutant9_ingest_builder_mutated
yosys cd mutant9_ingest_builder_mutated
yosys connect -port u_ingest.u_buffer_1.u_macro $pin 1'1
yosys connect -assert -port u_ingest.u_buffer_1.u_macro $pin 1'1
yosys cd ..
yosys setattr -mod -unset top mutant9_ingest_builder mutant9_ingest_builder_mutated
yosys setattr -mod -unset keep_hierarchy fakeram_256x64
yosys flatten
yosys opt_clean

# MATCHED SIGNALS
# Every named signal of one design is paired with its namesake in the other, except the mutated pin and
# the words in the unmatched list, which may differ wherever the builder does not take them.
set unmatched $out/unmatched.txt
file copy -force formal/mutant9_unmatched.txt $unmatched
set list [open $unmatched a]
puts $list u_ingest.u_buffer_1.u_macro.$pin
close $list
yosys equiv_make -blacklist $unmatched mutant9_ingest_builder mutant9_ingest_builder_mutated equiv
yosys hierarchy -top equiv

# Every output must be matched, and each assertion takes the name of the signal it checks.
yosys select -assert-none equiv/o:*_gold equiv/o:*_gate
yosys rename -wire t:\$equiv
yosys techmap -map formal/equiv_assert.v t:\$equiv
yosys opt_clean
yosys tee -o $out/signals.txt select -count t:\$assert

# AIGER MODEL
# Every register starts at zero in both designs.
yosys chformal -lower
yosys async2sync
yosys setundef -undriven -anyseq
yosys setundef -zero
yosys opt -fast
yosys techmap
yosys opt -fast
yosys simplemap
yosys dffunmap
yosys aigmap
yosys opt_clean
yosys setundef -zero -init
yosys setundef -zero
yosys delete -output
yosys stat
yosys write_rtlil $out/model.il
yosys write_aiger -I -B -zinit -no-startoffset -map $out/model.aim $out/model.aig
