THREADS ?= 4
PYTHON ?= python3
OPENROAD ?= openroad
SETUP_DIR ?= build/setup

CHECKS_DIR = build/checks
SPOILED_DIR = $(CHECKS_DIR)/spoiled
MACRO_MODELS = models/fakeram_256x64.v models/fakeregfile_128x64.v
CELL_MODELS = $(CHECKS_DIR)/cells/asap7_cells.v

FINAL_DB ?= build/final/rebun_oct.odb
FINAL_NETLIST ?= build/final/rebun_oct.v
SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_CHAINS ?= build/place/reports/scan_chains.json
XCHECK_NETLIST ?= build/synth/rebun_oct.v
TARGET_DB ?= $(FINAL_DB)
FLOORPLAN_REPORT ?= build/place/reports/floorplan.json
CLOCK_DB ?= $(FINAL_DB)
CLOCK_SDC ?= constraints/func.sdc
# The routed database is timed with its own extraction. An empty name gives the
# placement estimate, for a database before routing.
CLOCK_SPEF_SS ?= build/final/rebun_oct_WC.spef
CLOCK_SPEF_FF ?= build/final/rebun_oct_BC.spef
LATENCY_BENCH ?= build/signoff/rebun_oct/bench

.PHONY: checks checks_bad scan_sim scan_sim_bad xcheck xcheck_final xcheck_bad check_targets check_targets_bad \
  check_clock check_clock_bad check_latency check_latency_bad

checks: scan_sim xcheck xcheck_final check_targets check_clock check_latency

checks_bad: scan_sim_bad xcheck_bad check_targets_bad check_clock_bad check_latency_bad

# CELL MODELS
$(CELL_MODELS): scripts/cell_models.py
	$(PYTHON) scripts/cell_models.py --out $@

# SCAN SHIFT
SCAN_SIM = $(PYTHON) scripts/scan_sim.py --setup $(SETUP_DIR) --cells $(CELL_MODELS) --macros $(MACRO_MODELS)

scan_sim: $(CELL_MODELS)
	$(SCAN_SIM) --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work $(CHECKS_DIR)/scan_sim

# The check must fail on a netlist with one flop's clock cut and a report that leaves a flop out.
scan_sim_bad: $(CELL_MODELS)
	$(PYTHON) scripts/spoil.py netlist_clock $(SCAN_NETLIST) $(SPOILED_DIR)/scan.v --chains $(SCAN_CHAINS)
	$(PYTHON) scripts/spoil.py chains $(SCAN_CHAINS) $(SPOILED_DIR)/scan_chains.json
	@if $(SCAN_SIM) --netlist $(SPOILED_DIR)/scan.v --chains $(SPOILED_DIR)/scan_chains.json \
	  --work $(CHECKS_DIR)/scan_sim_bad > $(CHECKS_DIR)/scan_sim_bad.log 2>&1; then \
	  echo "scan_sim passed a spoiled netlist"; exit 1; fi
	@grep "FAIL  chain 5: .* in the stitching report" $(CHECKS_DIR)/scan_sim_bad.log
	@grep "FAIL  chain 0: shift of .* mismatches" $(CHECKS_DIR)/scan_sim_bad.log
	@echo "scan_sim fails on the spoiled netlist as it should"

# FOUR-STATE RESET
XCHECK = $(PYTHON) scripts/xcheck.py --setup $(SETUP_DIR) --cells $(CELL_MODELS) --macros $(MACRO_MODELS)

xcheck: $(CELL_MODELS)
	$(XCHECK) --netlist $(XCHECK_NETLIST) --work $(CHECKS_DIR)/xcheck

xcheck_final: $(CELL_MODELS)
	$(XCHECK) --netlist $(FINAL_NETLIST) --work $(CHECKS_DIR)/xcheck_final

