# CORE PERIOD
# The functional core period in ps: 938 for the 1.066 GHz block, and the speed grade's own
# where its flow or sign-off mode sets CORE_PERIOD. The one-period bounds below follow it.
set core_period 938
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds scan_en low, which also releases the clock gates' test enables.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Both macros have only a typical view, so their delays take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# DRIVERS AND LOADS
set clock_ports [get_ports {core_clk ring_clk}]
set stream_inputs [get_ports {key_valid key_last key_data[*] rec_ready}]
set stream_outputs [get_ports {key_ready rec_valid rec_data[*]}]
set ring_inputs [get_ports {ring_shift ring_update ring_si}]
set ring_outputs [get_ports ring_so]
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set ring_scan_input [get_ports {scan_in[15]}]
set ring_scan_output [get_ports {scan_out[15]}]
set reset_ports [get_ports {core_rst_n ring_rst_n}]

set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $stream_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $ring_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $core_scan_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $ring_scan_input
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $reset_ports
set_load 4 $stream_outputs
set_load 10 $ring_outputs
set_load 4 $core_scan_outputs
set_load 4 $ring_scan_output

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Streams, registered at the pins
set_input_delay {*}$core_outside -max 375 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 375 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# Ring, which threads several blocks
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan ports, idle in this mode
set_input_delay {*}$core_outside -max 375 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 375 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 375 $ring_scan_input
set_input_delay {*}$ring_outside -min 0 $ring_scan_input
set_output_delay {*}$ring_outside -max 375 $ring_scan_output
set_output_delay {*}$ring_outside -min 0 $ring_scan_output

# RESETS
# Both resets assert asynchronously and are released through two-flop synchronizers. The
# core reset also reaches key_ready and rec_valid through its synchronizer's clear, so the
# bound covers that path too. One core period bounds the core reset.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# The synchronizer settles the release, so there is no hold relation to the board's reset.
set_false_path -hold -from [get_ports core_rst_n]
# The ring reset is bounded like the ring's own pins, half a ring period.
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
# The synchronizer settles the release, so there is no hold relation to the board's reset.
set_false_path -hold -from [get_ports ring_rst_n]

# CROSSINGS BETWEEN CORE_CLK AND RING_CLK
# The clocks are asynchronous. Every crossing is a toggle through a two-flop synchronizer or
# a word held until its toggle has passed. One core period bounds each, so a held word has
# settled before its toggle leaves the synchronizer two core edges later, and no toggle is
# skewed past a core cycle against its word.
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_config_cdc.config_request*] -to [get_pins u_config_cdc.u_config_request_sync.stage1*/D]
# Toggle synchronizer input, no hold relation between asynchronous clocks.
set_false_path -hold -from [get_cells u_config_cdc.config_request*] -to [get_pins u_config_cdc.u_config_request_sync.stage1*/D]
# Configuration word held from its request toggle until the acknowledge returns.
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_config_cdc.config_word*] -to [get_pins {u_config_cdc.config_mode*/D u_config_cdc.config_enable*/D}]
# Held word, no hold relation between asynchronous clocks.
set_false_path -hold -from [get_cells u_config_cdc.config_word*] -to [get_pins {u_config_cdc.config_mode*/D u_config_cdc.config_enable*/D}]
# Configuration acknowledge toggle into the ring side.
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_config_cdc.config_acknowledge*] -to [get_pins u_config_cdc.u_config_acknowledge_sync.stage1*/D]
# Toggle synchronizer input, no hold relation between asynchronous clocks.
set_false_path -hold -from [get_cells u_config_cdc.config_acknowledge*] -to [get_pins u_config_cdc.u_config_acknowledge_sync.stage1*/D]
# Configuration pull level into the ring side.
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_config_cdc.config_pull*] -to [get_pins u_config_cdc.u_config_pull_sync.stage1*/D]
# Level synchronizer input, no hold relation between asynchronous clocks.
set_false_path -hold -from [get_cells u_config_cdc.config_pull*] -to [get_pins u_config_cdc.u_config_pull_sync.stage1*/D]
# Status request toggle into the ring side.
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_config_cdc.status_request*] -to [get_pins u_config_cdc.u_status_request_sync.stage1*/D]
# Toggle synchronizer input, no hold relation between asynchronous clocks.
set_false_path -hold -from [get_cells u_config_cdc.status_request*] -to [get_pins u_config_cdc.u_status_request_sync.stage1*/D]
# Status word held from its request toggle until the acknowledge returns.
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_config_cdc.status_word*] -to [get_pins {u_config_cdc.ring_status_bricks*/D u_config_cdc.ring_status_errors*/D}]
# Held word, no hold relation between asynchronous clocks.
set_false_path -hold -from [get_cells u_config_cdc.status_word*] -to [get_pins {u_config_cdc.ring_status_bricks*/D u_config_cdc.ring_status_errors*/D}]
# Status acknowledge toggle into the core side.
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_config_cdc.status_acknowledge*] -to [get_pins u_config_cdc.u_status_acknowledge_sync.stage1*/D]
# Toggle synchronizer input, no hold relation between asynchronous clocks.
set_false_path -hold -from [get_cells u_config_cdc.status_acknowledge*] -to [get_pins u_config_cdc.u_status_acknowledge_sync.stage1*/D]

# RESETS OF BOTH DOMAINS
# Each domain's synchronized reset also clears the other domain's half of a pair of reset
# synchronizers inside the crossing, which assert while both domains are in reset. The clear is
# asynchronous and the release passes two flops, so one core period bounds the foreign reset.
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_core_reset_sync.reset_n*] -to [get_cells u_config_cdc.u_ring_both_sync.*]
# Foreign reset into a reset synchronizer, no hold relation between asynchronous clocks.
set_false_path -hold -from [get_cells u_core_reset_sync.reset_n*] -to [get_cells u_config_cdc.u_ring_both_sync.*]
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_ring_reset_sync.reset_n*] -to [get_cells u_config_cdc.u_core_both_sync.*]
# Foreign reset into a reset synchronizer, no hold relation between asynchronous clocks.
set_false_path -hold -from [get_cells u_ring_reset_sync.reset_n*] -to [get_cells u_config_cdc.u_core_both_sync.*]
# The ring reset's mark into the core side.
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_config_cdc.ring_reset_delayed*] -to [get_pins u_config_cdc.u_ring_reset_seen_sync.stage1*/D]
# Level synchronizer input, no hold relation between asynchronous clocks.
set_false_path -hold -from [get_cells u_config_cdc.ring_reset_delayed*] -to [get_pins u_config_cdc.u_ring_reset_seen_sync.stage1*/D]
