# TOP-LEVEL TESTS
# Benches of the whole design beside the released one, built by Verilator as the unit benches are, so they need
# no sign-off build first. A run passes when its last line ends in PASS and the log holds no error from Verilator
# or an RTL assertion.
TOP_TEST_DIR ?= build/top_tests
TOP_FILES = $(notdir $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))

.PHONY: z4-top eco1-z4-top eco1-z4-top-base

# Build and run one bench on one RTL folder: $(1) work folder, $(2) RTL folder, $(3) bench module
define top_test
	@rm -rf $(1) && mkdir -p $(1)
	@start=$$(date +%s); \
	$(UNIT_VERILATOR) --top-module $(3) -o $(3) --Mdir $(1)/obj $(UNIT_MACROS) $(UNIT_COMMON) \
	  $(addprefix $(2)/,$(TOP_FILES)) tb/$(3).sv > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }; \
	built=$$(date +%s); \
	$(1)/obj/$(3) > $(1)/run.log 2>&1; \
	echo "$(3) on $(2): build $$((built - start)) s, run $$(( $$(date +%s) - built )) s" > $(1)/time.txt
endef

top_test_passed = grep -v '^- ' $(1)/run.log | tail -1 | grep -q ': PASS$$' && ! grep -q '%Error' $(1)/run.log

# Design review row Z4 at the top, on the RTL in Z4_RTL
Z4_RTL ?= rtl
Z4_DIR ?= $(TOP_TEST_DIR)/z4

z4-top:
	$(call top_test,$(Z4_DIR),$(Z4_RTL),z4_top_tb)
	@cat $(Z4_DIR)/time.txt
	@if $(call top_test_passed,$(Z4_DIR)); then grep -E '^Z4.*: PASS|^FIGURE' $(Z4_DIR)/run.log; \
	  echo "PASS  z4_top on $(Z4_RTL)"; \
	else grep -E 'FAIL|MISMATCH|%Error' $(Z4_DIR)/run.log | head -20; exit 1; fi

eco1-z4-top: $(ECO_SRC)/applied.txt
	@$(MAKE) --no-print-directory z4-top Z4_RTL=$(ECO_SRC)/rtl Z4_DIR=$(TOP_TEST_DIR)/z4_eco1

# The released RTL must fail the named test, and for the named reason.
eco1-z4-top-base:
	@mkdir -p $(TOP_TEST_DIR)
	@if $(MAKE) --no-print-directory z4-top Z4_DIR=$(TOP_TEST_DIR)/z4_base > $(TOP_TEST_DIR)/z4_base.log 2>&1; then \
	  echo "the Z4 top test passed on the released RTL"; exit 1; fi
	@cat $(TOP_TEST_DIR)/z4_base/time.txt
	@grep -q '^Z4 FAIL: key_ready low at beat 513 ' $(TOP_TEST_DIR)/z4_base/run.log || \
	  { echo "z4_top failed on the released RTL without refusing beat 513"; tail -5 $(TOP_TEST_DIR)/z4_base.log; exit 1; }
	@echo "FAILS AS IT SHOULD  z4_top on the released RTL: $$(grep -m1 '^Z4 FAIL' $(TOP_TEST_DIR)/z4_base/run.log)"

# WRITE QUEUE BOUND
# sby proves on a copy of the ingest that no cycle ends with three beats queued and that entry 1 of the write
# queue never holds a beat, for every read sequence that the builder's rules allow, and a cover run shows that
# the queue, pair reads and releases are reached. Sign-off mutant 104 (105 on the patched copy) changes only
# when entry 1 loads, and entry 1 is read only while its valid bit is set, so the mutant changes no output. In
# the copy the gated registers load on the core clock under their gate's enable, which is how the gate acts
# in every cycle, and the macros and gate cells are left out, because no queue state depends on them.
FORMAL_DIR ?= build/formal
FORMAL_FILES = models/fakeram_256x64.v tb/unit/unit_cells.sv formal/ingest_queue.sv formal/ingest_queue.sby
FORMAL_GATES = s/^  always_ff @(posedge beat_clock) begin/  always_ff @(posedge clock) if (key_ready | reset) begin/; \
  s/^  always_ff @(posedge entry_clock\[\([01]\)\]) begin/  always_ff @(posedge clock) if (entry_load[\1] | reset) begin/

