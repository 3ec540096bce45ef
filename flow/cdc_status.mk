VERILATOR ?= verilator
THREADS ?= 4

# CROSSING STATUS BENCH
# The bench checks the status snapshot at every counted ring edge against the counts that the core held in the
# last 8 ring periods. It runs on the crossing in rtl/ and on the released crossing in tb/released, and
# each is built twice, as it stands and as a delayed copy.
CDC_STATUS_DIR ?= build/cdc_status
CDC_STATUS_THREADS ?= $(if $(filter 1 2 3,$(THREADS)),$(THREADS),4)
CDC_STATUS_VERILATOR = $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  -j $(CDC_STATUS_THREADS) -Itb/unit
CDC_STATUS_COMMON = rtl/oct_sync.sv rtl/oct_reset_sync.sv rtl/oct_ring.sv
CDC_STATUS_TB = tb/unit/cdc_status_tb.sv
CDC_STATUS_RELEASED = tb/released/oct_config_cdc.sv

.PHONY: cdc-status cdc-status-released

# DELAYED COPIES
# In a zero-delay simulation every bit of the held status word changes at one instant, so a ring edge can never
# capture half of a change and a torn snapshot cannot show. The copy routes the ring side's capture of status_word
# through tb/unit/cdc_status_delay.svh, which gives each bit its own transport delay, drawn by the bench from its
# seed within the one core period that bounds the path. The same edits make both copies, and each must match, or
# the copy would be the crossing unchanged.
cdc_status_delay_edits = -e 's/^  logic status_request_seen;$$/  logic status_request_seen;\n\n  `include "cdc_status_delay.svh"/' \
  -e 's/^      ring_status_bricks <= status_word\[15:0\];$$/      ring_status_bricks <= status_word_delayed[15:0];/' \
  -e 's/^      ring_status_errors <= status_word\[28:16\];$$/      ring_status_errors <= status_word_delayed[28:16];/'

# $(1) crossing, $(2) delayed copy
define cdc_status_delayed_copy
	@mkdir -p $(dir $(2))
	sed $(cdc_status_delay_edits) $(1) > $(2).tmp
	@grep -q '^  `include "cdc_status_delay.svh"$$' $(2).tmp || { echo "delay edit found no status_request_seen in $(1)"; exit 1; }
	@grep -q '^      ring_status_bricks <= status_word_delayed' $(2).tmp || { echo "delay edit found no bricks capture in $(1)"; exit 1; }
	@grep -q '^      ring_status_errors <= status_word_delayed' $(2).tmp || { echo "delay edit found no errors capture in $(1)"; exit 1; }
	@if grep -q '<= status_word\[' $(2).tmp; then echo "delay edit left a direct capture of status_word in $(2)"; exit 1; fi
	@mv $(2).tmp $(2)
endef

$(CDC_STATUS_DIR)/rtl/delayed/oct_config_cdc.sv: rtl/oct_config_cdc.sv flow/cdc_status.mk
	$(call cdc_status_delayed_copy,$<,$@)

$(CDC_STATUS_DIR)/released/delayed/oct_config_cdc.sv: $(CDC_STATUS_RELEASED) flow/cdc_status.mk
	$(call cdc_status_delayed_copy,$<,$@)

# BUILDS
# $(1) build folder, $(2) crossing, $(3) defines
define cdc_status_build
$(CDC_STATUS_DIR)/$(1)/bench: $(CDC_STATUS_COMMON) $(2) $(CDC_STATUS_TB) tb/unit/cdc_status_delay.svh
	@rm -rf $(CDC_STATUS_DIR)/$(1)/obj && mkdir -p $(CDC_STATUS_DIR)/$(1)
	$(CDC_STATUS_VERILATOR) $(3) --top-module cdc_status_tb -o bench --Mdir $(CDC_STATUS_DIR)/$(1)/obj \
	  $(CDC_STATUS_COMMON) $(2) $(CDC_STATUS_TB) > $(CDC_STATUS_DIR)/$(1)/build.log 2>&1 \
	  || { tail -20 $(CDC_STATUS_DIR)/$(1)/build.log; exit 1; }
	@cp $(CDC_STATUS_DIR)/$(1)/obj/bench $$@
endef

$(eval $(call cdc_status_build,rtl/plain,rtl/oct_config_cdc.sv,))
$(eval $(call cdc_status_build,rtl/delayed,$(CDC_STATUS_DIR)/rtl/delayed/oct_config_cdc.sv,+define+CDC_STATUS_DELAY))
$(eval $(call cdc_status_build,released/plain,$(CDC_STATUS_RELEASED),))
$(eval $(call cdc_status_build,released/delayed,$(CDC_STATUS_DIR)/released/delayed/oct_config_cdc.sv,+define+CDC_STATUS_DELAY))