# The check must fail on a netlist whose core reset synchronizer never sees core_rst_n, and on the
# good netlist when the core reset of the runs with both resets ends one core edge before the last
# core edge ahead of the first ring edge in reset, four edges short of the specified length. The
# specified length keeps three edges of margin: the reset ending at that last core edge passes.
xcheck_bad: $(CELL_MODELS)
	$(PYTHON) scripts/spoil.py netlist_reset $(XCHECK_NETLIST) $(SPOILED_DIR)/reset.v
	@if $(XCHECK) --netlist $(SPOILED_DIR)/reset.v --work $(CHECKS_DIR)/xcheck_bad > $(CHECKS_DIR)/xcheck_bad.log 2>&1; \
	  then echo "xcheck passed a spoiled netlist"; exit 1; fi
	@grep -A1 "FAIL  reset, resets ring first" $(CHECKS_DIR)/xcheck_bad.log
	@grep -q "FAIL  queue, resets ring first" $(CHECKS_DIR)/xcheck_bad.log
	@if $(XCHECK) --netlist $(XCHECK_NETLIST) --shorten 4 --work $(CHECKS_DIR)/xcheck_short \
	  > $(CHECKS_DIR)/xcheck_short.log 2>&1; then echo "xcheck passed a core reset that ends too early"; exit 1; fi
	@grep -A1 "FAIL  reset, resets together" $(CHECKS_DIR)/xcheck_short.log
	@grep -q "FAIL  queue, resets together" $(CHECKS_DIR)/xcheck_short.log
	@echo "xcheck fails on the spoiled netlist and the short core reset as it should"

# SLVT, UTILIZATION AND LISTED CELLS
CHECK_TARGETS = $(OPENROAD) -python -exit scripts/check_targets.py --setup $(SETUP_DIR)

check_targets:
	$(CHECK_TARGETS) $(TARGET_DB) --floorplan-report $(FLOORPLAN_REPORT)

# The check must fail with a third of the cells on SLVT, a don't-use inverter and the start
# utilization raised.
check_targets_bad:
	$(OPENROAD) -python -exit scripts/spoil.py database $(TARGET_DB) $(SPOILED_DIR)/targets.odb
	$(PYTHON) scripts/spoil.py floorplan $(FLOORPLAN_REPORT) $(SPOILED_DIR)/floorplan.json
	@if $(CHECK_TARGETS) $(SPOILED_DIR)/targets.odb --floorplan-report $(SPOILED_DIR)/floorplan.json \
	  > $(CHECKS_DIR)/check_targets_bad.log 2>&1; then echo "check_targets passed a spoiled database"; exit 1; fi
	@grep "FAIL  SLVT share" $(CHECKS_DIR)/check_targets_bad.log
	@grep "FAIL  start utilization" $(CHECKS_DIR)/check_targets_bad.log
	@grep "FAIL  listed cells: .* don't-use" $(CHECKS_DIR)/check_targets_bad.log
	@echo "check_targets fails on the spoiled database as it should"

# CLOCK TREE
CHECK_CLOCK = SETUP_DIR=$(SETUP_DIR) SDC=$(CLOCK_SDC) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
  scripts/check_clock.tcl

# Each corner runs in a session of its own, and only its result lines are printed.
check_clock:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	for corner in SS FF; do \
	  spef=$(CLOCK_SPEF_SS); test $$corner = FF && spef=$(CLOCK_SPEF_FF); \
	  CORNER=$$corner SPEF=$$spef IN_DB=$(CLOCK_DB) $(CHECK_CLOCK) > $(CHECKS_DIR)/check_clock_$$corner.log 2>&1 \
	    || status=1; \
	  grep -E "^(SS|FF) corner|^(PASS|FAIL|NOTE) |failed$$" $(CHECKS_DIR)/check_clock_$$corner.log \
	    || { tail -5 $(CHECKS_DIR)/check_clock_$$corner.log; status=1; }; \
	done; \
	exit $$status