.PHONY: formal-queue eco1-formal-queue formal-queue-bad

# $(1) work folder, $(2) RTL folder, $(3) a spoil applied to the copy first (optional)
define queue_proof
	@rm -rf $(1) && mkdir -p $(1)
	@cp $(FORMAL_FILES) $(2)/oct_clock_gate.sv $(2)/oct_sram_256x64.sv $(2)/oct_ingest.sv $(1)/
	$(if $(3),sed -i '$(3)' $(1)/oct_ingest.sv)
	$(if $(3),@if cmp -s $(2)/oct_ingest.sv $(1)/oct_ingest.sv; then echo "the spoil matched nothing"; exit 1; fi)
	@sed -i '$(FORMAL_GATES)' $(1)/oct_ingest.sv
	@test $$(grep -c '^  always_ff @(posedge clock) if (' $(1)/oct_ingest.sv) -eq 5 || \
	  { echo "the gate model matched $$(grep -c '^  always_ff @(posedge clock) if (' $(1)/oct_ingest.sv) of 5 gated blocks"; exit 1; }
	@start=$$(date +%s); cd $(1) && sby -f ingest_queue.sby > sby.log 2>&1; cd $(CURDIR); \
	echo "queue proof on $(2): $$(( $$(date +%s) - start )) s"; grep -E '\] DONE|failed assertion|unreached' $(1)/sby.log
endef

queue_proved = grep -q 'ingest_queue_prove\] DONE (PASS' $(1)/sby.log && grep -q 'ingest_queue_cover\] DONE (PASS' $(1)/sby.log

formal-queue:
	$(call queue_proof,$(FORMAL_DIR)/queue_base,rtl)
	@$(call queue_proved,$(FORMAL_DIR)/queue_base) || { echo "the queue bound is not proved on the released RTL"; exit 1; }
	@echo "PROVED  write queue bound on the released RTL"

eco1-formal-queue: $(ECO_SRC)/applied.txt
	$(call queue_proof,$(FORMAL_DIR)/queue_eco1,$(ECO_SRC)/rtl)
	@$(call queue_proved,$(FORMAL_DIR)/queue_eco1) || { echo "the queue bound is not proved on the patched copy"; exit 1; }
	@echo "PROVED  write queue bound on the patched copy"

# With one write a cycle the queue reaches three beats (design review row Z3), so the proof must fail there.
# The solver stops at the first assertion that it breaks, which may be the step of the argument rather than the
# bound itself.
formal-queue-bad:
	$(call queue_proof,$(FORMAL_DIR)/queue_bad,rtl,$(spoil_one_write))
	@grep -q 'ingest_queue_prove\] DONE (FAIL' $(FORMAL_DIR)/queue_bad/sby.log || \
	  { echo "the queue proof did not fail on the copy with one write a cycle"; exit 1; }
	@grep -q 'failed assertion .*ingest_queue.sv:' $(FORMAL_DIR)/queue_bad/sby.log || \
	  { echo "the queue proof failed without breaking a queue assertion"; exit 1; }
	@echo "FAILS AS IT SHOULD  queue proof with one write a cycle: $$(grep -m1 'failed assertion' $(FORMAL_DIR)/queue_bad/sby.log | sed 's/.*summary: *//')"

# SURVIVING MUTANTS
# Each survivor of the sign-off mutant draws, route_11's on the released RTL and on the patched copy and route_12's
# on the patched copy with the mended crossing, is made again by sed on a copy of that RTL, and the bench named beside it must fail on the copy with the named line. A sed that
# matches nothing stops the target. A survivor that no bench fails is a miss, and the misses must be exactly
# the listed ones, so a new miss fails the target and so does a listed one that a bench now catches.
SURVIVOR_DIR ?= build/survivors
SURVIVOR_MISSES = base_104 eco1_105

.PHONY: mutant-survivors

