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

# The kit's table keeps its own name once the fitted table stands in rc.tcl.
RC_KIT_TABLE ?= $(firstword $(wildcard $(SETUP_DIR)/rc_kit.tcl) $(SETUP_DIR)/rc.tcl)

FIT_RC = $(OPENROAD) -python -exit scripts/fit_rc.py

.PHONY: rc_fit rc_check rc_check_kit rc_check_fit rc_bad margins drift_check drift_bad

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

# TABLE CHECKS
# rc_judge(label, table): per-layer deviation within 5%, and nine in ten nets over
# 20 um with their global-route estimate within 10% of extraction.
define rc_judge
$(RC_DIR)/$(1)/estimate.tsv: $(2) $(RC_GROUTE_DB) scripts/fit_rc.py
	@mkdir -p $(RC_DIR)/$(1)
	$(FIT_RC) estimate --setup $(SETUP_DIR) --db $(RC_GROUTE_DB) --table $(2) --threads $(THREADS) \
	  --spef-out $(RC_DIR)/$(1)/estimate.spef --out $$@.tmp > $(RC_DIR)/$(1)/estimate.log 2>&1 \
	  || (tail -20 $(RC_DIR)/$(1)/estimate.log; exit 1)
	@mv $$@.tmp $$@

rc_check_$(1): $(RC_DIR)/nets.tsv $(RC_DIR)/$(1)/estimate.tsv
	@status=0; \
	$(PYTHON) scripts/fit_rc.py layers --nets $(RC_DIR)/nets.tsv --table $(2) --report $(RC_DIR)/$(1)/layers.rpt || status=1; \
	$(PYTHON) scripts/fit_rc.py nets --nets $(RC_DIR)/nets.tsv --estimate $(RC_DIR)/$(1)/estimate.tsv --label $(1) \
	  --report $(RC_DIR)/$(1)/nets.rpt || status=1; \
	exit $$$$status
endef

$(eval $(call rc_judge,kit,$(RC_KIT_TABLE)))
$(eval $(call rc_judge,fit,$(RC_FIT_TABLE)))
$(eval $(call rc_judge,table,$(RC_TABLE)))
$(eval $(call rc_judge,spoiled,$(RC_DIR)/spoiled/table.tcl))

rc_check: rc_check_table

# Both checks must fail on the fitted table with M4 capacitance doubled.
$(RC_DIR)/spoiled/table.tcl: $(RC_FIT_TABLE)
	@mkdir -p $(@D)
	awk '$$1 == "set_layer_rc" && $$3 == "M4" { for (i = 1; i < NF; i++) if ($$i == "-capacitance") $$(i + 1) *= 2 } \
	  { print }' $< > $@

rc_bad: $(RC_DIR)/nets.tsv $(RC_DIR)/spoiled/estimate.tsv
	@grep "set_layer_rc -layer M4" $(RC_DIR)/spoiled/table.tcl
	@if $(PYTHON) scripts/fit_rc.py layers --nets $(RC_DIR)/nets.tsv --table $(RC_DIR)/spoiled/table.tcl \
	  --report $(RC_DIR)/spoiled/layers.rpt > /dev/null; then echo "the layer check passed a spoiled table"; exit 1; fi
	@grep "FAIL  layers outside 5%: M4 C +100.0%" $(RC_DIR)/spoiled/layers.rpt
	@if $(PYTHON) scripts/fit_rc.py nets --nets $(RC_DIR)/nets.tsv --estimate $(RC_DIR)/spoiled/estimate.tsv \
	  --label spoiled --report $(RC_DIR)/spoiled/nets.rpt > /dev/null; then echo "the net check passed a spoiled table"; exit 1; fi
	@grep "^FAIL" $(RC_DIR)/spoiled/nets.rpt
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
IDEAL_CLOCKS ?= 0

STAGE_SLACKS = SETUP_DIR=$(SETUP_DIR) SDC=$(SDC) THREADS=$(THREADS) IDEAL_CLOCKS=$(IDEAL_CLOCKS) \
  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/stage_slacks.tcl

# drift_stage(stage, input variable, input)
define drift_stage
$(DRIFT_DIR)/$(1).tsv: $(3) $(SETUP_DIR)/setup.tcl $(SDC) scripts/stage_slacks.tcl $(4)
	@mkdir -p $(DRIFT_DIR)
	STAGE=$(1) $(2)=$(3) SPEF=$(4) OUT=$$@ $(STAGE_SLACKS) > $(DRIFT_DIR)/$(1).log 2>&1 \
	  || (tail -20 $(DRIFT_DIR)/$(1).log; exit 1)
	@tail -1 $(DRIFT_DIR)/$(1).log
endef

$(eval $(call drift_stage,synth,NETLIST,$(DRIFT_NETLIST)))
$(eval $(call drift_stage,place,IN_DB,$(DRIFT_PLACE_DB)))
$(eval $(call drift_stage,cts,IN_DB,$(DRIFT_CTS_DB)))
$(eval $(call drift_stage,groute,IN_DB,$(DRIFT_GROUTE_DB)))
$(eval $(call drift_stage,signoff,IN_DB,$(DRIFT_FINAL_DB),$(DRIFT_SPEF)))

DRIFT_INPUTS = $(foreach stage,$(DRIFT_STAGES),$(DRIFT_DIR)/$(stage).tsv) $(DRIFT_DIR)/signoff.tsv
SLACK_DRIFT = $(PYTHON) scripts/slack_drift.py $(foreach stage,$(DRIFT_STAGES),--stage $(stage)=$(DRIFT_DIR)/$(stage).tsv) \
  $(if $(DRIFT_REPORT),--signoff-report $(DRIFT_REPORT))

# The margins file is rewritten only on request, as the fitted table is.
margins: $(DRIFT_INPUTS)
	$(SLACK_DRIFT) --signoff $(DRIFT_DIR)/signoff.tsv --write $(DRIFT_WRITE) --generator "make margins" \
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
