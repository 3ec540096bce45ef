PYTHON ?= python3
VERILATOR ?= verilator
THREADS ?= 4

# 1.2 GHZ GRADE RESET TESTS
# The reset tests of the bench, of the store and key ring bench and of the reset unit bench run on the patched copy
# at the grade's clocks. At 0.833 and 10 ns the ring edge moves only 4 ps a ring period against the core edges, so
# every test runs several times, each run with its own ring phase. The draws come from GRADE_SEED, so a run repeats
# exactly, and each run prints its seeds and phase.
GRADE_RESETS = $(GRADE_DIR)/resets
GRADE_BENCH = build/signoff_g1200_bench
GRADE_MODELS ?= $(GRADE_BENCH)/bench/models.sv
GRADE_CORE_NS = $(shell $(PYTHON) -c "import json; print(json.load(open('eco/design_1200.json'))['clocks'][0]['period_ns'])")
GRADE_SEED ?= 1200
GRADE_DRAWS ?= 4
GRADE_TOP_TESTS = resets core_reset
GRADE_STORE_TESTS = resets core_reset transfers
GRADE_JOBS = $(addprefix top-,$(GRADE_TOP_TESTS)) $(addprefix store-,$(GRADE_STORE_TESTS)) unit-reset

.PHONY: g1200-bench g1200-resets g1200-resets-bad

# The grade's sign-off bench, whose run also writes the macro and clock-gate models
g1200-bench: $(ECO_SRC)/applied.txt
	$(SIGNOFF) run $(GRADE_CONFIG) -j $(THREADS) --only lock,design,bench --out $(GRADE_BENCH)

# BUILDS
# Verilator puts the bench's initial process, with every task inlined, in one C++ file of about 17 MB. Optimizing
# it takes about eight minutes, so it is moved to the unoptimized classes, as the sign-off bench does.
# $(1) folder, $(2) top module, $(3) sources
define grade_verilate
	@rm -rf $(1) && mkdir -p $(1)
	$(VERILATOR) --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --output-groups $(THREADS) \
	  --output-split-cfuncs 1000 --top-module $(2) --prefix Vbench -o bench --Mdir $(1)/obj $(3) > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; exit 1; }
	@grep -q '^  Vbench___024root__0 \\$$' $(1)/obj/Vbench_classes.mk || { echo "no long process file in $(1)"; exit 1; }
	@sed -i '/^  Vbench___024root__0 \\$$/d' $(1)/obj/Vbench_classes.mk
	@echo 'VM_CLASSES_SLOW += Vbench___024root__0' >> $(1)/obj/Vbench_classes.mk
	+$(MAKE) -s -C $(1)/obj -f Vbench.mk OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; exit 1; }
endef

# $(1) folder of the copy, $(2) its RTL folder, $(3) the file that marks the copy as made. The unit bench is built
# by the unit rules with the patched benches.
define grade_builds
$(1)/top/obj/bench: $(GRADE_MODELS) tb/rebun_oct_tb.sv $(3)
	$$(call grade_verilate,$(1)/top,rebun_oct_tb,$(GRADE_MODELS) $$(addprefix $(2)/,$$(notdir $$(ECO_DESIGN_RTL))) tb/rebun_oct_tb.sv)

$(1)/store/obj/bench: $(GRADE_MODELS) tb/store_ring_tb.sv $(3)
	$$(call grade_verilate,$(1)/store,store_ring_tb,$(GRADE_MODELS) $$(addprefix $(2)/,$$(notdir $$(ECO_DESIGN_RTL))) tb/store_ring_tb.sv)

$(1)/unit/built.txt: $(3)
	+$$(MAKE) --no-print-directory UNIT_DIR=$(1)/unit UNIT_RTL=$(2) UNIT_TB=$(ECO_SRC)/tb/unit UNIT_DEFINES=+define+OCT_ECO1 UNIT_THREADS=1 \
	  $(1)/unit/reset/reset
	@touch $$@
endef

$(eval $(call grade_builds,$(GRADE_RESETS)/patched,$(ECO_SRC)/rtl,$(ECO_SRC)/applied.txt))

