FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
PYTHON ?= $(or $(PYTHON_EXE),python3)
THREADS ?= 4
SIGNOFF ?= signoff
LANES ?= 8

SETUP_DIR = build/setup
SETUP_SCRATCH = build/flow_setup
SYNTH_ROOT = build/synth
HASH_DIR = build/hashes

.PHONY: all setup synth synth-timing bench bench-mutants early-synth guard guard_bad ci signoff
all: synth

# CONTENT HASHES
# A target depends on hash files that change only when the content they cover changes,
# so a touched but unchanged input rebuilds nothing.
hash_name = $(HASH_DIR)/$(subst /,@@,$(1)).md5
hashes_of = $(foreach file,$(1),$(call hash_name,$(file)))

$(HASH_DIR)/%.md5: ALWAYS
	@mkdir -p $(@D)
	@md5sum $(subst @@,/,$*) | cmp -s - $@ || md5sum $(subst @@,/,$*) > $@

$(HASH_DIR)/lanes$(LANES).txt: ALWAYS
	@mkdir -p $(@D)
	@echo 'LANES=$(LANES)' | cmp -s - $@ || echo 'LANES=$(LANES)' > $@

# The period that ORFS hands to ABC, in ps. The constraints take theirs from CORE_PERIOD, so
# ORFS cannot read it from the SDC text.
SYNTH_PERIOD ?= 938
$(HASH_DIR)/synth_period$(SYNTH_PERIOD).txt: ALWAYS
	@mkdir -p $(@D)
	@echo 'SYNTH_PERIOD=$(SYNTH_PERIOD)' | cmp -s - $@ || echo 'SYNTH_PERIOD=$(SYNTH_PERIOD)' > $@

.PHONY: ALWAYS
ALWAYS:

define hashed
$(foreach file,$(1),$(eval $(call hash_name,$(file)): $(file)))
endef

# SET-UP
FLOW_VT = RVT LVT SLVT
SYNTH_VT = RVT LVT
MACROS = fakeram_256x64 fakeregfile_128x64
KIT_FILES = $(PLATFORM_DIR)/config.mk $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/openRoad/make_tracks.tcl $(PLATFORM_DIR)/openRoad/tapcell.tcl $(PLATFORM_DIR)/setRC.tcl \
  $(PLATFORM_DIR)/rcx_patterns.rules $(PLATFORM_DIR)/drc/asap7.lydrc
SCREEN_INPUTS = flow/setup/screen_cells.py $(KIT_FILES)
SETUP_INPUTS = flow/setup/make_setup.py flow/setup/rc_fit.tcl $(KIT_FILES)
$(call hashed,$(SCREEN_INPUTS) $(SETUP_INPUTS))

$(SETUP_SCRATCH)/screen.tsv: $(call hashes_of,$(SCREEN_INPUTS))
	$(PYTHON) flow/setup/screen_cells.py --platform $(PLATFORM_DIR) --vt $(FLOW_VT) --threads $(THREADS) \
	  --scratch $(SETUP_SCRATCH)/screen --out $@

$(SETUP_DIR)/setup.tcl: $(call hashes_of,$(SETUP_INPUTS)) $(SETUP_SCRATCH)/screen.tsv
	$(PYTHON) flow/setup/make_setup.py --platform $(PLATFORM_DIR) --vt $(FLOW_VT) --synth-vt $(SYNTH_VT) \
	  --macros $(MACROS) --top-signal-layer M7 --screen $(SETUP_SCRATCH)/screen.tsv --rc-table flow/setup/rc_fit.tcl --out $(SETUP_DIR)

$(SETUP_DIR)/tech.lef $(SETUP_DIR)/tracks.tcl $(SETUP_DIR)/rc.tcl $(SETUP_DIR)/synth_dont_use.txt: $(SETUP_DIR)/setup.tcl

setup: $(SETUP_DIR)/setup.tcl

