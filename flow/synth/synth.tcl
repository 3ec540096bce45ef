source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# COARSE
set synth_args [concat [env_var_or_empty SYNTH_ARGS] -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -run :fine {*}$synth_args

json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

# FINE
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print

# REGISTERS
# Each flop is named after its register bit inside its own module and only then flattened,
# so its name is the RTL's hierarchical register name and not that of a net it drives higher
# up. Tcl's own rename shadows Yosys's here.
splitnets
yosys rename -wire t:*DFF*
flatten
opt -full -purge

# CONSTANT REGISTERS
# A register whose next state is constant in logic that opt cannot fold, such as bit 11 of each
# lane's candidate rank, is found by SAT and replaced by its constant before mapping.
opt_dff -sat
opt_clean -purge
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# LOGIC
# ABC runs the speed script without its buffer step. Global placement strips
# every synthesis buffer tree and builds its own, so 3,949 of route_3b's 3,966
# synthesis buffers were gone at sign-off, and the paths through the rebuilt
# trees lost about 100 ps that synthesis had shown. A wide net is now timed
# here with its whole load on its driver, so this netlist reads pessimistic,
# and ABC sizes those drivers up, mostly into LVT.
set script_index [expr {[lsearch -exact $abc_args -script] + 1}]
set speed_script [open [lindex $abc_args $script_index]]
set steps [lsearch -all -inline -not -regexp [split [read $speed_script] \n] {^\s*buffer\M}]
close $speed_script
set unbuffered_script $::env(RESULTS_DIR)/abc_unbuffered.script
set script_file [open $unbuffered_script w]
puts $script_file [join $steps \n]
close $script_file
abc {*}[lreplace $abc_args $script_index $script_index $unbuffered_script]
splitnets
opt_clean -purge

# TIES AND PORT BUFFERS
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
