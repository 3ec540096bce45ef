THREADS ?= 4
PYTHON ?= python3
OPENROAD ?= openroad
SETUP_DIR ?= build/setup
SDC ?= constraints/func.sdc
FLOW_HOME ?= /opt/orfs/flow

RC_DIR ?= build/rc
RC_ROUTED_DB ?= build/final/rebun_oct.odb
RC_GROUTE_DB ?= build/route/10_groute.odb
RC_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
RC_RUN ?= $(RC_ROUTED_DB)
RC_FIT_TABLE ?= flow/setup/rc_fit.tcl
RC_TABLE ?= $(SETUP_DIR)/rc.tcl
RC_MODEL ?= flow/setup/rc_model.tcl
RC_MODEL_TERMS ?= occupancy adjacent vias

# The kit's table keeps its own name once the fitted table stands in rc.tcl.
RC_KIT_TABLE ?= $(firstword $(wildcard $(SETUP_DIR)/rc_kit.tcl) $(SETUP_DIR)/rc.tcl)

FIT_RC = $(OPENROAD) -python -exit scripts/fit_rc.py

.PHONY: rc_fit rc_model rc_split rc_check rc_check_kit rc_check_fit rc_check_model rc_bad net_classes net_neighbours \
  net_neighbours_bad wire_load margins clock_latency \
  drift_check drift_bad drift_bad_wire

# EXTRACTION
# The kit's rules hold one process corner, so one extraction serves every corner.
# RC_SPEF reads a SPEF that sign-off wrote in its place.
ifeq ($(RC_SPEF),)
RC_SOURCE = --rules $(RC_RULES) --vias $(RC_KIT_TABLE) --spef-out $(RC_DIR)/extracted.spef
RC_SOURCE_FILES = $(RC_RULES) $(RC_KIT_TABLE)
else
RC_SOURCE = --spef $(RC_SPEF)
RC_SOURCE_FILES = $(RC_SPEF)
endif

$(RC_DIR)/nets.tsv: $(RC_ROUTED_DB) $(RC_SOURCE_FILES) scripts/fit_rc.py
	@mkdir -p $(RC_DIR)
	$(FIT_RC) measure --db $(RC_ROUTED_DB) $(RC_SOURCE) --threads $(THREADS) --out $@.tmp > $(RC_DIR)/measure.log 2>&1 \
	  || (tail -20 $(RC_DIR)/measure.log; exit 1)
	@mv $@.tmp $@
	@tail -1 $(RC_DIR)/measure.log

# FITTED TABLE
# The committed table is rewritten only on request, because a table that the flow
# reads cannot also be a target of the routed run that it shapes.
rc_fit: $(RC_DIR)/nets.tsv
	$(PYTHON) scripts/fit_rc.py layers --nets $< --base $(RC_KIT_TABLE) --write $(RC_FIT_TABLE) --table $(RC_FIT_TABLE) \
	  --generator "make rc_fit" --run "$(RC_RUN)" --report $(RC_DIR)/fit/layers.rpt

# COUPLING MODEL
# The model scales the fitted table's estimate of each net by the occupancy of its
# guide cells. Like the table, it is rewritten only on request, and the next routed
# run judges it (rc_check) before anything is fitted to that run.
rc_model: $(RC_DIR)/nets.tsv $(RC_DIR)/fit/estimate.tsv
	$(PYTHON) scripts/fit_rc.py model --nets $(RC_DIR)/nets.tsv --estimate $(RC_DIR)/fit/estimate.tsv \
	  --table $(RC_FIT_TABLE) --terms $(RC_MODEL_TERMS) --write $(RC_MODEL) --generator "make rc_model" \
	  --run "$(RC_RUN)" --report $(RC_DIR)/model/fit.rpt

# Where each net's error comes from, for the kit's and the fitted table.
rc_split: $(RC_DIR)/nets.tsv $(RC_DIR)/kit/estimate.tsv $(RC_DIR)/fit/estimate.tsv
	$(PYTHON) scripts/fit_rc.py split --nets $< --estimate $(RC_DIR)/kit/estimate.tsv --table $(RC_KIT_TABLE) \
	  --label kit --report $(RC_DIR)/split/kit.rpt
	$(PYTHON) scripts/fit_rc.py split --nets $< --estimate $(RC_DIR)/fit/estimate.tsv --table $(RC_FIT_TABLE) \
	  --label fit --report $(RC_DIR)/split/fit.rpt