# RUNS
# Each job runs one test GRADE_DRAWS times. A run's seed sets the ring phase and the bench's own draws, and its
# Verilator seed the random start state. The phase is the benches' own, 0.5 to 9.998 ns in even picoseconds,
# printed here. A run passes when it prints BENCH PASS (reset_tb: PASS) and no failure.
# $(1) folder of the copy, $(2) core period in ns, $(3) job, $(4) draws, $(5) result file
define grade_job
	@mkdir -p $(1)/runs; seed=$$(( ($(GRADE_SEED) + $$(echo $(3) | cksum | cut -d' ' -f1)) % 2147483648 )); \
	for draw in $$(seq 1 $(4)); do \
	  seed=$$(( (seed * 1103515245 + 12345) % 2147483648 )); \
	  bench_seed=$$(( seed % 99991 + 1 )); start_seed=$$(( seed / 99991 % 9973 + 1 )); \
	  phase_ps=$$(( 2 * (250 + ($$bench_seed * 7919) % 4750) )); \
	  phase=$$(printf '%d.%03d' $$((phase_ps / 1000)) $$((phase_ps % 1000))); \
	  case $(3) in \
	    top-*) program=$(1)/top/obj/bench; args="+test=$$(echo $(3) | sed 's/^top-//') +seed=$$bench_seed";; \
	    store-*) program=$(1)/store/obj/bench; args="+test=$$(echo $(3) | sed 's/^store-//') +seed=$$bench_seed +lanes=8";; \
	    unit-*) program=$(1)/unit/reset/reset; args="+core_period_ns=$(2) +ring_phase_ns=$$phase";; \
	  esac; \
	  log=$(1)/runs/$(3)@$(2).$$draw.log; \
	  begin=$$(date +%s.%N); \
	  $$program +verilator+seed+$$start_seed +verilator+rand+reset+2 $$args +period_ns=$(2) > $$log 2>&1; \
	  seconds=$$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$begin" | bc)); \
	  label="$(3) seed $$bench_seed start $$start_seed phase $$phase ns"; \
	  if grep -qE '^BENCH PASS$$|^reset_tb: PASS$$' $$log && ! grep -qE '^BENCH FAIL|^reset_tb: FAIL|%Error|MISMATCH' $$log; then \
	    echo "PASS  $$label, $$seconds s"; \
	  else echo "FAIL  $$label, $$seconds s ($$log)"; grep -m 2 -E 'MISMATCH|FAIL' $$log | sed 's/^/      /'; fi; \
	done > $(5)
	@cat $(5)
endef

$(GRADE_RESETS)/patched/%.result: $(GRADE_RESETS)/patched/top/obj/bench $(GRADE_RESETS)/patched/store/obj/bench \
  $(GRADE_RESETS)/patched/unit/built.txt ALWAYS
	$(call grade_job,$(GRADE_RESETS)/patched,$(GRADE_CORE_NS),$*,$(GRADE_DRAWS),$@)

g1200-resets: $(ECO_SRC)/applied.txt
	@test -f $(GRADE_MODELS) || { echo "no $(GRADE_MODELS): run make g1200-bench first"; exit 1; }
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(THREADS) --output-sync=target \
	  $(addprefix $(GRADE_RESETS)/patched/,$(addsuffix .result,$(GRADE_JOBS))); \
	failed=0; \
	for job in $(GRADE_JOBS); do \
	  test -f $(GRADE_RESETS)/patched/$$job.result || { failed=$$((failed + 1)); echo "FAIL  $$job did not run"; continue; }; \
	  failed=$$((failed + $$(grep -c '^FAIL' $(GRADE_RESETS)/patched/$$job.result))); \
	done; \
	echo "grade reset tests at $(GRADE_CORE_NS) ns: $$failed failed, $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0

# SPOILED COPIES
# Each test must fail on a sed-made copy of the patched RTL with the named line. A sed that no longer matches stops
# the target, because the copy would then be good. One run a test is enough where the fault shows in every run.
# handoff_kept keeps the builder's hand-off entry through a core reset, store_kept keeps the store full through it,
# and bricks_kept never loads the brick count into the ring side's snapshot. A copy that drops the ring's pending
# flag is not among them: the ring holds its word through a ring reset, so the word's change against the reset
# configuration still sends it whenever the core holds another, and such a copy behaves as the design does at the
# ports.
#
# pull_short holds the core's configuration pull for six core cycles past its reset and no longer until the word
# arrives. With the 4-edge reset and the two edges of its synchronizer the pull is 11 core cycles wide, which is
# 10.3 ns at 0.938 ns, so a ring edge always sees it, but 9.2 ns at 0.833 ns. The ring then misses it in about one
# reset in twelve, depending on the phase, and key_ready stays low after the reset. The tests must pass on this copy
# at 0.938 ns and fail on it at the grade's clocks in at least one of their runs.
GRADE_BAD = $(GRADE_RESETS)/spoiled
GRADE_BASE_NS = $(shell $(PYTHON) -c "import json; print(json.load(open('eco/design.json'))['clocks'][0]['period_ns'])")
GRADE_BAD_DRAWS ?= 4

