PYTHON ?= python3
VERILATOR ?= verilator
THREADS ?= 4

# BENCH AT FOUR LANES
# The sign-off bench may not override a parameter, so this run builds a copy of the bench whose dut takes
# LANES = 4 and gives it +lanes=4, which sets the window pace of the rate figures. It runs every run of
# design.json. The macro and clock-gate models are those that the last make bench simulated with. Verilator's
# own closing lines, which begin with a dash, follow the verdict.
LANES4_DIR ?= build/bench_lanes4
LANES4_MODELS ?= build/signoff_bench/bench/models.sv
LANES4_RUNS = $(shell $(PYTHON) -c "import json; print(' '.join(json.dumps(run) for run in json.load(open('design.json'))['bench']['plusargs']))")
LANES4_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
LANES4_PERIOD = $(shell $(PYTHON) -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

.PHONY: bench-lanes4

bench-lanes4: tb/rebun_oct_tb.sv design.json
	@test -f $(LANES4_MODELS) || { echo "no $(LANES4_MODELS): run make bench first"; exit 1; }
	@mkdir -p $(LANES4_DIR)/runs
	sed 's/^  rebun_oct dut (/  rebun_oct #(.LANES(4)) dut (/' tb/rebun_oct_tb.sv > $(LANES4_DIR)/rebun_oct_tb.sv
	@grep -q '^  rebun_oct #(.LANES(4)) dut ($$' $(LANES4_DIR)/rebun_oct_tb.sv || { echo "no dut instance to set"; exit 1; }
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --output-groups $(THREADS) \
	  --output-split-cfuncs 1000 --top-module rebun_oct_tb -o bench --Mdir $(LANES4_DIR)/obj -j $(THREADS) \
	  $(LANES4_MODELS) $(LANES4_RTL) $(LANES4_DIR)/rebun_oct_tb.sv > $(LANES4_DIR)/build.log 2>&1 \
	  || { tail -20 $(LANES4_DIR)/build.log; exit 1; }
	@failed=0; \
	for run in $(LANES4_RUNS); do \
	  log=$(LANES4_DIR)/runs/$$(echo $$run | sed 's/^+//; s/ +/,/g').log; \
	  start=$$(date +%s.%N); \
	  $(LANES4_DIR)/obj/bench +verilator+seed+1 $$run +lanes=4 +period_ns=$(LANES4_PERIOD) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if grep -v '^- ' $$log | tail -1 | grep -q '^BENCH PASS$$' && ! grep -q '^BENCH FAIL' $$log; then \
	    echo "PASS  $$run at 4 lanes, $$seconds s"; \
	  else failed=$$((failed + 1)); echo "FAIL  $$run at 4 lanes, $$seconds s ($$log)"; fi; \
	done; \
	grep -h '^FIGURE rate' $(LANES4_DIR)/runs/test=workload.log; \
	rate=$$(sed -n 's/^FIGURE rate_pct //p' $(LANES4_DIR)/runs/test=workload.log); \
	if [ -z "$$rate" ] || [ "$$(echo "$$rate < 95" | bc)" = 1 ]; then \
	  failed=$$((failed + 1)); echo "FAIL  rate_pct $${rate:-missing} at 4 lanes, against 95"; fi; \
	echo "bench at 4 lanes: $$failed failed"; \
	test $$failed -eq 0