# TABLE CHECKS
# rc_judge(label, table, model): per-layer deviation within 5%, and nine in ten nets
# over 20 um with their global-route estimate within 10% of extraction, through the
# coupling model where one is given.
define rc_judge
$(RC_DIR)/$(1)/estimate.tsv: $(2) $(RC_GROUTE_DB) scripts/fit_rc.py
	@mkdir -p $(RC_DIR)/$(1)
	$(FIT_RC) estimate --setup $(SETUP_DIR) --db $(RC_GROUTE_DB) --table $(2) --threads $(THREADS) \
	  --spef-out $(RC_DIR)/$(1)/estimate.spef --out $$@.tmp > $(RC_DIR)/$(1)/estimate.log 2>&1 \
	  || (tail -20 $(RC_DIR)/$(1)/estimate.log; exit 1)
	@mv $$@.tmp $$@

rc_check_$(1): $(RC_DIR)/nets.tsv $(RC_DIR)/$(1)/estimate.tsv $(3)
	@status=0; \
	$(PYTHON) scripts/fit_rc.py layers --nets $(RC_DIR)/nets.tsv --table $(2) --report $(RC_DIR)/$(1)/layers.rpt || status=1; \
	$(PYTHON) scripts/fit_rc.py nets --nets $(RC_DIR)/nets.tsv --estimate $(RC_DIR)/$(1)/estimate.tsv --label $(1) \
	  $(if $(3),--model $(3) --table $(2) --run "$(RC_RUN)") --report $(RC_DIR)/$(1)/nets.rpt || status=1; \
	exit $$$$status
endef

# The check in force takes the model once it is committed.
RC_MODEL_IN_FORCE = $(wildcard $(RC_MODEL))

$(eval $(call rc_judge,kit,$(RC_KIT_TABLE)))
$(eval $(call rc_judge,fit,$(RC_FIT_TABLE)))
$(eval $(call rc_judge,table,$(RC_TABLE),$(RC_MODEL_IN_FORCE)))
$(eval $(call rc_judge,spoiled,$(RC_DIR)/spoiled/table.tcl,$(RC_MODEL_IN_FORCE)))

rc_check: rc_check_table

# MISSES BY CLASS
# The net check's misses in force by unit, layer, length, macro crossing and sign.
# A net's unit is that of its driver cell, found on the routed database.
$(RC_DIR)/units.tsv: $(RC_ROUTED_DB) scripts/net_estimate_classes.py
	@mkdir -p $(RC_DIR)
	$(OPENROAD) -python -exit scripts/net_estimate_classes.py units --db $(RC_ROUTED_DB) --out $@.tmp > $(RC_DIR)/units.log 2>&1 \
	  || (tail -20 $(RC_DIR)/units.log; exit 1)
	@mv $@.tmp $@
	@tail -1 $(RC_DIR)/units.log

net_classes: $(RC_DIR)/nets.tsv $(RC_DIR)/table/estimate.tsv $(RC_DIR)/units.tsv $(RC_MODEL_IN_FORCE)
	$(PYTHON) scripts/net_estimate_classes.py classes --nets $(RC_DIR)/nets.tsv --estimate $(RC_DIR)/table/estimate.tsv \
	  --units $(RC_DIR)/units.tsv --table $(RC_TABLE) $(if $(RC_MODEL_IN_FORCE),--model $(RC_MODEL_IN_FORCE)) \
	  --report $(RC_DIR)/classes.rpt

# NEIGHBOURHOOD BOUND
# Routed length beside another wire per layer, and the net check's figure if an
# estimate knew that neighbourhood on NEIGHBOUR_LAYERS, or if a spacing rule fixed it there.
NEIGHBOUR_LAYERS ?= M5 M6 M7
NET_NEIGHBOURS = $(PYTHON) scripts/net_neighbours.py bound --nets $(RC_DIR)/nets.tsv --estimate $(RC_DIR)/table/estimate.tsv \
  --table $(RC_TABLE) --model $(RC_MODEL) --layers "$(NEIGHBOUR_LAYERS)"

$(RC_DIR)/neighbours.tsv: $(RC_ROUTED_DB) scripts/net_neighbours.py
	@mkdir -p $(RC_DIR)
	$(OPENROAD) -python -exit scripts/net_neighbours.py measure --db $(RC_ROUTED_DB) --out $@.tmp > $(RC_DIR)/neighbours.log 2>&1 \
	  || (tail -20 $(RC_DIR)/neighbours.log; exit 1)
	@mv $@.tmp $@
	@tail -2 $(RC_DIR)/neighbours.log