grade_spoil_file_pull_short = oct_config_cdc.sv
grade_spoil_pull_short = -e 's/^  logic       config_pull;$$/  logic       config_pull;\n  logic [2:0] pull_count;/' \
  -e 's/^    \.data_in  (config_pull),$$/    .data_in  (config_pull \& (reset | pull_count != 3'\''d0)),/' \
  -e 's/^  logic config_capture;$$/  logic config_capture;\n\n  always_ff @(posedge clock)\n    pull_count <= reset ? 3'\''d6 : pull_count - {2'\''d0, pull_count != 3'\''d0};/'
grade_spoil_file_handoff_kept = oct_builder.sv
grade_spoil_handoff_kept = -e 's/^      built_valid <= 1'\''b0;$$/      built_valid <= built_valid;/'
grade_spoil_file_store_kept = oct_store.sv
grade_spoil_store_kept = -e 's/^      store_full <= 1'\''b0;/      store_full <= store_full;/'

grade_spoil_file_bricks_kept = oct_config_cdc.sv
grade_spoil_bricks_kept = -e 's/^      ring_status_bricks <= status_word\[15:0\];$$/      ring_status_bricks <= ring_status_bricks;/'

GRADE_SPOILS = pull_short handoff_kept store_kept bricks_kept

grade_program = $(1)/$(if $(filter top-%,$(2)),top/obj/bench,$(if $(filter store-%,$(2)),store/obj/bench,unit/built.txt))

