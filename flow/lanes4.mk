# SYNTHESIS AT FOUR LANES
# The RTL with LANES = 4 goes through the same ORFS synthesis as the released netlist, in its own work folder,
# and the report sets its counts beside those of LANES = 8. Cell area leaves out the macros, so it is the chip
# area less the Liberty area of each macro.
LANES4_SYNTH_REPORT = $(SYNTH_ROOT)/lanes4/report.txt

.PHONY: synth-lanes4

synth-lanes4:
	$(MAKE) --no-print-directory LANES=8 synth
	$(MAKE) --no-print-directory LANES=4 synth
	@for lanes in 8 4; do \
	  counts=$(SYNTH_ROOT)/lanes$$lanes/cell_count.txt; \
	  stat=$(SYNTH_ROOT)/lanes$$lanes/work/reports/asap7/rebun_oct/base/synth_stat.txt; \
	  chip=$$(sed -n "s/^ *Chip area for module '\\\\rebun_oct': //p" $$stat); \
	  macros=0; \
	  for macro in $(MACROS); do \
	    count=$$(awk -v name=$$macro '$$NF == name {print $$1}' $$stat); \
	    test -n "$$count" || { echo "no $$macro in $$stat" >&2; exit 1; }; \
	    area=$$(sed -n 's/^ *area : \([0-9.]*\);/\1/p' $(PLATFORM_DIR)/lib/NLDM/$$macro.lib | head -1); \
	    macros=$$(echo "$$macros + $$count * $$area" | bc); \
	  done; \
	  printf 'LANES %s  instances %s  flops %s  clock_gates %s  macros %s  cell_area_um2 %.1f  %s\n' $$lanes \
	    $$(sed -n 's/^instances //p' $$counts) $$(sed -n 's/^flop //p' $$counts) \
	    $$(sed -n 's/^clock_gate //p' $$counts) $$(sed -n 's/^macro //p' $$counts) \
	    $$(echo "$$chip - $$macros" | bc) "$$(cat $(SYNTH_ROOT)/lanes$$lanes/time.txt)"; \
	done > $(LANES4_SYNTH_REPORT)
	@cat $(LANES4_SYNTH_REPORT)
