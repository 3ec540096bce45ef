VERILATOR ?= verilator
IVERILOG ?= iverilog
VVP ?= vvp

# CONFIGURATION CROSSING BENCH
# The bench drives oct_config_cdc through the two reset synchronizers and the ring, as the top connects them. Each
# run draws the ring clock's phase from its seed, and its Verilator seed sets the random start state. A run passes
# when it exits cleanly with the line "cdc_config_tb: PASS".
CDC_CONFIG_DIR ?= build/cdc_config
CDC_CONFIG_SEEDS ?= 11 23 37 41
CDC_CONFIG_GRADE_SEEDS ?= 12 29 53 67
CDC_CONFIG_BASE_NS = 0.938
CDC_CONFIG_GRADE_NS = 0.833
CDC_CONFIG_PARTS = rtl/oct_reset_sync.sv rtl/oct_sync.sv rtl/oct_ring.sv
CDC_CONFIG_TB = tb/unit/cdc_config_tb.sv
CDC_CONFIG_RELEASED = tb/released/oct_config_cdc.sv

CDC_CONFIG_VERILATOR = $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4

.PHONY: cdc-config cdc-config-released

# $(1) copy, $(2) crossing source
define cdc_config_build
$(CDC_CONFIG_DIR)/$(1)/cdc_config: $(CDC_CONFIG_PARTS) $(2) $(CDC_CONFIG_TB)
	@rm -rf $(CDC_CONFIG_DIR)/$(1) && mkdir -p $(CDC_CONFIG_DIR)/$(1)
	$(CDC_CONFIG_VERILATOR) --top-module cdc_config_tb -o cdc_config --Mdir $(CDC_CONFIG_DIR)/$(1) \
	  $(CDC_CONFIG_PARTS) $(2) $(CDC_CONFIG_TB) > $(CDC_CONFIG_DIR)/$(1).build.log 2>&1 \
	  || { tail -20 $(CDC_CONFIG_DIR)/$(1).build.log; exit 1; }
endef

$(eval $(call cdc_config_build,rtl,rtl/oct_config_cdc.sv))
$(eval $(call cdc_config_build,released,$(CDC_CONFIG_RELEASED)))

# $(1) copy, $(2) core period in ns, $(3) seeds. Prints one line a run and leaves the failure count in
# $(CDC_CONFIG_DIR)/$(1).$(2).failed.
define cdc_config_runs
	@mkdir -p $(CDC_CONFIG_DIR)/runs; failed=0; \
	for seed in $(3); do \
	  log=$(CDC_CONFIG_DIR)/runs/$(1)@$(2).$$seed.log; \
	  begin=$$(date +%s.%N); \
	  $(CDC_CONFIG_DIR)/$(1)/cdc_config +seed=$$seed +core_period_ns=$(2) +verilator+seed+$$seed +verilator+rand+reset+2 \
	    > $$log 2>&1; status=$$?; \
	  seconds=$$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$begin" | bc)); \
	  phase=$$(sed -n 's/.*ring phase \([0-9.]*\) ns$$/\1/p' $$log | head -1); \
	  label="$(1) at $(2) ns, seed $$seed, ring phase $$phase ns, $$seconds s"; \
	  if [ $$status -eq 0 ] && grep -q '^cdc_config_tb: PASS' $$log && ! grep -qE '^FAIL|%Error|%Fatal' $$log; then \
	    echo "PASS  $$label"; \
	  else failed=$$((failed + 1)); echo "FAIL  $$label ($$log)"; grep -m 3 -E '^FAIL|cdc_config_tb: FAIL|%Error' $$log | sed 's/^/      /'; fi; \
	done; echo $$failed > $(CDC_CONFIG_DIR)/$(1).$(2).failed
endef

