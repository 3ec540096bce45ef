ROUTE_DIR ?= build/route
CTS_DB ?= build/place/9_cts.odb
FINAL_DIR ?= build/final
override DROUTE_THREADS := 8

# Both are for development runs on a placed database and stay 0 otherwise. ALLOW_OVERFLOW=1
# lets global routing go on with overflow, and IDEAL_CLOCKS=1 times a database that has no
# clock tree with ideal clocks.
ALLOW_OVERFLOW ?= 0
IDEAL_CLOCKS ?= 0
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= $(or $(PYTHON_EXE),python3)
FLOW_VT ?= RVT LVT SLVT

RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
KIT_RC = $(PLATFORM_DIR)/setRC.tcl
ROUTE_ENV = $(strip SETUP_DIR=$(SETUP_DIR) SDC=$(SDC) REPORT_DIR=$(ROUTE_DIR)/reports FINAL_DIR=$(FINAL_DIR) \
  RCX_RULES=$(RCX_RULES) KIT_RC=$(KIT_RC) ALLOW_OVERFLOW=$(ALLOW_OVERFLOW) IDEAL_CLOCKS=$(IDEAL_CLOCKS) $(GRADE_ENV))

# CONTENT CHECKSUMS
ROUTE_SUMS = $(ROUTE_DIR)/sums
route_sum = $(ROUTE_SUMS)/$(subst /,@@,$(1)).md5
route_sums_of = $(foreach f,$(1),$(call route_sum,$(f)))

$(ROUTE_SUMS)/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(subst @@,/,$*) | cmp -s - $@ || md5sum $(subst @@,/,$*) > $@

$(ROUTE_SUMS)/settings.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(ROUTE_ENV) THREADS=$(STAGE_THREADS) DROUTE_THREADS=$(DROUTE_THREADS)' | cmp -s - $@ \
	  || echo '$(ROUTE_ENV) THREADS=$(STAGE_THREADS) DROUTE_THREADS=$(DROUTE_THREADS)' > $@

# STAGES
ROUTE_COMMON = $(STAGE_DIR)/load.tcl $(SETUP_DIR)/setup.tcl $(SETUP_DIR)/rc.tcl $(SDC)

# route_stage(database, script, previous database, threads, other inputs)
define route_stage
$(foreach f,$(ROUTE_COMMON) $(STAGE_DIR)/$(2).tcl $(3) $(5),$(eval $(call route_sum,$(f)): $(f)))
$(ROUTE_DIR)/$(1).odb: $(ROUTE_SUMS)/settings.txt $(call route_sums_of,$(ROUTE_COMMON) $(STAGE_DIR)/$(2).tcl $(3) $(5))
	@mkdir -p $(ROUTE_DIR)/logs $(ROUTE_DIR)/reports
	@echo "stage $(1)"
	@$(ROUTE_ENV) THREADS=$(4) IN_DB=$(3) OUT_DB=$$@.tmp /usr/bin/time -f "$(1) %e s %M kB" -o $(ROUTE_DIR)/logs/$(1).time \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(4) $(STAGE_DIR)/$(2).tcl > $(ROUTE_DIR)/logs/$(1).log 2>&1 \
	  || (tail -30 $(ROUTE_DIR)/logs/$(1).log; exit 1)
	@mv $$@.tmp $$@
	@cat $(ROUTE_DIR)/logs/$(1).time
endef

