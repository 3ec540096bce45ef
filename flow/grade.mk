# 1.2 GHZ SPEED GRADE rebun_oct_1200
# Release 1.5's function (the patched copy that make eco1-src builds) synthesized and laid out afresh at
# 0.833 ns on release 1.5's outline and pins. The grade runs the base's stage scripts and make rules in a
# folder of its own; its differences are the core period, which the constraints take from CORE_PERIOD,
# and its own margins and expected clock latency, passed as variables.
GRADE_DIR ?= build/g1200
GRADE_PERIOD = 833
GRADE_MARGINS ?= flow/setup/margins.tcl
GRADE_LATENCY ?= flow/setup/clock_latency.tcl
GRADE_CONFIG = signoff/rebun_oct_1200.toml
GRADE_SPEED = flow/stages/grade_speed.tcl
GRADE_SLVT_PCT = 24
GRADE_MAKE = CORE_PERIOD=$(GRADE_PERIOD) $(MAKE) --no-print-directory PLACE_DIR=$(GRADE_DIR)/place ROUTE_DIR=$(GRADE_DIR)/route \
  CTS_DB=$(GRADE_DIR)/place/9_cts.odb FINAL_DIR=$(GRADE_DIR)/final NETLIST=$(GRADE_DIR)/synth/rebun_oct.v \
  SIGNOFF_CONFIG=$(GRADE_CONFIG) MARGINS_FILE=$(GRADE_MARGINS) LATENCY_FILE=$(GRADE_LATENCY) \
  PLACE_SPEED=$(GRADE_SPEED) GRADE_ENV="CORE_PERIOD=$(GRADE_PERIOD) MARGINS_FILE=$(GRADE_MARGINS) LATENCY_FILE=$(GRADE_LATENCY) \
  PLACE_SPEED=$(GRADE_SPEED) GRADE_SLVT_PCT=$(GRADE_SLVT_PCT) \
  CTS_KEEP_EARLY=u_ingest.u_buffer_*.u_macro/clk CTS_CAPTURE_DELAY=1"

.PHONY: g1200-synth g1200-place g1200-early g1200-congestion g1200-chains g1200-cts g1200-groute g1200-route \
  g1200-views g1200-views-check

# The same synthesis as the ECO's, with ABC handed the grade's period
g1200-synth: $(ECO_SRC)/applied.txt
	$(MAKE) --no-print-directory synth SYNTH_ROOT=$(GRADE_DIR)/synth SYNTH_RTL="$(ECO_RTL)" \
	  SYNTH_PERIOD=$(GRADE_PERIOD)

g1200-place: g1200-synth
	$(GRADE_MAKE) place

# The grade's constraints and taps before routing, as on every level
g1200-early: g1200-place
	$(GRADE_MAKE) place_early

# Global routing of the placed database, for its overflow only
g1200-congestion: g1200-place
	$(GRADE_MAKE) $(GRADE_DIR)/place/reports/place_congestion.rpt

g1200-chains: g1200-place
	$(GRADE_MAKE) chains

g1200-cts: g1200-place
	$(GRADE_MAKE) cts

g1200-groute: g1200-cts
	$(GRADE_MAKE) groute

# Routing, the repair on extracted parasitics, finishing and GDS
g1200-route: g1200-cts
	$(GRADE_MAKE) finish gds

# The hand-off views, read back against the grade's sign-off
GRADE_VIEW_MAKE = $(GRADE_MAKE) VIEW_WORK=$(GRADE_DIR)/views SIGNOFF_REPORT=build/signoff/rebun_oct_1200/report.json

g1200-views: g1200-route
	$(GRADE_VIEW_MAKE) views

g1200-views-check:
	$(GRADE_VIEW_MAKE) views_check