# $(1) name, $(2) RTL folder, $(3) unit bench folder, $(4) bench (a unit bench, z4_top, cdc_config or cdc_status),
# $(5) line, then pairs of file and sed
define survivor
	@rm -rf $(SURVIVOR_DIR)/$(1) && mkdir -p $(SURVIVOR_DIR)/$(1) && cp -r $(2) $(SURVIVOR_DIR)/$(1)/rtl
	@$(call survivor_sed,$(1),$(2),$(6),$(7))
	$(if $(8),@$(call survivor_sed,$(1),$(2),$(8),$(9)))
	@if $(if $(filter z4_top,$(4)),$(MAKE) --no-print-directory z4-top Z4_RTL=$(SURVIVOR_DIR)/$(1)/rtl Z4_DIR=$(SURVIVOR_DIR)/$(1)/build, \
	  $(if $(filter cdc_%,$(4)),$(call survivor_$(4),$(SURVIVOR_DIR)/$(1)), \
	  $(MAKE) --no-print-directory unit UNIT_BENCHES=$(4) UNIT_RTL=$(SURVIVOR_DIR)/$(1)/rtl UNIT_TB=$(3) \
	  UNIT_DIR=$(SURVIVOR_DIR)/$(1)/build)) > $(SURVIVOR_DIR)/$(1).log 2>&1; then \
	  echo "MISS  $(1): $(4) passes the mutant" >> $(SURVIVOR_DIR)/results.txt; \
	elif grep -q '$(5)' $(SURVIVOR_DIR)/$(1)/build/$(if $(filter z4_top,$(4)),run,$(4)).log; then \
	  echo "KILLED  $(1) by $(4): $$(grep -m1 '$(5)' $(SURVIVOR_DIR)/$(1)/build/$(if $(filter z4_top,$(4)),run,$(4)).log)" \
	    >> $(SURVIVOR_DIR)/results.txt; \
	else echo "FAIL  $(1): $(4) failed without '$(5)'" >> $(SURVIVOR_DIR)/results.txt; fi
	@tail -1 $(SURVIVOR_DIR)/results.txt
endef

# The crossing benches on the copy's crossing, one run each at 0.938 ns. $(1) the survivor's folder
survivor_cdc_config = ( mkdir -p $(1)/build && $(CDC_CONFIG_VERILATOR) --top-module cdc_config_tb -o bench --Mdir $(1)/build/obj \
  $(CDC_CONFIG_PARTS) $(1)/rtl/oct_config_cdc.sv $(CDC_CONFIG_TB) && $(1)/build/obj/bench +seed=11 +core_period_ns=0.938 \
  +verilator+seed+11 +verilator+rand+reset+2 > $(1)/build/cdc_config.log 2>&1 )
survivor_cdc_status = ( mkdir -p $(1)/build && $(CDC_STATUS_VERILATOR) --top-module cdc_status_tb -o bench --Mdir $(1)/build/obj \
  $(CDC_STATUS_COMMON) $(1)/rtl/oct_config_cdc.sv $(CDC_STATUS_TB) && $(1)/build/obj/bench +seed=11 +core_period_ns=0.938 \
  +test=all +verilator+seed+11 +verilator+rand+reset+2 > $(1)/build/cdc_status.log 2>&1 )

survivor_sed = sed -i '$(4)' $(SURVIVOR_DIR)/$(1)/rtl/$(3) && ! cmp -s $(2)/$(3) $(SURVIVOR_DIR)/$(1)/rtl/$(3) || \
  { echo "the sed of $(1) matched nothing in $(3)"; exit 1; }

