FINAL_DIR ?= build/final
VIEW_DIR ?= $(FINAL_DIR)/views
VIEW_WORK ?= build/views
VIEW_SPOILED ?= $(VIEW_WORK)/spoiled
SIGNOFF_REPORT ?= build/signoff/rebun_oct/report.json
SETUP_DIR ?= build/setup
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
KIT_RC ?= $(PLATFORM_DIR)/setRC.tcl
PYTHON ?= $(or $(PYTHON_EXE),python3)
OPENROAD ?= openroad
STA ?= sta
IDEAL_CLOCKS ?= 0
override VIEW_THREADS := 4

# Flow corners and their sign-off names
VIEW_CORNERS = WC BC TC
SIGNOFF_CORNERS = WC=SS BC=FF TC=TT
VIEW_MODES = func shift

# The read-back slack must equal sign-off's within this. Both read the same extraction and
# the same resolved constraints and agreed to 0.001 ps, while a lost derate, load or net
# moves a path by several ps. An extraction with other via resistances moved a port's hold
# by 4.2 ps through the reference register of its budget.
SLACK_TOLERANCE_PS = 1.0

# The model is written without derates, so its setup and hold must equal the block's own
# timing without them. Its clock-to-output tables add a load through the driver alone and
# leave out the output wire, which made the delay-cell drivers of rec_data up to 14.4 ps
# fast at SS. A model of another corner is 60 ps or more away.
CHECK_TOLERANCE_PS = 0.5
OUTPUT_TOLERANCE_PS = 20

# CLOCK GATES
# The kit's clock gates pass the clock only "when" ENA or SE is high, and OpenSTA disables
# the arc once case analysis holds SE at 1. Every register behind a gate would then go
# unclocked in shift mode, so the views are written and read back with run-time copies of
# the sequential libraries without that condition.
VIEW_LIBERTY = $(VIEW_WORK)/liberty
VIEW_SEQ_LIBS = $(addprefix $(VIEW_LIBERTY)/,$(notdir $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_*VT_*.lib)))

$(VIEW_LIBERTY)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed '/^ *when : "(ENA) + (!ENA \* SE)";$$/d' $< > $@.tmp
	@! cmp -s $< $@.tmp
	@mv $@.tmp $@

VIEW_LOGS = $(VIEW_WORK)/logs
VIEW_CHECKS = $(VIEW_WORK)/readback
VIEW_SCRIPT = flow/stages/views.tcl
READBACK = scripts/views_readback.tcl
VIEW_INPUTS = $(FINAL_DIR)/rebun_oct.odb $(VIEW_SCRIPT) flow/stages/load.tcl $(SETUP_DIR)/setup.tcl $(VIEW_SEQ_LIBS)
VIEW_ENV = SETUP_DIR=$(SETUP_DIR) VIEW_LIBERTY=$(VIEW_LIBERTY) REPORT_DIR=$(VIEW_LOGS) FINAL_DIR=$(FINAL_DIR) VIEW_DIR=$(VIEW_DIR) \
  IDEAL_CLOCKS=$(IDEAL_CLOCKS) THREADS=$(VIEW_THREADS)

VIEWS = $(VIEW_DIR)/rebun_oct.lef $(VIEW_DIR)/rebun_oct.v $(VIEW_DIR)/rebun_oct.gds \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/rebun_oct_$(corner).lib $(VIEW_DIR)/rebun_oct_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/rebun_oct_$(mode)_$(corner).sdc))

# SESSIONS
# timed(log name, command), for every session of the views and their read-back
define timed
	@mkdir -p $(VIEW_LOGS)
	@/usr/bin/time -f "$(1) %e s %M kB" -o $(VIEW_LOGS)/$(1).time env $(2) > $(VIEW_LOGS)/$(1).log 2>&1 \
	  || (tail -30 $(VIEW_LOGS)/$(1).log; exit 1)
	@cat $(VIEW_LOGS)/$(1).time
endef

# view_session(log name, settings), which leaves no view behind when it fails
define view_session
	@mkdir -p $(VIEW_DIR) $(VIEW_LOGS)
	@$(VIEW_ENV) $(2) /usr/bin/time -f "$(1) %e s %M kB" -o $(VIEW_LOGS)/$(1).time \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(VIEW_THREADS) $(VIEW_SCRIPT) > $(VIEW_LOGS)/$(1).log 2>&1 \
	  || (rm -f $@; tail -30 $(VIEW_LOGS)/$(1).log; exit 1)
	@test -s $@
	@cat $(VIEW_LOGS)/$(1).time