# The check must fail with one register moved off its tree onto the core_clk port net.
check_clock_bad:
	$(OPENROAD) -python -exit scripts/spoil.py database $(CLOCK_DB) $(SPOILED_DIR)/clock.odb
	@if CORNER=SS IN_DB=$(SPOILED_DIR)/clock.odb $(CHECK_CLOCK) > $(CHECKS_DIR)/check_clock_bad.log 2>&1; then \
	  echo "check_clock passed a spoiled database"; exit 1; fi
	@grep "FAIL  clock tree built" $(CHECKS_DIR)/check_clock_bad.log
	@grep "FAIL  SS skew" $(CHECKS_DIR)/check_clock_bad.log
	@echo "check_clock fails on the spoiled database as it should"

# LATENCY BOUND
# Window issue is not visible at the ports, and the sign-off bench keeps to them, so the check builds the
# bench once more with a probe on the walker's issue register and runs every run of design.json.
WINDOW_LOGS = $(CHECKS_DIR)/check_latency/runs
SPOILED_WINDOW_LOGS = $(SPOILED_DIR)/window_runs

check_latency:
	$(PYTHON) scripts/check_latency.py $(LATENCY_BENCH) --work $(CHECKS_DIR)/check_latency --threads $(THREADS)

# The check must fail on a bench log with a port latency over the bound and no figure line, and on the
# probed runs with one window figure over the bound and one missing. It spoils the runs of the last
# make check_latency.
check_latency_bad:
	$(PYTHON) scripts/spoil.py bench $(LATENCY_BENCH) $(SPOILED_DIR)/bench
	rm -rf $(SPOILED_WINDOW_LOGS)
	cp -r $(WINDOW_LOGS) $(SPOILED_WINDOW_LOGS)
	sed -i 's/^FIGURE window_latency_cycles .*/FIGURE window_latency_cycles 15/' '$(SPOILED_WINDOW_LOGS)/run.test=latency.log'
	sed -i '/^FIGURE window_latency_cycles/d' '$(SPOILED_WINDOW_LOGS)/run.test=workload.log'
	@if $(PYTHON) scripts/check_latency.py $(SPOILED_DIR)/bench --window-logs $(SPOILED_WINDOW_LOGS) \
	  > $(CHECKS_DIR)/check_latency_bad.log 2>&1; then echo "check_latency passed a spoiled bench log"; exit 1; fi
	@grep "FAIL  single_core in mode 2: 25 cycles" $(CHECKS_DIR)/check_latency_bad.log
	@grep "FAIL  FIGURE latency_cycles missing" $(CHECKS_DIR)/check_latency_bad.log
	@grep "FAIL  test=latency: FIGURE window_latency_cycles 15" $(CHECKS_DIR)/check_latency_bad.log
	@grep "FAIL  test=workload: FIGURE window_latency_cycles missing" $(CHECKS_DIR)/check_latency_bad.log
	@echo "check_latency fails on the spoiled logs as it should"

# DRC WINDOWS
# Which of the die's windows sign-off's deck ran on, over the default draw and any
# runs of other seeds (signoff run --only drc --seed N --out FOLDER).
DRC_RUNS ?= build/signoff/rebun_oct/drc
FINAL_DEF ?= build/final/rebun_oct.def

.PHONY: drc_windows
drc_windows:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/drc_windows.py $(DRC_RUNS) --def $(FINAL_DEF) --report $(CHECKS_DIR)/drc_windows.rpt

# DENSITY AND GUIDE USE
# Cell density and global-route guide use in 5 um tiles, over the regions of the
# builder, the compactor's crossbar and the walker, found from their named cells.
DENSITY_DB ?= build/route/10_groute.odb
DENSITY_UNITS = builder=u_builder crossbar=u_compactor walker=u_walker

.PHONY: density_map
density_map:
	@mkdir -p $(CHECKS_DIR)
	$(OPENROAD) -python -exit scripts/density_map.py --db $(DENSITY_DB) $(foreach unit,$(DENSITY_UNITS),--module $(unit)) \
	  --report $(CHECKS_DIR)/density.rpt --png $(CHECKS_DIR)/density.png > $(CHECKS_DIR)/density.log 2>&1 \
	  || (tail -20 $(CHECKS_DIR)/density.log; exit 1)
	@cat $(CHECKS_DIR)/density.rpt
