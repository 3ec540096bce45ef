FORMAL_DIR ?= build/formal

FORMAL_INPUTS = formal/mutant9_check.sh formal/mutant9_equiv.tcl formal/mutant9_cells.v \
  formal/mutant9_ingest_builder.sv formal/mutant9_unmatched.txt formal/equiv_assert.v \
  rtl/oct_clock_gate.sv rtl/oct_sram_256x64.sv rtl/oct_ingest.sv rtl/oct_builder.sv

.PHONY: mutant9_equiv mutant9_equiv_bad

# MUTANT 9 EQUIVALENCE
mutant9_equiv: $(FORMAL_INPUTS)
	formal/mutant9_check.sh $(FORMAL_DIR)/mutant9

# The proof must fail with a trace when we_in is tied high instead of ce_in, when scan_en is free, and
# when buffer 1's read port is compared in every cycle. The last shows that the mutant does change that
# port, so the passing proof is not empty.
mutant9_equiv_bad: $(FORMAL_INPUTS)
	@mkdir -p $(FORMAL_DIR)
	@for case in MUTANT_PIN=we_in SCAN_EN=free COMPARE=port; do \
	  log=$(FORMAL_DIR)/mutant9_bad_$${case%%=*}.log; \
	  if env $$case formal/mutant9_check.sh $(FORMAL_DIR)/mutant9_bad_$${case%%=*} > $$log; then \
	    echo "mutant9_equiv passed with $$case"; exit 1; fi; \
	  echo "$$case: $$(cat $$log)"; \
	  grep -q "asserted in frame" $$log && ! grep -q "first at no replay" $$log \
	    || { echo "no replayed trace with $$case"; exit 1; }; \
	done
	@grep -q "first at buffer_one_used" $(FORMAL_DIR)/mutant9_bad_COMPARE.log
	@echo "mutant9_equiv fails on the three cases as it should"
