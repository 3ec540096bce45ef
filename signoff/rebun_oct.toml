include = ["signoff/rebun_oct.limits.toml", "signoff/rebun_oct_common.toml"]
# The layout is made from the patched copy of the RTL (make eco1-src), whose oct_ingest.sv
# carries the key_ready change of design review row Z4.
design = "eco/design.json"

[files]
synth = "build/synth/rebun_oct.v"
odb = "build/final/rebun_oct.odb"
gds = "build/final/rebun_oct.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