# $(1) spoil
define grade_spoil_copy
$(GRADE_BAD)/$(1)/rtl/applied.txt: $(ECO_SRC)/applied.txt flow/grade_resets.mk
	@rm -rf $(GRADE_BAD)/$(1)/rtl && mkdir -p $(GRADE_BAD)/$(1)/rtl
	@cp $(ECO_SRC)/rtl/*.sv $(GRADE_BAD)/$(1)/rtl/
	sed -i $$(grade_spoil_$(1)) $(GRADE_BAD)/$(1)/rtl/$(grade_spoil_file_$(1))
	@if cmp -s $(ECO_SRC)/rtl/$(grade_spoil_file_$(1)) $(GRADE_BAD)/$(1)/rtl/$(grade_spoil_file_$(1)); then \
	  echo "spoil $(1) of $(grade_spoil_file_$(1)) matched nothing"; exit 1; fi
	@md5sum $(GRADE_BAD)/$(1)/rtl/*.sv > $$@
endef

$(foreach spoil,$(GRADE_SPOILS),$(eval $(call grade_spoil_copy,$(spoil))))
$(foreach spoil,$(GRADE_SPOILS),$(eval $(call grade_builds,$(GRADE_BAD)/$(spoil),$(GRADE_BAD)/$(spoil)/rtl,$(GRADE_BAD)/$(spoil)/rtl/applied.txt)))

# $(1) spoil, $(2) job, $(3) core period in ns, $(4) draws
define grade_bad_job
$(GRADE_BAD)/$(1)/$(2)@$(3).result: $(call grade_program,$(GRADE_BAD)/$(1),$(2)) ALWAYS
	$$(call grade_job,$(GRADE_BAD)/$(1),$(3),$(2),$(4),$$@)
endef

# Spoil, job and the line its failing run must hold
GRADE_BAD_CASES = pull_short:top-core_reset pull_short:unit-reset bricks_kept:store-transfers handoff_kept:store-resets handoff_kept:store-core_reset store_kept:unit-reset
grade_line_pull_short_top-core_reset = (key_ready 0 rec_valid 0)
grade_line_pull_short_unit-reset = still outstanding after
grade_line_bricks_kept_store-transfers = MISMATCH
grade_line_handoff_kept_store-resets = arrived with no brick outstanding
grade_line_handoff_kept_store-core_reset = arrived with no brick outstanding
grade_line_store_kept_unit-reset = not clear after the core reset: store_full
grade_case_spoil = $(word 1,$(subst :, ,$(1)))
grade_case_job = $(word 2,$(subst :, ,$(1)))
grade_case_draws = $(if $(filter pull_short,$(call grade_case_spoil,$(1))),$(GRADE_BAD_DRAWS),1)

$(foreach case,$(GRADE_BAD_CASES),$(eval $(call grade_bad_job,$(call grade_case_spoil,$(case)),$(call grade_case_job,$(case)),$(GRADE_CORE_NS),$(call grade_case_draws,$(case)))))
$(foreach case,$(filter pull_short:%,$(GRADE_BAD_CASES)),$(eval $(call grade_bad_job,pull_short,$(call grade_case_job,$(case)),$(GRADE_BASE_NS),$(GRADE_BAD_DRAWS))))

GRADE_BAD_RESULTS = $(foreach case,$(GRADE_BAD_CASES),$(GRADE_BAD)/$(call grade_case_spoil,$(case))/$(call grade_case_job,$(case))@$(GRADE_CORE_NS).result) \
  $(foreach case,$(filter pull_short:%,$(GRADE_BAD_CASES)),$(GRADE_BAD)/pull_short/$(call grade_case_job,$(case))@$(GRADE_BASE_NS).result)

# The first failing run of a case must hold the case's line.
# $(1) spoil, $(2) job
define grade_bad_check
	@result=$(GRADE_BAD)/$(1)/$(2)@$(GRADE_CORE_NS).result; \
	test -f $$result || { echo "$(2) did not run on $(1) ($(GRADE_BAD)/make.log)"; exit 1; }; \
	log=$$(grep -m1 '^FAIL' $$result | sed -n 's/.*(\(.*\))$$/\1/p'); \
	test -n "$$log" || { echo "$(2) passed the spoiled copy $(1)"; sed 's/^/      /' $$result; exit 1; }; \
	grep -q '$(grade_line_$(1)_$(2))' $$log || { echo "$(2) failed on $(1) without '$(grade_line_$(1)_$(2))' ($$log)"; exit 1; }; \
	echo "FAILS AS IT SHOULD  $(2) on $(1), $$(grep -m1 '^FAIL' $$result | sed 's/^FAIL  [^ ]* //; s/, [0-9.]* s (.*//'): $$(grep -m1 '$(grade_line_$(1)_$(2))' $$log)"

endef

# pull_short must pass every run at 0.938 ns.
# $(1) job
define grade_base_check
	@result=$(GRADE_BAD)/pull_short/$(1)@$(GRADE_BASE_NS).result; \
	if test -f $$result && grep -q '^PASS' $$result && ! grep -q '^FAIL' $$result; then \
	  echo "PASSES AS IT SHOULD  $(1) on pull_short at $(GRADE_BASE_NS) ns, $$(grep -c '^PASS' $$result) runs"; \
	else echo "$(1) did not pass pull_short at $(GRADE_BASE_NS) ns"; sed 's/^/      /' $$result 2>/dev/null; exit 1; fi

endef

g1200-resets-bad: $(ECO_SRC)/applied.txt
	@test -f $(GRADE_MODELS) || { echo "no $(GRADE_MODELS): run make g1200-bench first"; exit 1; }
	@mkdir -p $(GRADE_BAD)
	@date +%s > $(GRADE_BAD)/start.txt
	-@$(MAKE) --no-print-directory -k -j $(THREADS) --output-sync=target $(GRADE_BAD_RESULTS) > $(GRADE_BAD)/make.log 2>&1
	$(foreach case,$(GRADE_BAD_CASES),$(call grade_bad_check,$(call grade_case_spoil,$(case)),$(call grade_case_job,$(case))))
	$(foreach case,$(filter pull_short:%,$(GRADE_BAD_CASES)),$(call grade_base_check,$(call grade_case_job,$(case))))
	@echo "grade reset tests fail on every spoiled copy as they should, $$(( $$(date +%s) - $$(cat $(GRADE_BAD)/start.txt) )) s"