# The mutations as the sign-off draw reports them
survivor_2 = s/ & write_reach\[k\]\[1\]\[CY\] & / \& ((c == 26 \&\& k == 0) | write_reach[k][1][CY]) \& /
survivor_10_wrapper = s/^module oct_sram_256x64 (/module oct_sram_256x64 \#(parameter bit CE_STUCK = 1'\''b0) (/; \
  s/\.ce_in   (enable),/.ce_in   (enable | CE_STUCK),/
survivor_10_ingest = s/^  oct_sram_256x64 u_buffer_1 (/  oct_sram_256x64 \#(.CE_STUCK(1'\''b1)) u_buffer_1 (/
survivor_25 = s/reach_box\[clear_slot_range\]\[1\]/reach_box[~clear_slot_range][1]/
survivor_28 = s/^  assign bank_read_enable = {8{window_read & ~address_store}};/  assign bank_read_enable = {8{window_read}};/
survivor_93 = s/^  assign built_drop = built_set & source_bad & bank_owned;/  assign built_drop = 1'\''b1;/
survivor_104 = s/^    if (write_first || !entry_valid\[1\]) begin/    if (!(write_first || !entry_valid[1])) begin/
survivor_15 = s/^  assign ring_both = ~ring_both_n;/  assign ring_both = 1'\''b0;/
survivor_104_pending = s/^      config_pending <= 1'\''b1;/      config_pending <= 1'\''b0;/
survivor_95 = s/(~beat_first & (beat_count\[9\] | (&beat_count\[8:1\])))/(1'\''b0 \& (beat_count[9] | (\&beat_count[8:1])))/

# $(1) prefix, $(2) RTL folder, $(3) unit bench folder, $(4) the sign-off number of mutant 104 on this copy
define survivors_of
	$(call survivor,$(1)_2,$(2),$(3),store,store_coarse .*expected,oct_store.sv,$(survivor_2))
	$(call survivor,$(1)_10,$(2),$(3),ring,buffer 1 enabled .*with no read or write due,oct_sram_256x64.sv,$(survivor_10_wrapper),oct_ingest.sv,$(survivor_10_ingest))
	$(call survivor,$(1)_25,$(2),$(3),decision,^shared slot with a deferred clear: FAIL,oct_builder.sv,$(survivor_25))
	$(call survivor,$(1)_28,$(2),$(3),window8,stored window read the banks or moved a walk position,oct_window.sv,$(survivor_28))
	$(call survivor,$(1)_93,$(2),$(3),decision,hold register: the one-beat brick was held for 0 cycles,oct_builder.sv,$(survivor_93))
	$(call survivor,$(1)_$(4),$(2),$(3),ring,Z3: 3 beats queued,oct_ingest.sv,$(survivor_104))
endef

mutant-survivors: $(ECO_SRC)/applied.txt
	@rm -rf $(SURVIVOR_DIR) && mkdir -p $(SURVIVOR_DIR) && touch $(SURVIVOR_DIR)/results.txt
	$(call survivors_of,base,rtl,tb/unit,104)
	$(call survivors_of,eco1,$(ECO_SRC)/rtl,$(ECO_SRC)/tb/unit,105)
	$(call survivor,eco1_95,$(ECO_SRC)/rtl,$(ECO_SRC)/tb/unit,z4_top,^Z4 FAIL: key_ready low at beat 513 ,oct_ingest.sv,$(survivor_95))
	$(call survivor,eco1_15,$(ECO_SRC)/rtl,$(ECO_SRC)/tb/unit,cdc_status,^FAIL status_both_resets: ring reset at its minimum$(comma) core reset of 60 edges,oct_config_cdc.sv,$(survivor_15))
	$(call survivor,eco1_104,$(ECO_SRC)/rtl,$(ECO_SRC)/tb/unit,cdc_config,^FAIL second_ring_reset.*the ring sent 1 words after the two ring resets$(comma) expected 2,oct_config_cdc.sv,$(survivor_104_pending))
	@echo "surviving mutants: $$(grep -c '^KILLED' $(SURVIVOR_DIR)/results.txt) killed, $$(grep -c '^MISS' $(SURVIVOR_DIR)/results.txt) missed"
	@test -z "$$(grep '^FAIL' $(SURVIVOR_DIR)/results.txt)" || { grep '^FAIL' $(SURVIVOR_DIR)/results.txt; exit 1; }
	@missed="$$(grep '^MISS' $(SURVIVOR_DIR)/results.txt | cut -d' ' -f3 | tr -d ':' | sort | xargs)"; \
	if [ "$$missed" != "$(sort $(SURVIVOR_MISSES))" ]; then echo "missed '$$missed', listed '$(sort $(SURVIVOR_MISSES))'"; exit 1; fi; \
	echo "LISTED MISSES  $$missed (no bench fails them; make formal-queue and make eco1-formal-queue prove the write queue bound that makes them equivalent)"