$(eval $(call route_stage,10_groute,groute,$(CTS_DB),$(STAGE_THREADS),$(MARGINS_FILE) $(STAGE_DIR)/macro_skew.tcl))
$(eval $(call route_stage,11_droute,droute,$(ROUTE_DIR)/10_groute.odb,$(DROUTE_THREADS),))
# ECO
# Repair on extracted parasitics. Extraction runs in a session of its own, because it
# drops the router's patches from the database that it reads.
ECO_SPEF = $(ROUTE_DIR)/reports/eco_before.spef
$(foreach f,$(STAGE_DIR)/extract.tcl $(STAGE_DIR)/eco.tcl $(STAGE_DIR)/eco_route.tcl $(STAGE_DIR)/clock_balance.tcl $(ROUTE_DIR)/11_droute.odb $(KIT_RC),$(eval $(call route_sum,$(f)): $(f)))
$(ROUTE_DIR)/12_eco.odb: $(ROUTE_SUMS)/settings.txt $(call route_sums_of,$(ROUTE_COMMON) $(STAGE_DIR)/extract.tcl $(STAGE_DIR)/eco.tcl $(STAGE_DIR)/eco_route.tcl $(STAGE_DIR)/clock_balance.tcl $(ROUTE_DIR)/11_droute.odb $(KIT_RC))
	@mkdir -p $(ROUTE_DIR)/logs $(ROUTE_DIR)/reports
	@echo "stage 12_eco"
	@$(ROUTE_ENV) THREADS=$(STAGE_THREADS) IN_DB=$(ROUTE_DIR)/11_droute.odb SPEF_OUT=$(ECO_SPEF) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(STAGE_THREADS) $(STAGE_DIR)/extract.tcl > $(ROUTE_DIR)/logs/12_eco_extract.log 2>&1 \
	  || (tail -30 $(ROUTE_DIR)/logs/12_eco_extract.log; exit 1)
	@$(ROUTE_ENV) THREADS=$(STAGE_THREADS) IN_DB=$(ROUTE_DIR)/11_droute.odb ECO_SPEF=$(ECO_SPEF) OUT_DB=$@.tmp \
	  /usr/bin/time -f "12_eco %e s %M kB" -o $(ROUTE_DIR)/logs/12_eco.time \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(STAGE_THREADS) $(STAGE_DIR)/eco.tcl > $(ROUTE_DIR)/logs/12_eco.log 2>&1 \
	  || (tail -30 $(ROUTE_DIR)/logs/12_eco.log; exit 1)
	@if [ -f $(ROUTE_DIR)/reports/eco_route_all.txt ]; then \
	  $(ROUTE_ENV) THREADS=$(DROUTE_THREADS) IN_DB=$@.tmp OUT_DB=$@.tmp \
	  /usr/bin/time -f "12_eco_route %e s %M kB" -o $(ROUTE_DIR)/logs/12_eco_route.time \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(DROUTE_THREADS) $(STAGE_DIR)/eco_route.tcl \
	  > $(ROUTE_DIR)/logs/12_eco_route.log 2>&1 || (tail -30 $(ROUTE_DIR)/logs/12_eco_route.log; exit 1); \
	  cat $(ROUTE_DIR)/logs/12_eco_route.time; fi
	@mv $@.tmp $@
	@cat $(ROUTE_DIR)/logs/12_eco.time

# SECOND REPAIR ROUND
# The repair's own route moves the parasitics that it worked from (route_13's full route:
# FF hold from +5.4 to -1.9 ps), so the repair runs once more on the extraction of its own
# result, in reports/eco2 (route_14, after an incremental route: 9 cells, 7 of them clock
# skew buffers). Its own route must stay incremental, because a full route would move the
# parasitics again.
ECO2_REPORTS = $(ROUTE_DIR)/reports/eco2
$(eval $(call route_sum,$(ROUTE_DIR)/12_eco.odb): $(ROUTE_DIR)/12_eco.odb)
$(ROUTE_DIR)/12_eco2.odb: $(ROUTE_SUMS)/settings.txt $(call route_sums_of,$(ROUTE_COMMON) $(STAGE_DIR)/extract.tcl $(STAGE_DIR)/eco.tcl $(STAGE_DIR)/clock_balance.tcl $(ROUTE_DIR)/12_eco.odb $(KIT_RC))
	@mkdir -p $(ROUTE_DIR)/logs $(ECO2_REPORTS)
	@echo "stage 12_eco2"
	@$(ROUTE_ENV) REPORT_DIR=$(ECO2_REPORTS) THREADS=$(STAGE_THREADS) IN_DB=$(ROUTE_DIR)/12_eco.odb SPEF_OUT=$(ECO2_REPORTS)/eco_before.spef \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(STAGE_THREADS) $(STAGE_DIR)/extract.tcl > $(ROUTE_DIR)/logs/12_eco2_extract.log 2>&1 \
	  || (tail -30 $(ROUTE_DIR)/logs/12_eco2_extract.log; exit 1)
	@$(ROUTE_ENV) REPORT_DIR=$(ECO2_REPORTS) THREADS=$(STAGE_THREADS) IN_DB=$(ROUTE_DIR)/12_eco.odb ECO_SPEF=$(ECO2_REPORTS)/eco_before.spef OUT_DB=$@.tmp \
	  /usr/bin/time -f "12_eco2 %e s %M kB" -o $(ROUTE_DIR)/logs/12_eco2.time \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(STAGE_THREADS) $(STAGE_DIR)/eco.tcl > $(ROUTE_DIR)/logs/12_eco2.log 2>&1 \
	  || (tail -30 $(ROUTE_DIR)/logs/12_eco2.log; exit 1)
	@if [ -f $(ECO2_REPORTS)/eco_route_all.txt ]; then \
	  echo "the second repair round's route stopped or left markers ($(ECO2_REPORTS)/eco_route_all.txt)"; exit 1; fi
	@mv $@.tmp $@
	@cat $(ROUTE_DIR)/logs/12_eco2.time

$(eval $(call route_stage,13_finish,finish,$(ROUTE_DIR)/12_eco2.odb,$(STAGE_THREADS),$(RCX_RULES) $(KIT_RC)))

