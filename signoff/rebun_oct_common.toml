# MACROS
# The kit ships no model with the right ports for the register file, so both run on our own.
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, so the RTL leaves scan_in open and ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "board resets, asserted asynchronously and released through oct_reset_sync in each domain"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.reset_n", "u_ring_reset_sync.reset_n"]
reason = "each domain's synchronized reset also clears, through an OR with the other's, the other domain's oct_reset_sync that marks both domains in reset inside the crossing"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.config_request"]
stages = 4
reason = "configuration request toggle from the ring side into core_clk, two flops longer than the ring reset's mark so that the mark arrives first"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.status_acknowledge", "u_config_cdc.ring_reset_delayed"]
reason = "status acknowledge toggle and the ring reset's mark from the ring side into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.config_acknowledge", "u_config_cdc.config_pull", "u_config_cdc.status_request"]
reason = "acknowledge and request toggles and the pull level from the core side into ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.config_word"]
reason = "configuration word held by the ring side until the core acknowledges it, captured on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.status_word"]
reason = "status snapshot held by the core side until the ring acknowledges it, captured on the synchronized request"
