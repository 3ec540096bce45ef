VERILATOR ?= verilator
PYTHON ?= python3
THREADS ?= 4

# UNIT BENCHES
# One Verilator build and one run per bench. The clock gate is our own cycle model (tb/unit/unit_cells.sv) and
# the macros take the project's models, so the benches need no sign-off build first. A bench passes when its
# last line ends in PASS and the log holds no error from Verilator or an RTL assertion.
UNIT_DIR ?= build/unit
UNIT_RTL ?= rtl
UNIT_TB ?= tb/unit
UNIT_THREADS ?= $(THREADS)
UNIT_BENCHES = window8 window4 store ring decision reset
# OCT_ECO1 tells the benches that the RTL under test carries functional ECO 1.
UNIT_DEFINES ?=

UNIT_VERILATOR = $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -j $(UNIT_THREADS) -I$(UNIT_TB)
UNIT_COMMON = $(UNIT_TB)/unit_cells.sv $(UNIT_TB)/oct_unit_pkg.sv
UNIT_DESIGN = $(addprefix $(UNIT_RTL)/,$(notdir $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")))
UNIT_MACROS = models/fakeram_256x64.v models/fakeregfile_128x64.v

unit_top_window8 = window_tb
unit_flags_window8 = -GLANES=8
unit_files_window8 = models/fakeregfile_128x64.v $(UNIT_COMMON) \
  $(addprefix $(UNIT_RTL)/,oct_clock_gate.sv oct_sram_128x64.sv oct_window.sv) $(UNIT_TB)/window_tb.sv

unit_top_window4 = window_tb
unit_flags_window4 = -GLANES=4
unit_files_window4 = $(unit_files_window8)

unit_top_store = store_tb
unit_files_store = $(UNIT_COMMON) $(addprefix $(UNIT_RTL)/,oct_clock_gate.sv oct_store.sv) $(UNIT_TB)/store_tb.sv

unit_top_ring = ring_tb
unit_files_ring = models/fakeram_256x64.v $(UNIT_TB)/unit_cells.sv \
  $(addprefix $(UNIT_RTL)/,oct_clock_gate.sv oct_sram_256x64.sv oct_ingest.sv) $(UNIT_TB)/ring_tb.sv

unit_top_decision = decision_tb
unit_files_decision = $(UNIT_MACROS) $(UNIT_COMMON) $(UNIT_DESIGN) $(UNIT_TB)/decision_tb.sv

unit_top_reset = reset_tb
unit_files_reset = $(UNIT_MACROS) $(UNIT_COMMON) $(UNIT_DESIGN) $(UNIT_TB)/reset_tb.sv

.PHONY: unit unit_bad

define unit_build
$(UNIT_DIR)/$(1)/$(1): $$(unit_files_$(1)) $(UNIT_TB)/top_harness.svh
	@mkdir -p $(UNIT_DIR)
	@rm -rf $(UNIT_DIR)/$(1)
	$(UNIT_VERILATOR) $(UNIT_DEFINES) $$(unit_flags_$(1)) --top-module $$(unit_top_$(1)) -o $(1) --Mdir $(UNIT_DIR)/$(1) \
	  $$(unit_files_$(1)) > $(UNIT_DIR)/$(1).build.log 2>&1 || { tail -20 $(UNIT_DIR)/$(1).build.log; exit 1; }
endef

$(foreach bench,$(UNIT_BENCHES),$(eval $(call unit_build,$(bench))))

# A bench that fails to build counts as failed, and the other benches still run.
unit:
	@mkdir -p $(UNIT_DIR); failed=0; \
	for bench in $(UNIT_BENCHES); do \
	  start=$$(date +%s); \
	  if ! $(MAKE) --no-print-directory $(UNIT_DIR)/$$bench/$$bench > $(UNIT_DIR)/$$bench.make.log 2>&1; then \
	    failed=$$((failed + 1)); echo "FAIL  $$bench: build failed ($(UNIT_DIR)/$$bench.build.log)"; continue; fi; \
	  $(UNIT_DIR)/$$bench/$$bench > $(UNIT_DIR)/$$bench.log 2>&1; \
	  verdict=$$(grep -v '^- ' $(UNIT_DIR)/$$bench.log | tail -1); \
	  if echo "$$verdict" | grep -q ': PASS$$' && ! grep -q '%Error' $(UNIT_DIR)/$$bench.log; then \
	    echo "PASS  $$bench, $$(( $$(date +%s) - start )) s"; \
	  else failed=$$((failed + 1)); echo "FAIL  $$bench: $$verdict ($(UNIT_DIR)/$$bench.log)"; fi; \
	done; \
	echo "unit benches: $$failed of $(words $(UNIT_BENCHES)) failed"; \
	test $$failed -eq 0

# SPOILED COPIES
# Each bench runs once more on a copy of the RTL with one fault, and must fail with the named line. The copy
# is made by sed, and a sed that no longer matches stops the target, because the copy would then be good.
UNIT_BAD = build/unit_bad

define unit_spoil
	@mkdir -p $(UNIT_BAD)/$(1)/rtl
	@cp $(UNIT_RTL)/*.sv $(UNIT_BAD)/$(1)/rtl/
	sed -i '$(3)' $(UNIT_BAD)/$(1)/rtl/$(2)
	@if cmp -s $(UNIT_RTL)/$(2) $(UNIT_BAD)/$(1)/rtl/$(2); then echo "spoil of $(2) for $(1) matched nothing"; exit 1; fi
	@if $(MAKE) --no-print-directory UNIT_DIR=$(UNIT_BAD)/$(1)/build UNIT_RTL=$(UNIT_BAD)/$(1)/rtl \
	  UNIT_BENCHES=$(4) unit $(if $(6),UNIT_VERILATOR="$(UNIT_VERILATOR) $(6)") > $(UNIT_BAD)/$(1).log 2>&1; then \
	  echo "$(4) passed the spoiled copy $(1)"; exit 1; fi
	@grep -q '$(5)' $(UNIT_BAD)/$(1)/build/$(4).log || { echo "$(4) on $(1) failed without '$(5)'"; exit 1; }
	@echo "FAILS AS IT SHOULD  $(4) on $(1): $$(grep -m1 '$(5)' $(UNIT_BAD)/$(1)/build/$(4).log)"
endef

comma := ,
spoil_stale_keys = s/(raw_store & raw_store_valid\[k\] & key_offset/(raw_store_valid[k] \& key_offset/
spoil_copy_in_stall = s/\.enable      (store_read)$(comma)/.enable      (1'\''b1)$(comma)/
spoil_window_seven = s/(store_group\[k\]\[axis\] != 3'\''d7) & //
spoil_one_write = s/^  assign write_second = .*;/  assign write_second = 1'\''b0;/
spoil_empty_store = s/^  assign store_take = store_path & source_pending\[0\];/  assign store_take = store_path;/
spoil_store_kept = s/^      store_full <= 1'\''b0;/      store_full <= store_full;/
# The read_loses copy runs without the RTL's assertions, which would stop it before the bench's own check.
spoil_discard_held = s/(second_discard | ~read_uses\[second_address\[1:0\]\])/(~read_uses[second_address[1:0]])/
spoil_read_loses = s/^  assign write_second = write_first & second_valid & .*;/  assign write_second = write_first \& second_valid;/
spoil_full_kept = s/^      ring_full <= 1'\''b0;/      ring_full <= ring_full;/

unit_bad:
	@rm -rf $(UNIT_BAD)
	$(call unit_spoil,stale_keys,oct_window.sv,$(spoil_stale_keys),window8,^Z1 FAIL)
	$(call unit_spoil,copy_in_stall,oct_window.sv,$(spoil_copy_in_stall),window4,stored block differs)
	$(call unit_spoil,window_seven,oct_store.sv,$(spoil_window_seven),store,store_byte)
	$(call unit_spoil,one_write,oct_ingest.sv,$(spoil_one_write),ring,Z3: 3 beats queued)
	$(call unit_spoil,empty_store,oct_builder.sv,$(spoil_empty_store),decision,^Z2.*FAIL,--no-assert)
	$(call unit_spoil,store_kept,oct_store.sv,$(spoil_store_kept),reset,not clear after the core reset: store_full)
	$(call unit_spoil,discard_held,oct_ingest.sv,$(spoil_discard_held),ring,^write order FAIL.* d = 3: words written 1$(comma) discarded places passed 0$(comma) expected 1 and 1)
	$(call unit_spoil,read_loses,oct_ingest.sv,$(spoil_read_loses),ring,^write order FAIL.* d = 3: words written 2,--no-assert)
	$(call unit_spoil,full_kept,oct_ingest.sv,$(spoil_full_kept),ring,^Z17 FAIL)
	$(call unit_spoil,full_kept_top,oct_ingest.sv,$(spoil_full_kept),reset,^Z17 FAIL: beat 512 taken.* ring full)