# The stage must stop on a spoiled run that overflows, with overflow not allowed.
groute_bad: $(CTS_DB) $(STAGE_DIR)/groute.tcl
	@mkdir -p $(ROUTE_DIR)/groute_bad $(ROUTE_DIR)/logs
	@rm -f $(ROUTE_DIR)/groute_bad/spoiled.odb
	@if $(ROUTE_ENV) ALLOW_OVERFLOW=0 GROUTE_SPOIL=1 REPORT_DIR=$(ROUTE_DIR)/groute_bad THREADS=$(STAGE_THREADS) \
	  IN_DB=$(CTS_DB) OUT_DB=$(ROUTE_DIR)/groute_bad/spoiled.odb \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(STAGE_THREADS) $(STAGE_DIR)/groute.tcl \
	  > $(ROUTE_DIR)/logs/groute_bad.log 2>&1; then echo "global routing passed a spoiled run"; exit 1; fi
	@grep -q "ERROR FLW-0022" $(ROUTE_DIR)/logs/groute_bad.log
	@test ! -e $(ROUTE_DIR)/groute_bad/spoiled.odb
	@cat $(ROUTE_DIR)/groute_bad/groute_overflow.rpt
	@echo "global routing stops on overflow as it should"

# FINAL DATABASE
# The finishing stage writes the DEF, netlist, SDC and SPEF beside its database.
FINAL_CORNERS = WC BC TC
FINAL_FILES = $(FINAL_DIR)/rebun_oct.def $(FINAL_DIR)/rebun_oct.v $(FINAL_DIR)/rebun_oct.sdc \
  $(foreach corner,$(FINAL_CORNERS),$(FINAL_DIR)/rebun_oct_$(corner).spef)

$(FINAL_DIR)/rebun_oct.odb: $(ROUTE_DIR)/13_finish.odb
	cp $< $@

$(FINAL_FILES): $(ROUTE_DIR)/13_finish.odb
	@test -s $@

# GDS
# Kit cells come from their own GDS as instances. The fake macros have no layout and
# stay empty, so they are black boxes at sign-off.
CELL_GDS = $(foreach vt,$(patsubst %VT,%,$(FLOW_VT)),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_EMPTY_CELLS = fake.*

$(FINAL_DIR)/rebun_oct.gds: $(FINAL_DIR)/rebun_oct.def $(STAGE_DIR)/gds.py $(SETUP_DIR)/tech.lef $(SETUP_DIR)/lefs.txt
	@mkdir -p $(ROUTE_DIR)/logs
	/usr/bin/time -f "gds %e s %M kB" -o $(ROUTE_DIR)/logs/gds.time \
	  $(PYTHON) $(STAGE_DIR)/gds.py --def $(FINAL_DIR)/rebun_oct.def --top rebun_oct \
	  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt --tech-lef $(SETUP_DIR)/tech.lef --lef-list $(SETUP_DIR)/lefs.txt \
	  --gds $(CELL_GDS) --allow-empty '$(GDS_EMPTY_CELLS)' --out $@.tmp > $(ROUTE_DIR)/logs/gds.log 2>&1 \
	  || (tail -30 $(ROUTE_DIR)/logs/gds.log; exit 1)
	@mv $@.tmp $@
	@tail -3 $(ROUTE_DIR)/logs/gds.log
	@cat $(ROUTE_DIR)/logs/gds.time

# The stream check must fail on a technology LEF without its vias and on a missing cell
# library, with no cell allowed to stay empty.
GDS_BAD_LEF = $(ROUTE_DIR)/gds_bad_tech.lef

gds_bad: $(FINAL_DIR)/rebun_oct.def $(STAGE_DIR)/gds.py
	@mkdir -p $(ROUTE_DIR)/logs
	@rm -f $(ROUTE_DIR)/gds_bad.gds
	sed '/^VIA /,/^END VIA/d' $(SETUP_DIR)/tech.lef > $(GDS_BAD_LEF)
	@if $(PYTHON) $(STAGE_DIR)/gds.py --def $(FINAL_DIR)/rebun_oct.def --top rebun_oct \
	  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt --tech-lef $(GDS_BAD_LEF) --lef-list $(SETUP_DIR)/lefs.txt \
	  --gds $(firstword $(CELL_GDS)) --out $(ROUTE_DIR)/gds_bad.gds > $(ROUTE_DIR)/logs/gds_bad.log 2>&1; then \
	  echo "the stream check passed a spoiled input"; exit 1; fi
	@grep -q "ERROR via .* is used in the DEF but defined nowhere" $(ROUTE_DIR)/logs/gds_bad.log
	@grep -q "ERROR cell .*_ASAP7_75t_L has no layout" $(ROUTE_DIR)/logs/gds_bad.log
	@grep -q "ERROR cell fakeram_256x64 has no layout" $(ROUTE_DIR)/logs/gds_bad.log
	@test ! -e $(ROUTE_DIR)/gds_bad.gds
	@echo "the stream check fails on the spoiled inputs as it should"

# TARGETS
.PHONY: groute groute_bad droute eco finish gds gds_bad route
groute: $(ROUTE_DIR)/10_groute.odb

droute: $(ROUTE_DIR)/11_droute.odb

eco: $(ROUTE_DIR)/12_eco2.odb

finish: $(FINAL_DIR)/rebun_oct.odb $(FINAL_FILES)

gds: $(FINAL_DIR)/rebun_oct.gds


route: finish gds views