net_neighbours: $(RC_DIR)/nets.tsv $(RC_DIR)/table/estimate.tsv $(RC_DIR)/neighbours.tsv $(RC_MODEL)
	$(NET_NEIGHBOURS) --neighbours $(RC_DIR)/neighbours.tsv --report $(RC_DIR)/neighbours.rpt

# The bound must stop when the two files come from different databases (M6 lengths doubled).
net_neighbours_bad: $(RC_DIR)/nets.tsv $(RC_DIR)/table/estimate.tsv $(RC_DIR)/neighbours.tsv $(RC_MODEL)
	@mkdir -p $(RC_DIR)/spoiled
	awk -F '\t' -v OFS='\t' 'NR == 1 { for (i = 1; i <= NF; i++) if ($$i == "length_M6") column = i } \
	  NR > 1 { $$column *= 2 } { print }' $(RC_DIR)/neighbours.tsv > $(RC_DIR)/spoiled/neighbours.tsv
	@if $(NET_NEIGHBOURS) --neighbours $(RC_DIR)/spoiled/neighbours.tsv --report $(RC_DIR)/spoiled/neighbours.rpt \
	  > $(RC_DIR)/spoiled/neighbours.log 2>&1; then echo "the bound passed neighbours of another database"; exit 1; fi
	@grep "^FAIL  routed lengths" $(RC_DIR)/spoiled/neighbours.log
	@echo "the bound stops on neighbours of another database as it should"

# The fitted table through the model, on the fitted table's own estimate.
rc_check_model: $(RC_DIR)/nets.tsv $(RC_DIR)/fit/estimate.tsv $(RC_MODEL)
	@mkdir -p $(RC_DIR)/model
	@status=0; \
	$(PYTHON) scripts/fit_rc.py layers --nets $(RC_DIR)/nets.tsv --table $(RC_FIT_TABLE) --report $(RC_DIR)/model/layers.rpt || status=1; \
	$(PYTHON) scripts/fit_rc.py nets --nets $(RC_DIR)/nets.tsv --estimate $(RC_DIR)/fit/estimate.tsv --label model \
	  --model $(RC_MODEL) --table $(RC_FIT_TABLE) --run "$(RC_RUN)" --report $(RC_DIR)/model/nets.rpt || status=1; \
	exit $$status

# Both checks must fail on the fitted table with M4 capacitance doubled.
$(RC_DIR)/spoiled/table.tcl: $(RC_FIT_TABLE)
	@mkdir -p $(@D)
	awk '$$1 == "set_layer_rc" && $$3 == "M4" { for (i = 1; i < NF; i++) if ($$i == "-capacitance") $$(i + 1) *= 2 } \
	  { print }' $< > $@

rc_bad: $(RC_DIR)/nets.tsv $(RC_DIR)/spoiled/estimate.tsv
	@grep "set_layer_rc -layer M4" $(RC_DIR)/spoiled/table.tcl
	@if $(PYTHON) scripts/fit_rc.py layers --nets $(RC_DIR)/nets.tsv --table $(RC_DIR)/spoiled/table.tcl \
	  --report $(RC_DIR)/spoiled/layers.rpt > /dev/null; then echo "the layer check passed a spoiled table"; exit 1; fi
	@grep "FAIL  layers outside 5%: M4 C +[0-9.]*%$$" $(RC_DIR)/spoiled/layers.rpt
	@if $(PYTHON) scripts/fit_rc.py nets --nets $(RC_DIR)/nets.tsv --estimate $(RC_DIR)/spoiled/estimate.tsv \
	  $(if $(RC_MODEL_IN_FORCE),--model $(RC_MODEL_IN_FORCE) --table $(RC_DIR)/spoiled/table.tcl) \
	  --label spoiled --report $(RC_DIR)/spoiled/nets.rpt > /dev/null; then echo "the net check passed a spoiled table"; exit 1; fi
	@grep "^FAIL .* of nets within" $(RC_DIR)/spoiled/nets.rpt
	@echo "both RC checks fail on the spoiled table as they should"

