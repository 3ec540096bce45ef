include = ["signoff/rebun_oct_1200.limits.toml", "signoff/rebun_oct_common.toml"]
design = "eco/design_1200.json"

# 1.2 GHZ SPEED GRADE
# The block's function, the patched copy of the RTL that make eco1-src makes, synthesized and
# laid out afresh at 0.833 ns by the grade's own build (make g1200-*).
[files]
synth = "build/g1200/synth/rebun_oct.v"
odb = "build/g1200/final/rebun_oct.odb"
gds = "build/g1200/final/rebun_oct.gds"

# Either grade takes the same place in the NPU floorplan, so the grade keeps the base layout's
# ports, pins, pin order and outline. Its placement and clock tree are its own.
[frozen]
start = "build/final/rebun_oct.odb"
keep = ["ports", "pins", "pin_order", "outline"]

# MODES
# The constraints are the base's, with the core period and the one-period bounds that follow
# it set by CORE_PERIOD (ps).
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "833" }