endef

# ABSTRACT
$(VIEW_DIR)/rebun_oct.lef: $(VIEW_INPUTS)
	$(call view_session,view_abstract,VIEW=abstract)

# PARASITICS
# Extracted again at the kit's via resistances, as sign-off extracts. The finishing stage's
# SPEF carries the fitted RC table's vias, and the constraints and models of every corner
# are written from this one.
$(VIEW_DIR)/rebun_oct_%.spef: $(VIEW_INPUTS) $(RCX_RULES) $(KIT_RC)
	$(call view_session,view_parasitics_$*,VIEW=parasitics VIEW_CORNER=$* RCX_RULES=$(RCX_RULES) KIT_RC=$(KIT_RC))

# TIMING MODELS
# The models are written from the functional SDC without its driving cells, which every arc
# would count, and without its loads. A load stays in the parasitics' reduced model after
# the model writer takes it away, so the clock-to-output tables would count it twice.
MODEL_SDC = $(VIEW_WORK)/model_func.sdc
$(MODEL_SDC): constraints/func.sdc
	@mkdir -p $(@D)
	grep -Ev '^[[:space:]]*(set_driving_cell|set_load)[[:space:]]' $< > $@
	@! grep -Eq 'set_driving_cell|set_load' $@

$(VIEW_DIR)/rebun_oct_%.lib: $(VIEW_INPUTS) $(VIEW_DIR)/rebun_oct_%.spef $(MODEL_SDC)
	$(call view_session,view_timing_$*,VIEW=timing VIEW_CORNER=$* SDC=$(MODEL_SDC))

# CONSTRAINTS
# One SDC for each mode and corner, since the port budgets count from the mean clock
# arrival of that corner.
define constraints_view
$(VIEW_DIR)/rebun_oct_$(1)_$(2).sdc: $(VIEW_INPUTS) $(VIEW_DIR)/rebun_oct_$(2).spef constraints/$(1).sdc
	$$(call view_session,view_constraints_$(1)_$(2),VIEW=constraints VIEW_MODE=$(1) VIEW_CORNER=$(2) SDC=constraints/$(1).sdc)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call constraints_view,$(mode),$(corner)))))

# COPIES
# The GDS is the finishing stage's own stream, with the kit's cells merged in and the fake
# macros left empty.
$(VIEW_DIR)/rebun_oct.v: $(FINAL_DIR)/rebun_oct.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/rebun_oct.gds: $(FINAL_DIR)/rebun_oct.gds
	@mkdir -p $(@D)
	cp $< $@

# READ-BACK
# The abstract and each model in OpenROAD, in a one-instance top
READBACK_ABSTRACT = SETUP_DIR=$(SETUP_DIR) READBACK=abstract TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

$(VIEW_CHECKS)/abstract_%.rpt: $(VIEW_DIR)/rebun_oct.lef $(VIEW_DIR)/rebun_oct_%.lib $(READBACK) $(SETUP_DIR)/setup.tcl
	@mkdir -p $(VIEW_CHECKS)/abstract_$*
	$(call timed,readback_abstract_$*,$(READBACK_ABSTRACT) LEF=$(VIEW_DIR)/rebun_oct.lef LIB=$(VIEW_DIR)/rebun_oct_$*.lib \
	  WORK_DIR=$(VIEW_CHECKS)/abstract_$* REPORT=$@.tmp \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(VIEW_THREADS) $(READBACK))
	@mv $@.tmp $@
	@cat $@

# The netlist with its SPEF and SDC in OpenSTA, one mode and corner a session
define slack_readback
$(VIEW_CHECKS)/slack_$(1)_$(2).tsv: $(VIEW_DIR)/rebun_oct.v $(VIEW_DIR)/rebun_oct_$(2).spef $(VIEW_DIR)/rebun_oct_$(1)_$(2).sdc \
  $(READBACK) $(SETUP_DIR)/setup.tcl $(VIEW_SEQ_LIBS)
	@mkdir -p $(VIEW_CHECKS)
	$$(call timed,readback_slack_$(1)_$(2),SETUP_DIR=$(SETUP_DIR) VIEW_LIBERTY=$(VIEW_LIBERTY) READBACK=slack MODE=$(1) CORNER=$(2) \
	  NETLIST=$(VIEW_DIR)/rebun_oct.v SPEF=$(VIEW_DIR)/rebun_oct_$(2).spef SDC=$(VIEW_DIR)/rebun_oct_$(1)_$(2).sdc \
	  REPORT=$$@.tmp $(STA) -no_init -no_splash -exit -threads $(VIEW_THREADS) $(READBACK))
	@mv $$@.tmp $$@
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call slack_readback,$(mode),$(corner)))))