# SLACK DRIFT
# Each stage is timed at SS with the func constraints, as the stage saw it, and
# sign-off is the final database with the SPEF that sign-off extracted.
DRIFT_DIR ?= $(RC_DIR)/drift
DRIFT_STAGES ?= synth place cts groute
DRIFT_NETLIST ?= build/synth/rebun_oct.v
DRIFT_PLACE_DB ?= build/place/7_placed.odb
DRIFT_CTS_DB ?= build/place/9_cts.odb
DRIFT_GROUTE_DB ?= $(RC_GROUTE_DB)
DRIFT_FINAL_DB ?= $(RC_ROUTED_DB)
DRIFT_SPEF ?= build/signoff/rebun_oct/parasitics/SS.spef
DRIFT_REPORT ?= build/signoff/rebun_oct/report.json
DRIFT_RUN ?= $(DRIFT_FINAL_DB)
DRIFT_MARGINS ?= flow/setup/margins.tcl
DRIFT_WRITE ?= $(DRIFT_MARGINS)
DRIFT_CANDIDATES ?= 25 50 75 100
DRIFT_FLOOR ?= $(DRIFT_MARGINS)
# Drift folders of earlier runs pooled with this one, as RUN=FOLDER.
DRIFT_POOL ?=
# Pooled margins take the worst run's own percentile (worst) or the pooled one raised by the runs' spread.
DRIFT_GUARD ?= worst
IDEAL_CLOCKS ?= 0

# WIRE TABLE FOR SYNTHESIS
# Mean extracted wire of the routed signal nets by fanout. Rewritten only on
# request, and synthesis is timed with it once it is committed.
WIRE_LOAD ?= flow/setup/wire_load.tcl
WIRE_LOAD_IN_FORCE = $(wildcard $(WIRE_LOAD))

wire_load: $(RC_DIR)/nets.tsv
	$(FIT_RC) fanout --db $(RC_ROUTED_DB) --nets $< --write $(WIRE_LOAD) --generator "make wire_load" \
	  --run "$(RC_RUN)" --report $(RC_DIR)/wire_load.rpt

STAGE_SLACKS = SETUP_DIR=$(SETUP_DIR) SDC=$(SDC) THREADS=$(THREADS) IDEAL_CLOCKS=$(IDEAL_CLOCKS) \
  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/stage_slacks.tcl

# drift_stage(stage, input variable, input, SPEF, wire table)
define drift_stage
$(DRIFT_DIR)/$(1).tsv: $(3) $(SETUP_DIR)/setup.tcl $(SDC) scripts/stage_slacks.tcl scripts/wire_load.tcl flow/setup/clock_latency.tcl flow/setup/apply_latency.tcl $(4) $(5)
	@mkdir -p $(DRIFT_DIR)
	STAGE=$(1) $(2)=$(3) SPEF=$(4) WIRE_LOAD=$(5) OUT=$$@ $(STAGE_SLACKS) > $(DRIFT_DIR)/$(1).log 2>&1 \
	  || (tail -20 $(DRIFT_DIR)/$(1).log; exit 1)
	@tail -1 $(DRIFT_DIR)/$(1).log
endef

$(eval $(call drift_stage,synth,NETLIST,$(DRIFT_NETLIST),,$(WIRE_LOAD_IN_FORCE)))
$(eval $(call drift_stage,place,IN_DB,$(DRIFT_PLACE_DB)))
$(eval $(call drift_stage,cts,IN_DB,$(DRIFT_CTS_DB)))
$(eval $(call drift_stage,groute,IN_DB,$(DRIFT_GROUTE_DB)))
$(eval $(call drift_stage,signoff,IN_DB,$(DRIFT_FINAL_DB),$(DRIFT_SPEF)))

# EXPECTED CLOCK LATENCY
# Register groups with the early and late clock latency of the routed run, for
# placement, which times ideal clocks. Rewritten only on request, like the margins.
CLOCK_LATENCY ?= flow/setup/clock_latency.tcl

$(DRIFT_DIR)/signoff_clock_pins.tsv: $(DRIFT_FINAL_DB) $(DRIFT_SPEF) $(SETUP_DIR)/setup.tcl $(SDC) scripts/drift_paths.tcl scripts/stage_slacks.tcl
	@mkdir -p $(DRIFT_DIR)
	STAGE=signoff IN_DB=$(DRIFT_FINAL_DB) SPEF=$(DRIFT_SPEF) OUT=$(DRIFT_DIR)/signoff_pins_slacks.tsv CLOCK_PINS_OUT=$@.tmp \
	  SETUP_DIR=$(SETUP_DIR) SDC=$(SDC) THREADS=$(THREADS) IDEAL_CLOCKS=0 \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/drift_paths.tcl > $(DRIFT_DIR)/clock_pins.log 2>&1 \
	  || (tail -20 $(DRIFT_DIR)/clock_pins.log; exit 1)
	@mv $@.tmp $@

clock_latency: $(DRIFT_DIR)/signoff_clock_pins.tsv scripts/clock_latency.py
	$(PYTHON) scripts/clock_latency.py --signoff $< --target $< --min-max --run "$(DRIFT_RUN)" \
	  --generator "make clock_latency (scripts/clock_latency.py --min-max)" --write $(CLOCK_LATENCY) \
	  --groups $(DRIFT_DIR)/latency_groups.tsv

