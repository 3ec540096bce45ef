kind = "block"
kit = "asap7"
cells = 96000                        # ceiling: twice the planned 48,000 instances

[limits]
ir_drop_pct = 3                      # per rail, at the SS corner

[routing]
top_layer = "M7"                     # M8 and M9 carry power only

# FIFOs share the banks' macro, so they are charged the banks' 2.0 mW
[power]
corner = "SS"
macro_mw = { fakeregfile_128x64 = 2.0, fakeram_256x64 = 1.5 }

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.938
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# PORTS
[[timing.port]]
name = ["core_clk", "ring_clk"]
modes = ["func", "shift"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["key_*", "rec_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# THROUGHPUT
[[goal]]
figure = "bench_rate_pct"
min = 95

# OUTLINE
# 52% starting utilization of the netlist frozen at 1eaa1f3, 1.5 tall to 1 wide: 125.712 x 188.568 um
[[goal]]
figure = "die_area_um2"
min = 23698
max = 23712