SLACK_RESULTS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECKS)/slack_$(mode)_$(corner).tsv))
COMPARE_SLACK = $(PYTHON) scripts/compare_slack.py --odb $(FINAL_DIR)/rebun_oct.odb \
  --corners $(SIGNOFF_CORNERS) --tolerance-ps $(SLACK_TOLERANCE_PS)

$(VIEW_CHECKS)/slack.txt: $(SLACK_RESULTS) scripts/compare_slack.py $(SIGNOFF_REPORT)
	$(COMPARE_SLACK) --report $(SIGNOFF_REPORT) --out $@.tmp $(SLACK_RESULTS)
	@mv $@.tmp $@

# The block's own timing at the stream ports, in the model's SDC with the loads kept
PORTS_SDC = $(VIEW_WORK)/ports_func.sdc
$(PORTS_SDC): constraints/func.sdc
	@mkdir -p $(@D)
	grep -Ev '^[[:space:]]*set_driving_cell[[:space:]]' $< > $@
	@! grep -q set_driving_cell $@

$(VIEW_CHECKS)/ports_%.tsv: $(VIEW_DIR)/rebun_oct.v $(VIEW_DIR)/rebun_oct_%.spef $(PORTS_SDC) $(READBACK) $(SETUP_DIR)/setup.tcl $(VIEW_SEQ_LIBS)
	@mkdir -p $(VIEW_CHECKS)
	$(call timed,readback_ports_$*,SETUP_DIR=$(SETUP_DIR) VIEW_LIBERTY=$(VIEW_LIBERTY) READBACK=ports CORNER=$* NETLIST=$(VIEW_DIR)/rebun_oct.v \
	  SPEF=$(VIEW_DIR)/rebun_oct_$*.spef SDC=$(PORTS_SDC) REPORT=$@.tmp \
	  $(STA) -no_init -no_splash -exit -threads $(VIEW_THREADS) $(READBACK))
	@mv $@.tmp $@

COMPARE_ARCS = $(PYTHON) scripts/compare_arcs.py --check-tolerance-ps $(CHECK_TOLERANCE_PS) \
  --output-tolerance-ps $(OUTPUT_TOLERANCE_PS)

$(VIEW_CHECKS)/arcs.txt: $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/rebun_oct_$(corner).lib $(VIEW_CHECKS)/ports_$(corner).tsv) \
  scripts/compare_arcs.py
	$(COMPARE_ARCS) --corners $(SIGNOFF_CORNERS) --lib $(foreach corner,$(VIEW_CORNERS),$(corner)=$(VIEW_DIR)/rebun_oct_$(corner).lib) \
	  --block $(foreach corner,$(VIEW_CORNERS),$(corner)=$(VIEW_CHECKS)/ports_$(corner).tsv) \
	  --table $(VIEW_CHECKS)/arcs.tsv --out $@.tmp
	@mv $@.tmp $@