# RUNS
# Each run is build:core period:seed. The seed sets the ring phase, the bench's draws and the bit delays, and
# Verilator's start state follows from it. The delayed builds run only the torn snapshot test.
CDC_STATUS_RUNS ?= plain:0.938:11 plain:0.938:4242 plain:0.938:90017 plain:0.833:523 plain:0.833:7001 \
  delayed:0.938:11 delayed:0.938:4242 delayed:0.833:523

# $(1) copy, $(2) result file
define cdc_status_run
	@mkdir -p $(CDC_STATUS_DIR)/$(1)/runs
	@rm -f $(CDC_STATUS_DIR)/$(1)/runs/*.log
	@for run in $(CDC_STATUS_RUNS); do \
	  build=$${run%%:*}; rest=$${run#*:}; period=$${rest%%:*}; seed=$${rest#*:}; \
	  choice=all; test $$build = delayed && choice=status_tear; \
	  log=$(CDC_STATUS_DIR)/$(1)/runs/$$build-$$period-$$seed.log; \
	  begin=$$(date +%s.%N); \
	  $(CDC_STATUS_DIR)/$(1)/$$build/bench +seed=$$seed +core_period_ns=$$period +test=$$choice \
	    +verilator+seed+$$((seed % 9973 + 1)) +verilator+rand+reset+2 > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$begin" | bc)); \
	  label="$$build $$period ns seed $$seed, $$(sed -n 's/.*ring phase \([0-9.]*\) ns$$/phase \1 ns/p' $$log | head -1)"; \
	  if [ $$code -eq 0 ] && grep -v '^- ' $$log | tail -1 | grep -q '^cdc_status_tb: PASS' && ! grep -qE '^FAIL|%Error' $$log; then \
	    echo "PASS  $$label, $$seconds s"; \
	  else echo "FAIL  $$label, $$seconds s ($$log)"; grep -m 3 -E '^FAIL|^cdc_status_tb|%Error' $$log | sed 's/^/      /'; fi; \
	done > $(2)
	@cat $(2)
endef

cdc-status: $(CDC_STATUS_DIR)/rtl/plain/bench $(CDC_STATUS_DIR)/rtl/delayed/bench
	$(call cdc_status_run,rtl,$(CDC_STATUS_DIR)/rtl/result.txt)
	@failed=$$(grep -c '^FAIL' $(CDC_STATUS_DIR)/rtl/result.txt); \
	echo "crossing status bench: $$failed of $(words $(CDC_STATUS_RUNS)) runs failed"; \
	test $$failed -eq 0

# RELEASED CROSSING
# Each fault of the released crossing must show its own named line: the snapshot cleared after a ring reset, and
# stale once the counters run, the counts from before a long core reset, and a torn snapshot around a short core
# reset.
cdc_status_line_ring_reset = ^FAIL status_after_ring_reset: .* reads bricks 0 errors 0,
cdc_status_line_ring_reset_moving = ^FAIL status_ring_reset_moving: .*stale snapshots up to
cdc_status_line_core_reset = ^FAIL status_in_core_reset: .*reads bricks 20 errors 10
cdc_status_line_tear = ^FAIL status_tear: .*torn snapshot

# $(1) name of the fault, $(2) line
define cdc_status_released_check
	@line=$$(cat $(CDC_STATUS_DIR)/released/runs/*.log | grep -m1 -E '$(2)'); \
	test -n "$$line" || { echo "no run on the released crossing shows $(1) ('$(2)')"; exit 1; }; \
	echo "FAILS AS IT SHOULD  $(1): $$line"

endef

cdc-status-released: $(CDC_STATUS_DIR)/released/plain/bench $(CDC_STATUS_DIR)/released/delayed/bench
	$(call cdc_status_run,released,$(CDC_STATUS_DIR)/released/result.txt)
	$(call cdc_status_released_check,the snapshot cleared by a ring reset,$(cdc_status_line_ring_reset))
	$(call cdc_status_released_check,a stale snapshot after a ring reset,$(cdc_status_line_ring_reset_moving))
	$(call cdc_status_released_check,the counts from before a long core reset,$(cdc_status_line_core_reset))
	$(call cdc_status_released_check,a torn snapshot at a core reset,$(cdc_status_line_tear))
