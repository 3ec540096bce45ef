# PATCHED COPY
# The key_ready change for the beats past an over-long brick's 512th (design review row Z4) is kept as patches,
# because oct_ingest.sv and the released benches stay as released. make eco1-src applies them to a copy, and the
# layout is synthesized from that copy.
ECO_DIR ?= build/eco1
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = eco/oct_ingest.patch eco/ring_tb.patch
ECO_COPIED = $(RTL) $(wildcard tb/unit/*)
$(call hashed,$(ECO_PATCHES) $(ECO_COPIED))

.PHONY: eco1-src eco1-ring eco1-unit eco1-unit-base eco1-unit-bad eco1-bench-lanes4 eco1-bench-store eco1-synth

# Each patch must apply exactly, without fuzz or offset, so a patch that has gone stale stops here.
$(ECO_SRC)/applied.txt: $(call hashes_of,$(ECO_PATCHES) $(ECO_COPIED))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tb
	cp -r rtl $(ECO_SRC)/rtl
	cp -r tb/unit $(ECO_SRC)/tb/unit
	for patch in $(ECO_PATCHES); do \
	  patch --dry-run -p1 -F0 -d $(ECO_SRC) < $$patch | grep -E 'offset|fuzz|FAILED|reject' && exit 1; \
	  patch -s -p1 -F0 -d $(ECO_SRC) < $$patch || exit 1; \
	done
	cd $(ECO_SRC) && find . -name '*.orig' -delete && md5sum rtl/*.sv tb/unit/* > applied.txt

eco1-src: $(ECO_SRC)/applied.txt

$(ECO_SRC)/rtl/%.sv: $(ECO_SRC)/applied.txt ;

# The patched ring bench on the patched copy
eco1-ring: $(ECO_SRC)/applied.txt
	$(MAKE) --no-print-directory unit UNIT_BENCHES=ring UNIT_RTL=$(ECO_SRC)/rtl UNIT_DEFINES=+define+OCT_ECO1 UNIT_TB=$(ECO_SRC)/tb/unit UNIT_DIR=$(ECO_DIR)/unit_ring

# The six unit benches on the patched copy
eco1-unit: $(ECO_SRC)/applied.txt
	$(MAKE) --no-print-directory unit UNIT_RTL=$(ECO_SRC)/rtl UNIT_DEFINES=+define+OCT_ECO1 UNIT_TB=$(ECO_SRC)/tb/unit UNIT_DIR=$(ECO_DIR)/unit

# The patched ring bench must fail its Z4 test on the released RTL.
eco1-unit-base: $(ECO_SRC)/applied.txt
	@if $(MAKE) --no-print-directory unit UNIT_BENCHES=ring UNIT_TB=$(ECO_SRC)/tb/unit UNIT_DIR=$(ECO_DIR)/unit_base \
	  > $(ECO_DIR)/unit_base.log 2>&1; then echo "the Z4 test passed on the released RTL"; exit 1; fi
	@grep -q '^Z4 FAIL' $(ECO_DIR)/unit_base/ring.log || { echo "ring bench failed without a Z4 failure"; tail -5 $(ECO_DIR)/unit_base/ring.log; exit 1; }
	@echo "FAILS AS IT SHOULD  ring on the released RTL: $$(grep -m1 '^Z4 FAIL' $(ECO_DIR)/unit_base/ring.log)"

# The patched benches must fail on spoiled patched copies. The ring bench fails on past_accept ignoring
# beat_first, the one mutant of the patch that the released bench lets survive, and on the past terms let into
# key_ready's reset branch, which only a core reset inside an over-long brick shows. The reset bench fails on a
# copy whose key_ready has lost the past terms, in its cuts behind a full ring at the top.
ECO_SPOILED = $(ECO_DIR)/unit_bad

define eco_spoil
	@mkdir -p $(ECO_SPOILED)/$(1)
	@cp -r $(ECO_SRC)/rtl $(ECO_SPOILED)/$(1)/rtl
	sed -i '$(2)' $(ECO_SPOILED)/$(1)/rtl/oct_ingest.sv
	@if cmp -s $(ECO_SRC)/rtl/oct_ingest.sv $(ECO_SPOILED)/$(1)/rtl/oct_ingest.sv; then echo "the spoil $(1) matched nothing"; exit 1; fi
	@if $(MAKE) --no-print-directory unit UNIT_BENCHES=$(4) UNIT_RTL=$(ECO_SPOILED)/$(1)/rtl UNIT_DEFINES=+define+OCT_ECO1 UNIT_TB=$(ECO_SRC)/tb/unit \
	  UNIT_DIR=$(ECO_SPOILED)/$(1)/build > $(ECO_SPOILED)/$(1).log 2>&1; then echo "the $(4) bench passed the spoiled copy $(1)"; exit 1; fi
	@grep -q '$(3)' $(ECO_SPOILED)/$(1)/build/$(4).log || { echo "$(4) bench failed on $(1) without '$(3)'"; exit 1; }
	@echo "FAILS AS IT SHOULD  $(4) on the spoiled copy $(1): $$(grep -m1 '$(3)' $(ECO_SPOILED)/$(1)/build/$(4).log)"
endef

eco_spoil_beat_first = s/(~beat_first & (beat_count\[9\] | (&beat_count\[8:1\])))/(1'\''b0 \& (beat_count[9] | (\&beat_count[8:1])))/
eco_spoil_past_in_reset = s/^      key_ready <= 1'\''b0;/      key_ready <= past_idle;/
eco_spoil_past_lost = s/^      key_ready <= accept ? (ready_accept | past_accept) : (ready_idle | past_idle);/      key_ready <= accept ? ready_accept : ready_idle;/

eco1-unit-bad: $(ECO_SRC)/applied.txt
	@rm -rf $(ECO_SPOILED)
	$(call eco_spoil,beat_first,$(eco_spoil_beat_first),^Z4 FAIL,ring)
	$(call eco_spoil,past_in_reset,$(eco_spoil_past_in_reset),^Z17 FAIL,ring)
	$(call eco_spoil,past_lost,$(eco_spoil_past_lost),^Z17 FAIL: beat 512 taken.* ring full,reset)

# The bench at four lanes and the store and key ring bench at both lane counts, on the patched copy, with
# the macro and clock-gate models of the sign-off bench (make bench).
ECO_DESIGN_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('eco/design.json'))['files']))")
ECO_MODELS ?= build/signoff_bench/bench/models.sv

eco1-bench-lanes4: $(ECO_SRC)/applied.txt
	$(MAKE) --no-print-directory bench-lanes4 LANES4_RTL="$(ECO_DESIGN_RTL)" LANES4_DIR=$(ECO_DIR)/bench_lanes4 \
	  LANES4_MODELS=$(ECO_MODELS)

eco1-bench-store: $(ECO_SRC)/applied.txt
	$(MAKE) --no-print-directory bench-store STORE_RTL="$(ECO_DESIGN_RTL)" STORE_DIR=$(ECO_DIR)/store_bench \
	  STORE_MODELS=$(ECO_MODELS)

# SYNTHESIS OF THE PATCHED RTL
# The same synthesis, in a folder of its own, gives the netlist that sign-off proves the ECO against.
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))
ECO_SYNTH = $(ECO_DIR)/synth

# The synthesis rules themselves decide, by content, whether to run again.
eco1-synth: $(ECO_SRC)/applied.txt
	$(MAKE) --no-print-directory synth SYNTH_ROOT=$(ECO_SYNTH) SYNTH_RTL="$(ECO_RTL)"

# ECO STAGE
# Releases 1.5 to 1.7 placed and routed the patch on release 1.4's routed database, and the finishing
# stage then filled, extracted and wrote the hand-off files. The layout is now made from the patched
# copy, so make signoff and CI no longer run this stage or its checks; they run as committed at 94579cd.
ECO_ROUTE = $(ECO_DIR)/route
ECO_FINAL = $(ECO_DIR)/final
ECO_BASE = build/final
ECO_BASE_DB = $(ECO_BASE)/rebun_oct.odb
ECO_STAGE_INPUTS = $(STAGE_DIR)/eco1_patch.tcl $(STAGE_DIR)/finish.tcl $(STAGE_DIR)/load.tcl $(SETUP_DIR)/setup.tcl \
  $(SETUP_DIR)/rc.tcl $(SDC) $(ECO_BASE_DB)
$(call hashed,$(ECO_STAGE_INPUTS))
ECO_ENV = SETUP_DIR=$(SETUP_DIR) SDC=$(SDC) RCX_RULES=$(RCX_RULES) KIT_RC=$(KIT_RC) IDEAL_CLOCKS=0 REPORT_DIR=$(ECO_ROUTE)/reports

$(ECO_ROUTE)/eco1_patch.odb: $(call hashes_of,$(ECO_STAGE_INPUTS))
	@mkdir -p $(ECO_ROUTE)/logs $(ECO_ROUTE)/reports
	@echo "stage eco1_patch"
	@$(ECO_ENV) THREADS=$(DROUTE_THREADS) IN_DB=$(ECO_BASE_DB) OUT_DB=$@.tmp \
	  /usr/bin/time -f "eco1_patch %e s %M kB" -o $(ECO_ROUTE)/logs/eco1_patch.time \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(DROUTE_THREADS) $(STAGE_DIR)/eco1_patch.tcl \
	  > $(ECO_ROUTE)/logs/eco1_patch.log 2>&1 || (tail -30 $(ECO_ROUTE)/logs/eco1_patch.log; exit 1)
	@mv $@.tmp $@
	@cat $(ECO_ROUTE)/logs/eco1_patch.time $(ECO_ROUTE)/reports/eco1_summary.rpt | head -7

$(ECO_FINAL)/rebun_oct.odb: $(ECO_ROUTE)/eco1_patch.odb
	@mkdir -p $(ECO_FINAL)
	@echo "stage eco1_finish"
	@$(ECO_ENV) THREADS=$(STAGE_THREADS) IN_DB=$< OUT_DB=$@.tmp FINAL_DIR=$(ECO_FINAL) \
	  /usr/bin/time -f "eco1_finish %e s %M kB" -o $(ECO_ROUTE)/logs/eco1_finish.time \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(STAGE_THREADS) $(STAGE_DIR)/finish.tcl \
	  > $(ECO_ROUTE)/logs/eco1_finish.log 2>&1 || (tail -30 $(ECO_ROUTE)/logs/eco1_finish.log; exit 1)
	@mv $@.tmp $@
	@cat $(ECO_ROUTE)/logs/eco1_finish.time $(ECO_ROUTE)/reports/finish_slack.rpt

$(ECO_FINAL)/rebun_oct.gds: $(ECO_FINAL)/rebun_oct.odb $(STAGE_DIR)/gds.py $(SETUP_DIR)/tech.lef $(SETUP_DIR)/lefs.txt
	$(PYTHON) $(STAGE_DIR)/gds.py --def $(ECO_FINAL)/rebun_oct.def --top rebun_oct \
	  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt --tech-lef $(SETUP_DIR)/tech.lef --lef-list $(SETUP_DIR)/lefs.txt \
	  --gds $(CELL_GDS) --allow-empty '$(GDS_EMPTY_CELLS)' --out $@.tmp > $(ECO_ROUTE)/logs/gds.log 2>&1 \
	  || (tail -30 $(ECO_ROUTE)/logs/gds.log; exit 1)
	@mv $@.tmp $@
	@tail -3 $(ECO_ROUTE)/logs/gds.log

# Touched paths, before on the base and after on the ECO, each corner in a session of its own
$(ECO_ROUTE)/reports/eco1_timing.txt: $(ECO_FINAL)/rebun_oct.odb $(STAGE_DIR)/eco1_timing.tcl
	@for corner in WC BC; do \
	  for label in before after; do \
	    final=$(ECO_BASE); test $$label = after && final=$(ECO_FINAL); \
	    $(ECO_ENV) THREADS=$(STAGE_THREADS) ECO_CORNER=$$corner ECO_LABEL=$$label IN_DB=$$final/rebun_oct.odb \
	      SPEF=$$final/rebun_oct_$$corner.spef $(OPENROAD) -no_init -no_splash -exit -threads $(STAGE_THREADS) \
	      $(STAGE_DIR)/eco1_timing.tcl > $(ECO_ROUTE)/logs/eco1_timing_$${label}_$$corner.log 2>&1 \
	      || { tail -20 $(ECO_ROUTE)/logs/eco1_timing_$${label}_$$corner.log; exit 1; }; \
	  done; \
	done
	@for report in $(ECO_ROUTE)/reports/eco1_timing_*.rpt; do sed -n '1,/^Startpoint/p' $$report | grep -v '^Startpoint'; done > $@
	@cat $@

# The hand-off views of the ECO database, made by the views' own rules with FINAL_DIR set to the
# ECO. The ECO's rules for its final database and GDS then replace the route stages' (make warns
# of it), and the base's finished database is taken as old, so it is never copied over the ECO's.
ECO_VIEW_MAKE = $(MAKE) --no-print-directory FINAL_DIR=$(ECO_FINAL) VIEW_WORK=$(ECO_DIR)/views \
  SIGNOFF_REPORT=build/signoff/rebun_oct_eco1/report.json -o $(ROUTE_DIR)/13_finish.odb

$(ECO_ROUTE)/reports/eco1.png: $(ECO_FINAL)/rebun_oct.odb $(STAGE_DIR)/picture.tcl
	IN_DB=$< OUT_PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit -threads $(STAGE_THREADS) \
	  $(STAGE_DIR)/picture.tcl > $(ECO_ROUTE)/logs/picture.log 2>&1

.PHONY: eco1 eco1-gds eco1-views eco1-views-check eco1-timing eco1-checks eco1-picture
eco1-picture: $(ECO_ROUTE)/reports/eco1.png

eco1: $(ECO_FINAL)/rebun_oct.odb

eco1-gds: $(ECO_FINAL)/rebun_oct.gds

eco1-timing: $(ECO_ROUTE)/reports/eco1_timing.txt

eco1-views: $(ECO_FINAL)/rebun_oct.gds
	$(ECO_VIEW_MAKE) views

eco1-views-check:
	$(ECO_VIEW_MAKE) views_check

# OWN CHECKS ON THE ECO DATABASE
# The RC table, the net estimate and the stage drift judge the estimates ahead of routing,
# which the ECO shares with the base, so they run on the base alone.
ECO_CHECKS = CHECKS_DIR=$(ECO_DIR)/checks FINAL_DB=$(ECO_FINAL)/rebun_oct.odb FINAL_NETLIST=$(ECO_FINAL)/rebun_oct.v \
  XCHECK_NETLIST=$(ECO_SYNTH)/rebun_oct.v CLOCK_SPEF_SS=$(ECO_FINAL)/rebun_oct_WC.spef \
  CLOCK_SPEF_FF=$(ECO_FINAL)/rebun_oct_BC.spef LATENCY_BENCH=build/signoff/rebun_oct_eco1/bench
ECO_CHECK_STEPS = scan_sim xcheck xcheck_final check_targets check_clock check_latency

eco1-checks:
	@failed=0; \
	for step in $(ECO_CHECK_STEPS); do \
	  $(MAKE) --no-print-directory $(ECO_CHECKS) $$step || { failed=$$((failed + 1)); echo "FAIL  $$step on the ECO database"; }; \
	done; \
	test $$failed -eq 0