DRIFT_INPUTS = $(foreach stage,$(DRIFT_STAGES),$(DRIFT_DIR)/$(stage).tsv) $(DRIFT_DIR)/signoff.tsv
SLACK_DRIFT = $(PYTHON) scripts/slack_drift.py $(foreach stage,$(DRIFT_STAGES),--stage $(stage)=$(DRIFT_DIR)/$(stage).tsv) \
  $(if $(DRIFT_REPORT),--signoff-report $(DRIFT_REPORT)) --candidates $(DRIFT_CANDIDATES)

# The margins file is rewritten only on request, as the fitted table is.
margins: $(DRIFT_INPUTS)
	$(SLACK_DRIFT) --signoff $(DRIFT_DIR)/signoff.tsv --write $(DRIFT_WRITE) --generator "make margins" \
	  $(if $(DRIFT_FLOOR),--floor $(DRIFT_FLOOR)) $(foreach run,$(DRIFT_POOL),--pool $(run)) --guard $(DRIFT_GUARD) \
	  --run "$(DRIFT_RUN)" --report $(DRIFT_DIR)/measured.rpt

drift_check: $(DRIFT_INPUTS)
	$(SLACK_DRIFT) --signoff $(DRIFT_DIR)/signoff.tsv --margins $(DRIFT_MARGINS) --report $(DRIFT_DIR)/check.rpt

# The check must fail when sign-off reads a full period worse than the run did.
drift_bad: $(DRIFT_INPUTS)
	@mkdir -p $(DRIFT_DIR)/spoiled
	awk -F '\t' 'NR > 1 { $$2 -= 938 } { print $$1 "\t" $$2 }' $(DRIFT_DIR)/signoff.tsv > $(DRIFT_DIR)/spoiled/signoff.tsv
	@if $(PYTHON) scripts/slack_drift.py $(foreach stage,$(DRIFT_STAGES),--stage $(stage)=$(DRIFT_DIR)/$(stage).tsv) \
	  --signoff $(DRIFT_DIR)/spoiled/signoff.tsv --margins $(DRIFT_MARGINS) --report $(DRIFT_DIR)/spoiled/check.rpt \
	  > /dev/null; then echo "the drift check passed a spoiled sign-off"; exit 1; fi
	@grep "^FAIL" $(DRIFT_DIR)/spoiled/check.rpt
	@echo "the drift check fails on the spoiled sign-off as it should"

# With every wire of the table at zero, synthesis reads as it did without wires, and
# its drift must leave the margins that the good table measured.
drift_bad_wire: $(DRIFT_INPUTS) $(WIRE_LOAD) scripts/wire_load.tcl
	@mkdir -p $(DRIFT_DIR)/spoiled
	$(SLACK_DRIFT) --signoff $(DRIFT_DIR)/signoff.tsv --write $(DRIFT_DIR)/spoiled/margins.tcl --generator "make drift_bad_wire" \
	  --run "$(DRIFT_RUN)" --report $(DRIFT_DIR)/spoiled/measured.rpt > /dev/null
	awk '$$1 == "set" && $$2 != "wire_load(last)" { $$3 = 0 } { print }' $(WIRE_LOAD) > $(DRIFT_DIR)/spoiled/wire_load.tcl
	STAGE=synth NETLIST=$(DRIFT_NETLIST) WIRE_LOAD=$(DRIFT_DIR)/spoiled/wire_load.tcl OUT=$(DRIFT_DIR)/spoiled/synth.tsv \
	  $(STAGE_SLACKS) > $(DRIFT_DIR)/spoiled/synth.log 2>&1 || (tail -20 $(DRIFT_DIR)/spoiled/synth.log; exit 1)
	@if $(PYTHON) scripts/slack_drift.py $(foreach stage,$(DRIFT_STAGES),--stage $(stage)=$(if $(filter synth,$(stage)),$(DRIFT_DIR)/spoiled/synth.tsv,$(DRIFT_DIR)/$(stage).tsv)) \
	  --signoff $(DRIFT_DIR)/signoff.tsv --margins $(DRIFT_DIR)/spoiled/margins.tcl --report $(DRIFT_DIR)/spoiled/wire_check.rpt \
	  > /dev/null; then echo "the drift check passed a spoiled wire table"; exit 1; fi
	@grep "^FAIL.*synth" $(DRIFT_DIR)/spoiled/wire_check.rpt
	@echo "the drift check fails on the spoiled wire table as it should"