# SPOILED VIEWS
# Each read-back must fail on its own spoiled copy: an abstract without its VDD pin, a model
# without arcs, an SDC that lost its derates, sign-off figures of another database, and a
# model whose arcs name the wrong clock.
views_bad: $(VIEW_DIR)/rebun_oct.lef $(VIEW_DIR)/rebun_oct_WC.lib $(VIEW_DIR)/rebun_oct.v $(VIEW_DIR)/rebun_oct_WC.spef \
  $(VIEW_DIR)/rebun_oct_func_WC.sdc $(VIEW_CHECKS)/slack_func_WC.tsv $(VIEW_CHECKS)/ports_WC.tsv $(SIGNOFF_REPORT)
	@rm -rf $(VIEW_SPOILED)
	@mkdir -p $(VIEW_SPOILED)/abstract_lef $(VIEW_SPOILED)/abstract_lib
	sed '/^  PIN VDD$$/,/^  END VDD$$/d' $(VIEW_DIR)/rebun_oct.lef > $(VIEW_SPOILED)/rebun_oct.lef
	sed '/^      timing() {$$/,/^      }$$/d' $(VIEW_DIR)/rebun_oct_WC.lib > $(VIEW_SPOILED)/rebun_oct_WC.lib
	sed '/set_timing_derate/d' $(VIEW_DIR)/rebun_oct_func_WC.sdc > $(VIEW_SPOILED)/rebun_oct_func_WC.sdc
	sed 's/related_pin : "core_clk"/related_pin : "ring_clk"/' $(VIEW_DIR)/rebun_oct_WC.lib > $(VIEW_SPOILED)/clock_WC.lib
	@if $(READBACK_ABSTRACT) LEF=$(VIEW_SPOILED)/rebun_oct.lef LIB=$(VIEW_DIR)/rebun_oct_WC.lib \
	  WORK_DIR=$(VIEW_SPOILED)/abstract_lef REPORT=$(VIEW_SPOILED)/abstract_lef.rpt \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(VIEW_THREADS) $(READBACK) > $(VIEW_SPOILED)/abstract_lef.log 2>&1; then \
	  echo "the abstract read-back passed an abstract without VDD"; exit 1; fi
	@grep "FAIL  no supply pin VDD" $(VIEW_SPOILED)/abstract_lef.log
	@if $(READBACK_ABSTRACT) LEF=$(VIEW_DIR)/rebun_oct.lef LIB=$(VIEW_SPOILED)/rebun_oct_WC.lib \
	  WORK_DIR=$(VIEW_SPOILED)/abstract_lib REPORT=$(VIEW_SPOILED)/abstract_lib.rpt \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(VIEW_THREADS) $(READBACK) > $(VIEW_SPOILED)/abstract_lib.log 2>&1; then \
	  echo "the abstract read-back passed a model without arcs"; exit 1; fi
	@grep "FAIL  the timing model has no arcs" $(VIEW_SPOILED)/abstract_lib.log
	SETUP_DIR=$(SETUP_DIR) VIEW_LIBERTY=$(VIEW_LIBERTY) READBACK=slack MODE=func CORNER=WC NETLIST=$(VIEW_DIR)/rebun_oct.v \
	  SPEF=$(VIEW_DIR)/rebun_oct_WC.spef SDC=$(VIEW_SPOILED)/rebun_oct_func_WC.sdc REPORT=$(VIEW_SPOILED)/slack_func_WC.tsv \
	  $(STA) -no_init -no_splash -exit -threads $(VIEW_THREADS) $(READBACK) > $(VIEW_SPOILED)/slack_func_WC.log 2>&1
	@if $(COMPARE_SLACK) --report $(SIGNOFF_REPORT) --out $(VIEW_SPOILED)/slack.txt $(VIEW_SPOILED)/slack_func_WC.tsv; then \
	  echo "the slack comparison passed an SDC without derates"; exit 1; fi
	@grep -q "FAIL  setup at SS in func" $(VIEW_SPOILED)/slack.txt
	sed -E 's/("[^"]*rebun_oct\.odb": ")[0-9a-f]+/\1spoiled/' $(SIGNOFF_REPORT) > $(VIEW_SPOILED)/report.json
	@if $(COMPARE_SLACK) --report $(VIEW_SPOILED)/report.json --out $(VIEW_SPOILED)/slack_report.txt \
	  $(VIEW_CHECKS)/slack_func_WC.tsv > /dev/null; then \
	  echo "the slack comparison passed figures of another database"; exit 1; fi
	@grep "FAIL  .* was made from another database" $(VIEW_SPOILED)/slack_report.txt
	@if $(COMPARE_ARCS) --corners WC=SS --lib WC=$(VIEW_SPOILED)/clock_WC.lib --block WC=$(VIEW_CHECKS)/ports_WC.tsv \
	  --table $(VIEW_SPOILED)/arcs.tsv --out $(VIEW_SPOILED)/arcs.txt > /dev/null; then \
	  echo "the arc comparison passed a model against the wrong clock"; exit 1; fi
	@grep -m3 "FAIL" $(VIEW_SPOILED)/arcs.txt
	@echo "every read-back of the views fails on its spoiled copy as it should"

# TARGETS
.PHONY: views views_check views_bad
views: $(VIEWS)
	@cat $(VIEW_LOGS)/view_*.time

views_check: $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECKS)/abstract_$(corner).rpt) $(VIEW_CHECKS)/slack.txt $(VIEW_CHECKS)/arcs.txt
	@cat $(VIEW_CHECKS)/slack.txt $(VIEW_CHECKS)/arcs.txt
	@cat $(VIEW_LOGS)/readback_*.time
