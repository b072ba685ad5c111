SIGNOFF_OUT ?= build/signoff_ci
LEVELS := mtt_slice mtt_top

.PHONY: ci check model handoff

# the landing test: the full build's rules (build-rules and its bad case), the
# stages' content records (stage_stamp.sh and its bad case), lock,
# design, bench, coverage and mutant checks of both levels, then the slice
# through global placement with its flow checks, early sign-off of both
# levels, the floorplan and scan checks, and the protocol models
ci check:
	$(MAKE) build-rules
	tests/cases/build_rules_missing.sh
	tests/cases/stage_stamp.sh
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/$$level || exit 1; \
	done
	$(MAKE) -f flow/Makefile ci-place ci-early ci-check
	$(MAKE) model

model:
	$(MAKE) -C model check

# full rebuild and sign-off, outside CI
# Every level is built from the checkout to GDS, then judged by the sign-off
# command and by the project's own scripts. All steps run before the target
# fails, so that one run lists every miss.
SIGNOFF_DIR = build/signoff
SLICE_FINAL = build/flow/mtt_slice/results/asap7/mtt_slice/base/6_final.v
TOP_FINAL = build/flow/mtt_top/results/asap7/mtt_top/base/6_final.v
TOP_FINAL_ODB = build/flow/mtt_top/results/asap7/mtt_top/base/6_final.odb
OWN_DIR = build/own

.PHONY: signoff build-all
build-all:
	$(MAKE) -f flow/Makefile slice-final
	$(MAKE) -f flow/Makefile slice-eco
	$(MAKE) -f flow/Makefile slice-eco-repair
	$(MAKE) -f flow/Makefile slice-views
	$(MAKE) -f flow/Makefile top-final

# The judging runs in two phases of steps side by side (make -k -O): first
# both levels' sign-off beside the simulations and the checks that read
# only the netlists and databases, then the scripts that read the sign-off
# runs. Every step runs before the target fails; each one's output is
# printed whole when it ends. Sign-off runs at SIGNOFF_SLICE_THREADS and
# SIGNOFF_TOP_THREADS beside the simulations, within the machine's 15 cores.
SIGNOFF_SLICE_THREADS ?= 4
SIGNOFF_TOP_THREADS ?= 8
SIGNOFF_PHASE_1 = signoff-mtt_slice signoff-mtt_top scan-slice scan-top four-state final-checks
FLAT_STEPS = flat-func-slow flat-func-fast flat-shift-slow flat-shift-fast
SIGNOFF_PHASE_2 = $(FLAT_STEPS) boundary top-targets-step own-cases
.PHONY: signoff-phase-1 signoff-phase-2 $(SIGNOFF_PHASE_1) $(SIGNOFF_PHASE_2)
signoff: build-all
	@mkdir -p $(OWN_DIR); status=0; \
	$(MAKE) -k -j $(words $(SIGNOFF_PHASE_1)) -O signoff-phase-1 || status=1; \
	$(MAKE) -k -j $(words $(SIGNOFF_PHASE_2)) -O signoff-phase-2 || status=1; \
	exit $$status

signoff-phase-1: $(SIGNOFF_PHASE_1)
signoff-phase-2: $(SIGNOFF_PHASE_2)

signoff-mtt_slice:
	signoff run signoff/mtt_slice.toml -j $(SIGNOFF_SLICE_THREADS) --out $(SIGNOFF_DIR)/mtt_slice

signoff-mtt_top:
	signoff run signoff/mtt_top.toml -j $(SIGNOFF_TOP_THREADS) --out $(SIGNOFF_DIR)/mtt_top

scan-slice:
	@mkdir -p $(OWN_DIR)
	scripts/scan_shift.sh mtt_slice $(OWN_DIR)/scan_slice $(SLICE_FINAL)

scan-top:
	@mkdir -p $(OWN_DIR)
	scripts/scan_shift.sh mtt_top $(OWN_DIR)/scan_top $(TOP_FINAL) $(SLICE_FINAL)

four-state:
	@mkdir -p $(OWN_DIR)
	scripts/four_state.sh $(TOP_FINAL) $(SLICE_FINAL) $(OWN_DIR)/four_state

final-checks:
	$(MAKE) -f flow/Makefile slice-final-check top-final-check slice-targets

# flat timing of both levels, one mode and corner a run
$(FLAT_STEPS): flat-%:
	@mkdir -p $(OWN_DIR)
	@mode=$(word 1,$(subst -, ,$*)); corner=$(word 2,$(subst -, ,$*)); \
	MODE=$$mode CORNER=$$corner SLICE_OUT=$(SIGNOFF_DIR)/mtt_slice TOP_OUT=$(SIGNOFF_DIR)/mtt_top \
	  sta -exit scripts/flat_timing.tcl > $(OWN_DIR)/flat_$${mode}_$$corner.log 2>&1; status=$$?; \
	grep "^FLAT-TIMING" $(OWN_DIR)/flat_$${mode}_$$corner.log; exit $$status

