PYTHON ?= python3
VERILATOR ?= verilator
THREADS ?= 4

# STORE AND KEY RING BENCH
# tb/store_ring_tb.sv is built once at LANES = 8 and once at LANES = 4, each from a copy whose dut instance takes
# the value, with the macro and clock-gate models that the last make bench simulated with. Both builds run under
# one make with THREADS jobs, and the C++ compile of each joins that job server, so THREADS bounds the whole target.
STORE_DIR ?= build/store_bench
STORE_MODELS ?= build/signoff_bench/bench/models.sv
STORE_LANES = 8 4
STORE_RUNS = "+test=order +seed=1" "+test=order +seed=2" "+test=store_full" "+test=store_decision" "+test=errors" \
  "+test=ring_wrap" "+test=queue_full +seed=3" "+test=descriptors" "+test=core_reset +seed=5" \
  "+test=resets +seed=6 +verilator+rand+reset+2 +verilator+seed+6" \
  "+test=resets +seed=8 +verilator+rand+reset+2 +verilator+seed+23" "+test=latency" "+test=empty_runs"
STORE_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
STORE_PERIOD = $(shell $(PYTHON) -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

.PHONY: bench-store bench-store-bad store-cases

store-cases:
	$(PYTHON) tests/store_ring/store_ring.py

bench-store: tb/store_ring_tb.sv tests/store_ring/store_ring.txt design.json
	@test -f $(STORE_MODELS) || { echo "no $(STORE_MODELS): run make bench first"; exit 1; }
	@rm -rf $(STORE_DIR)
	@$(MAKE) --no-print-directory -k -j $(THREADS) --output-sync=target $(addprefix store-lanes,$(STORE_LANES)); \
	failed=$$(cat $(foreach lanes,$(STORE_LANES),$(STORE_DIR)/lanes$(lanes)/result.txt) 2>/dev/null | grep -c '^FAIL'); \
	for lanes in $(STORE_LANES); do \
	  test -f $(STORE_DIR)/lanes$$lanes/result.txt || { failed=$$((failed + 1)); echo "FAIL  no result at $$lanes lanes"; }; \
	done; \
	echo "store bench: $$failed failed"; \
	test $$failed -eq 0

store-lanes%:
	@mkdir -p $(STORE_DIR)/lanes$*/runs
	sed 's/^  rebun_oct dut (/  rebun_oct #(.LANES($*)) dut (/' tb/store_ring_tb.sv > $(STORE_DIR)/lanes$*/store_ring_tb.sv
	@grep -q '^  rebun_oct #(.LANES($*)) dut ($$' $(STORE_DIR)/lanes$*/store_ring_tb.sv \
	  || { echo "FAIL  no dut instance to set" | tee $(STORE_DIR)/lanes$*/result.txt; exit 1; }
	$(VERILATOR) --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --output-groups $(THREADS) \
	  --output-split-cfuncs 1000 --top-module store_ring_tb --prefix Vbench -o bench --Mdir $(STORE_DIR)/lanes$*/obj \
	  $(STORE_MODELS) $(STORE_RTL) $(STORE_DIR)/lanes$*/store_ring_tb.sv > $(STORE_DIR)/lanes$*/build.log 2>&1 \
	  || { tail -20 $(STORE_DIR)/lanes$*/build.log; echo "FAIL  build at $* lanes" | tee $(STORE_DIR)/lanes$*/result.txt; exit 1; }
	+$(MAKE) -s -C $(STORE_DIR)/lanes$*/obj -f Vbench.mk OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> $(STORE_DIR)/lanes$*/build.log 2>&1 \
	  || { tail -20 $(STORE_DIR)/lanes$*/build.log; echo "FAIL  build at $* lanes" | tee $(STORE_DIR)/lanes$*/result.txt; exit 1; }
	@for run in $(STORE_RUNS); do \
	  log=$(STORE_DIR)/lanes$*/runs/$$(echo $$run | sed 's/^+//; s/ +/,/g').log; \
	  start=$$(date +%s.%N); \
	  $(STORE_DIR)/lanes$*/obj/bench +verilator+seed+1 $$run +lanes=$* +period_ns=$(STORE_PERIOD) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if grep -v '^- ' $$log | tail -1 | grep -q '^BENCH PASS$$' && ! grep -q '^BENCH FAIL' $$log; then \
	    echo "PASS  $$run at $* lanes, $$seconds s"; \
	  else echo "FAIL  $$run at $* lanes, $$seconds s ($$log)"; grep -m 3 '^MISMATCH' $$log | sed 's/^/      /'; fi; \
	done > $(STORE_DIR)/lanes$*/result.txt
	@cat $(STORE_DIR)/lanes$*/result.txt
	@grep -h '^FIGURE' $(STORE_DIR)/lanes$*/runs/*.log | sed 's/$$/ at $* lanes/'
	@! grep -q '^FAIL' $(STORE_DIR)/lanes$*/result.txt

# SPOILED COPY
# test=empty_runs must fail at both lane counts on a copy of the RTL whose walker takes no brick while a token
# waits in its fetch stage or at the head of its queue. That holds each token for its whole way to the issue
# stage and leaves the records as they were. A sed that no longer matches stops the target, because the copy
# would then be good.
STORE_BAD ?= build/store_bench_bad
STORE_BAD_LANES = 8 4
spoil_token_hold = s/^  assign credit = \(.*\);$$/  assign credit = (\1) \& ~(fetch_valid \& fetch_token) \
  \& ~((queue_count != 3'\''d0) \& queue_token[queue_read]);/

bench-store-bad: tb/store_ring_tb.sv design.json
	@test -f $(STORE_MODELS) || { echo "no $(STORE_MODELS): run make bench first"; exit 1; }
	@rm -rf $(STORE_BAD)
	@mkdir -p $(STORE_BAD)/rtl
	@cp $(STORE_RTL) $(STORE_BAD)/rtl/
	sed -i '$(spoil_token_hold)' $(STORE_BAD)/rtl/oct_walker.sv
	@if cmp -s $(filter %/oct_walker.sv,$(STORE_RTL)) $(STORE_BAD)/rtl/oct_walker.sv; then \
	  echo "spoil of oct_walker.sv matched nothing"; exit 1; fi
	@$(MAKE) --no-print-directory -k -j $(THREADS) --output-sync=target STORE_DIR=$(STORE_BAD) \
	  STORE_RTL="$(addprefix $(STORE_BAD)/rtl/,$(notdir $(STORE_RTL)))" STORE_RUNS='"+test=empty_runs"' \
	  $(addprefix store-lanes,$(STORE_BAD_LANES)) > $(STORE_BAD)/make.log 2>&1 || true
	@failed=0; \
	for lanes in $(STORE_BAD_LANES); do \
	  log=$(STORE_BAD)/lanes$$lanes/runs/test=empty_runs.log; \
	  if grep -q '^PASS' $(STORE_BAD)/lanes$$lanes/result.txt 2>/dev/null; then \
	    failed=$$((failed + 1)); echo "test=empty_runs passed the spoiled copy at $$lanes lanes"; \
	  elif grep -q 'of the pace, under 95' $$log 2>/dev/null; then \
	    echo "FAILS AS IT SHOULD  test=empty_runs at $$lanes lanes: $$(grep -m1 'of the pace, under 95' $$log)"; \
	  else failed=$$((failed + 1)); echo "test=empty_runs failed at $$lanes lanes without a rate under 95 ($(STORE_BAD)/make.log)"; fi; \
	done; \
	test $$failed -eq 0