# SYNTHESIS
# ORFS runs synthesis only, in a work folder of its own for each LANES value. A change of
# content clears that folder, since ORFS itself judges by file dates.
SYNTH_DIR = $(SYNTH_ROOT)/lanes$(LANES)
SYNTH_RESULTS = $(SYNTH_DIR)/work/results/asap7/rebun_oct/base
SYNTH_REPORTS = $(SYNTH_DIR)/work/reports/asap7/rebun_oct/base
RTL = $(sort $(wildcard rtl/*.sv))
# The layout is made from the patched copy of the RTL (flow/eco.mk), which carries the key_ready
# change of design review row Z4 that the released oct_ingest.sv lacks.
SYNTH_RTL ?= $(addprefix build/eco1/src/,$(RTL))
SYNTH_INPUTS = $(SYNTH_RTL) constraints/func.sdc flow/synth/config.mk flow/synth/synth.tcl flow/synth/count_cells.py \
  $(SETUP_DIR)/synth_dont_use.txt $(SETUP_DIR)/tech.lef
$(call hashed,$(SYNTH_INPUTS))

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/synth/config.mk \
  PROJECT_ROOT=$(CURDIR) WORK_HOME=$(CURDIR)/$(SYNTH_DIR)/work LANES=$(LANES) NUM_CORES=$(STAGE_THREADS) \
  ABC_CLOCK_PERIOD_IN_PS=$(SYNTH_PERIOD) VERILOG_FILES="$(abspath $(SYNTH_RTL))" \
  TECH_LEF=$(CURDIR)/$(SETUP_DIR)/tech.lef PYTHON_EXE=$(shell command -v $(PYTHON)) \
  YOSYS_EXE=$(shell command -v yosys) OPENROAD_EXE=$(shell command -v openroad) OPENSTA_EXE=$(shell command -v sta) \
  DONT_USE_CELLS="$$(cat $(CURDIR)/$(SETUP_DIR)/synth_dont_use.txt | tr '\n' ' ')"

$(SYNTH_DIR)/rebun_oct.v: $(call hashes_of,$(SYNTH_INPUTS)) $(HASH_DIR)/lanes$(LANES).txt $(HASH_DIR)/synth_period$(SYNTH_PERIOD).txt
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	/usr/bin/time -f "synthesis %e s %M kB" -o $(SYNTH_DIR)/time.txt $(ORFS) synth > $(SYNTH_DIR)/orfs.log 2>&1 \
	  || (tail -40 $(SYNTH_DIR)/orfs.log; exit 1)
	cp $(SYNTH_RESULTS)/1_synth.sdc $(SYNTH_DIR)/rebun_oct.sdc
	$(PYTHON) flow/synth/count_cells.py $(SYNTH_RESULTS)/1_2_yosys.v --setup $(SETUP_DIR) > $(SYNTH_DIR)/cell_count.txt
	cp $(SYNTH_RESULTS)/1_2_yosys.v $@
	@cat $(SYNTH_DIR)/time.txt $(SYNTH_DIR)/cell_count.txt

$(SYNTH_ROOT)/rebun_oct.v: $(SYNTH_ROOT)/lanes8/rebun_oct.v
	cp $< $@

ifeq ($(LANES),8)
synth: $(SYNTH_ROOT)/rebun_oct.v
else
synth: $(SYNTH_DIR)/rebun_oct.v
endif

# Longest paths of the netlist at the slow corner, with ideal clocks and wire loads by fanout
synth-timing: $(SYNTH_DIR)/rebun_oct.v flow/synth/timing.tcl scripts/wire_load.tcl flow/setup/wire_load.tcl
	SETUP_DIR=$(SETUP_DIR) NETLIST=$(SYNTH_DIR)/rebun_oct.v SDC=constraints/func.sdc WIRE_LOAD=flow/setup/wire_load.tcl \
	  sta -no_init -no_splash -exit -threads $(THREADS) flow/synth/timing.tcl > $(SYNTH_DIR)/timing.rpt 2>&1 \
	  || (tail -20 $(SYNTH_DIR)/timing.rpt; exit 1)
	@grep -E "^(tns|wns|worst slack)" $(SYNTH_DIR)/timing.rpt

# SIGN-OFF
# The design file names the patched copy, so each run makes it first.
bench: build/eco1/src/applied.txt
	$(SIGNOFF) run signoff/rebun_oct.toml -j $(THREADS) --only lock,design,bench --out build/signoff_bench

early-synth: $(SYNTH_ROOT)/rebun_oct.v
	$(SIGNOFF) run signoff/rebun_oct.toml -j $(THREADS) --early $(SYNTH_ROOT)/rebun_oct.v --out build/signoff_early_synth

# Mutants join the bench once it passes, and coverage rides along since it is cheap.
bench-mutants: build/eco1/src/applied.txt
	$(SIGNOFF) run signoff/rebun_oct.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out build/signoff_mutants

include flow/stages.mk
include flow/route.mk
include flow/views.mk
include flow/checks.mk
include flow/rc.mk
include flow/bench.mk
include flow/store_bench.mk
include flow/unit.mk
include flow/eco.mk
include flow/lanes4.mk
include flow/top_tests.mk
include flow/grade.mk
include flow/grade_resets.mk
include flow/cdc_config.mk
include flow/cdc_status.mk

# FLOW GUARD
# The placed design must have every SDC name matched, no unconstrained endpoint, legal
# macros and every supply pin on its net.
GUARD = SETUP_DIR=$(SETUP_DIR) THREADS=$(THREADS) IN_DB=$(PLACE_DIR)/placed.odb SDC=constraints/func.sdc \
  REPORT_DIR=$(PLACE_DIR)/reports $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/stages/guard.tcl

guard: $(PLACE_DIR)/placed.odb flow/stages/guard.tcl
	$(GUARD) > $(PLACE_DIR)/logs/guard.log 2>&1 || (grep -E "FAIL|ERROR" $(PLACE_DIR)/logs/guard.log | head -20; exit 1)
	@grep "flow guard clean" $(PLACE_DIR)/logs/guard.log

# The guard must fail on a copy with a missing name, a lost clock, a macro off the core and a cut supply.
guard_bad: $(PLACE_DIR)/placed.odb flow/stages/guard.tcl
	@if GUARD_SPOIL=1 $(GUARD) > $(PLACE_DIR)/logs/guard_bad.log 2>&1; then \
	  echo "the flow guard passed a spoiled database"; exit 1; fi
	@grep -q "FAIL  constraint matches nothing" $(PLACE_DIR)/logs/guard_bad.log
	@grep -q "FAIL  unconstrained endpoints" $(PLACE_DIR)/logs/guard_bad.log
	@grep -q "FAIL  macro u_bank_4.u_macro not placed inside the core" $(PLACE_DIR)/logs/guard_bad.log
	@grep -q "supply pins unconnected" $(PLACE_DIR)/logs/guard_bad.log
	@echo "the flow guard fails on the spoiled database as it should"

# CONTINUOUS INTEGRATION
# Four lanes of four threads run side by side: the bench with mutants, the benches and their
# spoiled copies, the flow to placement, and the 1.2 GHz grade's flow to placement. The store
# and ring bench takes its models from the plain bench run, so it follows it in the bench lane.
# A step counts as passed only by its own PASS line, so a lane that dies counts every step it
# did not finish as failed.
CI_TEST_STEPS = bench unit unit_bad bench-store bench-store-bad eco1-ring eco1-unit-base eco1-unit-bad eco1-z4-top \
  eco1-z4-top-base mutant-survivors formal-queue eco1-formal-queue formal-queue-bad g1200-bench g1200-resets g1200-resets-bad \
  cdc-config cdc-config-released cdc-status cdc-status-released
CI_FLOW_STEPS = early-synth place guard guard_bad check_floorplan check_floorplan_bad place_early
CI_GRADE_STEPS = g1200-place g1200-early
CI_LANE = for step in $(1); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then echo "PASS  $$step"; else echo "FAIL  $$step"; fi; \
	done
CI_COUNT = for step in $(1); do \
	  if grep -qx "PASS  $$step" $(2); then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done

# The flow set-up and the patched copy are made first, since several lanes read them.
ci:
	@mkdir -p build/logs
	@$(MAKE) --no-print-directory setup eco1-src > build/logs/ci_setup.log 2>&1 || { tail -20 build/logs/ci_setup.log; exit 1; }
	@passed=0; failed=0; \
	$(MAKE) --no-print-directory bench-mutants > build/logs/ci_bench_mutants.log 2>&1 & bench=$$!; \
	( $(call CI_LANE,$(CI_TEST_STEPS)) ) > build/logs/ci_tests.log 2>&1 & tests=$$!; \
	( $(call CI_LANE,$(CI_GRADE_STEPS)) ) > build/logs/ci_grade.log 2>&1 & grade=$$!; \
	( $(call CI_LANE,$(CI_FLOW_STEPS)) ) 2>&1 | tee build/logs/ci_flow.log; \
	wait $$tests; \
	cat build/logs/ci_tests.log; \
	wait $$grade; \
	cat build/logs/ci_grade.log; \
	$(call CI_COUNT,$(CI_FLOW_STEPS),build/logs/ci_flow.log); \
	$(call CI_COUNT,$(CI_TEST_STEPS),build/logs/ci_tests.log); \
	$(call CI_COUNT,$(CI_GRADE_STEPS),build/logs/ci_grade.log); \
	echo "=== bench-mutants"; \
	if wait $$bench; then passed=$$((passed + 1)); status=PASS; else failed=$$((failed + 1)); status=FAIL; fi; \
	cat build/logs/ci_bench_mutants.log; echo "$$status  bench-mutants"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0


# FULL RUN
# From a clean checkout to GDS and the hand-off views, then the sign-off command and the
# project's own checks. Every step runs even when an earlier one fails, and the target fails
# if any did. It takes hours, so CI does not run it. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv from this run.
SIGNOFF_STEPS = scan_sim xcheck xcheck_final check_targets check_clock check_latency views_check rc_check drift_check
SIGNOFF_FLAGS ?=
signoff:
	@mkdir -p build/logs
	@start=$$(date +%s); failed=0; \
	$(MAKE) --no-print-directory route || failed=$$((failed + 1)); \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) > build/logs/signoff.log 2>&1 || failed=$$((failed + 1)); \
	tail -5 build/logs/signoff.log; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "FAIL  $$step"; }; \
	done; \
	echo "make signoff: $$failed steps failed, $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0