# FOUR-STATE RUNS
# Icarus starts every register unknown. The bench applies both resets at their minimum lengths in three orders,
# then each reset alone and an update, and checks at every core edge that config_valid, config_mode and
# config_enable are known and allowed. One run of the whole bench follows. The check must fail on two copies of
# the crossing spoiled by sed: request_kept keeps the ring's request through its reset, so the handshake stays
# unknown and no configuration arrives, and valid_kept leaves config_valid out of the core reset.
CDC_CONFIG_FOUR_STATE = $(CDC_CONFIG_DIR)/four_state
CDC_CONFIG_ORDERS = 0 1 2
CDC_CONFIG_FOUR_SEEDS = 5 8
cdc_spoil_request_kept = /^    if (ring_reset) begin/{n;s/^      config_request <= 1'b0;/      config_request <= config_request;/}
cdc_line_request_kept = ^FAIL power_up.*config_valid still low
cdc_spoil_valid_kept = s/^      config_valid <= 1'b0;/      config_valid <= config_valid;/
cdc_line_valid_kept = ^FAIL power_up.*config_valid x

$(CDC_CONFIG_FOUR_STATE)/rtl.vvp: $(CDC_CONFIG_PARTS) rtl/oct_config_cdc.sv $(CDC_CONFIG_TB)
	@mkdir -p $(CDC_CONFIG_FOUR_STATE)
	$(IVERILOG) -g2012 -o $@ -s cdc_config_tb $(CDC_CONFIG_PARTS) rtl/oct_config_cdc.sv $(CDC_CONFIG_TB) \
	  > $(CDC_CONFIG_FOUR_STATE)/rtl.build.log 2>&1 || { cat $(CDC_CONFIG_FOUR_STATE)/rtl.build.log; exit 1; }

# $(1) spoil
define cdc_config_spoiled
$(CDC_CONFIG_FOUR_STATE)/$(1).vvp: $(CDC_CONFIG_PARTS) rtl/oct_config_cdc.sv $(CDC_CONFIG_TB) flow/cdc_config.mk
	@mkdir -p $(CDC_CONFIG_FOUR_STATE)
	@cp rtl/oct_config_cdc.sv $(CDC_CONFIG_FOUR_STATE)/$(1).sv
	sed -i "$$(cdc_spoil_$(1))" $(CDC_CONFIG_FOUR_STATE)/$(1).sv
	@if cmp -s rtl/oct_config_cdc.sv $(CDC_CONFIG_FOUR_STATE)/$(1).sv; then echo "spoil $(1) matched nothing"; exit 1; fi
	$(IVERILOG) -g2012 -o $$@ -s cdc_config_tb $(CDC_CONFIG_PARTS) $(CDC_CONFIG_FOUR_STATE)/$(1).sv $(CDC_CONFIG_TB) \
	  > $(CDC_CONFIG_FOUR_STATE)/$(1).build.log 2>&1 || { cat $(CDC_CONFIG_FOUR_STATE)/$(1).build.log; exit 1; }
endef

$(foreach spoil,request_kept valid_kept,$(eval $(call cdc_config_spoiled,$(spoil))))

# $(1) spoil. Every order must fail with the spoil's line.
define cdc_config_spoiled_runs
	@for order in $(CDC_CONFIG_ORDERS); do \
	  log=$(CDC_CONFIG_FOUR_STATE)/$(1).$$order.log; \
	  if $(VVP) -n $(CDC_CONFIG_FOUR_STATE)/$(1).vvp +test=four_state +both_order=$$order +seed=5 > $$log 2>&1 \
	    && grep -q '^cdc_config_tb: PASS' $$log; then echo "four-state order $$order passed the spoiled copy $(1)"; exit 1; fi; \
	  grep -q '$(cdc_line_$(1))' $$log || { echo "four-state order $$order failed on $(1) without '$(cdc_line_$(1))' ($$log)"; exit 1; }; \
	  echo "FAILS AS IT SHOULD  four-state order $$order on $(1): $$(grep -m1 '$(cdc_line_$(1))' $$log)"; \
	done

endef

cdc-config: $(CDC_CONFIG_DIR)/rtl/cdc_config $(CDC_CONFIG_FOUR_STATE)/rtl.vvp $(CDC_CONFIG_FOUR_STATE)/request_kept.vvp \
  $(CDC_CONFIG_FOUR_STATE)/valid_kept.vvp
	@date +%s > $(CDC_CONFIG_DIR)/start.txt
	$(call cdc_config_runs,rtl,$(CDC_CONFIG_BASE_NS),$(CDC_CONFIG_SEEDS))
	$(call cdc_config_runs,rtl,$(CDC_CONFIG_GRADE_NS),$(CDC_CONFIG_GRADE_SEEDS))
	@failed=0; \
	for order in $(CDC_CONFIG_ORDERS); do for seed in $(CDC_CONFIG_FOUR_SEEDS); do \
	  log=$(CDC_CONFIG_FOUR_STATE)/rtl.$$order.$$seed.log; \
	  if $(VVP) -n $(CDC_CONFIG_FOUR_STATE)/rtl.vvp +test=four_state +both_order=$$order +seed=$$seed > $$log 2>&1 \
	    && grep -q '^cdc_config_tb: PASS' $$log && ! grep -q '^FAIL' $$log; then \
	    echo "PASS  four-state, both resets in order $$order, seed $$seed"; \
	  else failed=$$((failed + 1)); echo "FAIL  four-state, both resets in order $$order, seed $$seed ($$log)"; \
	    grep -m 3 '^FAIL' $$log | sed 's/^/      /'; fi; \
	done; done; \
	log=$(CDC_CONFIG_FOUR_STATE)/rtl.all.log; \
	if $(VVP) -n $(CDC_CONFIG_FOUR_STATE)/rtl.vvp +seed=3 > $$log 2>&1 && grep -q '^cdc_config_tb: PASS' $$log \
	  && ! grep -q '^FAIL' $$log; then echo "PASS  four-state, whole bench, seed 3"; \
	else failed=$$((failed + 1)); echo "FAIL  four-state, whole bench, seed 3 ($$log)"; grep -m 3 '^FAIL' $$log | sed 's/^/      /'; fi; \
	echo $$failed > $(CDC_CONFIG_DIR)/four_state.failed
	$(call cdc_config_spoiled_runs,request_kept)
	$(call cdc_config_spoiled_runs,valid_kept)
	@failed=$$(( $$(cat $(CDC_CONFIG_DIR)/rtl.$(CDC_CONFIG_BASE_NS).failed) + $$(cat $(CDC_CONFIG_DIR)/rtl.$(CDC_CONFIG_GRADE_NS).failed) \
	  + $$(cat $(CDC_CONFIG_DIR)/four_state.failed) )); \
	echo "configuration crossing bench: $$failed failed, $$(( $$(date +%s) - $$(cat $(CDC_CONFIG_DIR)/start.txt) )) s"; \
	test $$failed -eq 0

# THE RELEASED CROSSING
# The bench must fail on the crossing before the change of its reset handling, with the early reset
# configuration after a ring reset alone.
CDC_CONFIG_RELEASED_LINE = ^FAIL ring_reset_alone, .*before the first counted edge

cdc-config-released: $(CDC_CONFIG_DIR)/released/cdc_config
	$(call cdc_config_runs,released,$(CDC_CONFIG_BASE_NS),$(firstword $(CDC_CONFIG_SEEDS)))
	@log=$(CDC_CONFIG_DIR)/runs/released@$(CDC_CONFIG_BASE_NS).$(firstword $(CDC_CONFIG_SEEDS)).log; \
	if [ $$(cat $(CDC_CONFIG_DIR)/released.$(CDC_CONFIG_BASE_NS).failed) -eq 0 ]; then \
	  echo "the bench passed the released crossing"; exit 1; fi; \
	grep -q '$(CDC_CONFIG_RELEASED_LINE)' $$log || { echo "the bench failed on the released crossing without '$(CDC_CONFIG_RELEASED_LINE)'"; exit 1; }; \
	echo "FAILS AS IT SHOULD  cdc_config on the released crossing: $$(grep -m1 '$(CDC_CONFIG_RELEASED_LINE)' $$log)"