# the top's targets read the IR results of its sign-off run
top-targets-step:
	$(MAKE) -f flow/Makefile top-targets

# The rules that 'make signoff' reaches, dry and with every target taken as
# out of date (-n -B): build-all with every make that it calls (the flow's own
# stages are printed, not run), and the targets that the signoff recipe calls
# after it. A target without a rule ('No rule to make target') or with no
# recipe behind its .PHONY entry ('Nothing to be done for') fails here, in
# seconds, where the full build would stop, or skip a stage, after hours.
# The output is kept in BUILD_RULES_LOG.
BUILD_RULES_LOG ?= $(SIGNOFF_OUT)/build_rules.log
.PHONY: build-rules
build-rules:
	@mkdir -p $(dir $(BUILD_RULES_LOG))
	@if { $(MAKE) -n -B build-all $(SIGNOFF_PHASE_1) $(SIGNOFF_PHASE_2) STAGE_RERUN=1 && \
	      $(MAKE) -n -B -f flow/Makefile slice-final-check top-final-check slice-targets top-targets; } \
	      > $(BUILD_RULES_LOG) 2>&1 && ! grep -q "Nothing to be done for" $(BUILD_RULES_LOG); then \
	  echo "BUILD-RULES PASS: every rule that make signoff reaches exists ($(BUILD_RULES_LOG))"; \
	else \
	  grep "\*\*\*\|Nothing to be done for" $(BUILD_RULES_LOG); \
	  echo "BUILD-RULES FAIL: see $(BUILD_RULES_LOG)"; exit 1; \
	fi

# worst flat-timing slack at each slice boundary, written into the
# integration notes' table by scripts/boundary_table.py
BOUNDARY_RUN ?= make boundary on the sign-off runs in $(SIGNOFF_DIR)
.PHONY: boundary
boundary:
	@mkdir -p $(OWN_DIR)
	for mode in func shift; do for corner in slow fast; do \
	  MODE=$$mode CORNER=$$corner SLICE_OUT=$(SIGNOFF_DIR)/mtt_slice TOP_OUT=$(SIGNOFF_DIR)/mtt_top \
	    sta -exit scripts/boundary_slack.tcl > $(OWN_DIR)/boundary_$${mode}_$$corner.log 2>&1 || exit 1; \
	done; done
	python3 scripts/boundary_table.py doc/integration.rst "$(BOUNDARY_RUN)" \
	  $(OWN_DIR)/boundary_func_slow.log $(OWN_DIR)/boundary_func_fast.log \
	  $(OWN_DIR)/boundary_shift_slow.log $(OWN_DIR)/boundary_shift_fast.log

# each own simulation and timing script on a bad input, where it must fail
.PHONY: own-cases
own-cases:
	@mkdir -p $(OWN_DIR); status=0; \
	tests/cases/scan_cut.sh mtt_slice $(OWN_DIR)/case_scan_cut_slice $(SLICE_FINAL) > $(OWN_DIR)/case_scan_cut_slice.log 2>&1 || status=1; \
	tests/cases/scan_cut.sh mtt_top $(OWN_DIR)/case_scan_cut_top $(TOP_FINAL) $(SLICE_FINAL) > $(OWN_DIR)/case_scan_cut_top.log 2>&1 || status=1; \
	tests/cases/scan_unscanned.sh mtt_top $(OWN_DIR)/case_scan_unscanned $(TOP_FINAL) $(SLICE_FINAL) > $(OWN_DIR)/case_scan_unscanned.log 2>&1 || status=1; \
	tests/cases/scan_bypass.sh mtt_slice $(OWN_DIR)/case_scan_bypass $(SLICE_FINAL) > $(OWN_DIR)/case_scan_bypass.log 2>&1 || status=1; \
	tests/cases/four_state_undriven.sh $(TOP_FINAL) $(SLICE_FINAL) $(OWN_DIR)/case_four_state > $(OWN_DIR)/case_four_state.log 2>&1 || status=1; \
	tests/cases/flat_timing_missing.sh $(SIGNOFF_DIR)/mtt_slice $(SIGNOFF_DIR)/mtt_top $(OWN_DIR)/case_flat_timing > $(OWN_DIR)/case_flat_timing.log 2>&1 || status=1; \
	tests/cases/handoff_bad_views.sh > $(OWN_DIR)/case_handoff.log 2>&1 || status=1; \
	tests/cases/boundary_table_partial.sh $(OWN_DIR)/case_boundary_table > $(OWN_DIR)/case_boundary_table.log 2>&1 || status=1; \
	tests/cases/keepout_seal.sh $(TOP_FINAL_ODB) $(OWN_DIR)/case_keepout_seal > $(OWN_DIR)/case_keepout_seal.log 2>&1 || status=1; \
	grep -h "CASE PASS\|CASE FAIL\|CUT PASS\|CUT FAIL\|UNSCANNED PASS\|UNSCANNED FAIL\|BYPASS PASS\|BYPASS FAIL" $(OWN_DIR)/case_*.log; \
	exit $$status

include flow/handoff.mk
