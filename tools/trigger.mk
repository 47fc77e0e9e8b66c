# =============================================================================
# trigger.mk : trigger rule vectors, rule fault and trigger mutants
# =============================================================================
# The top's vectors in tests/cases are the reference model's, made with the
# rising-edge trigger rule, its default; the level rule of releases 1.0 and
# 1.1 stays in the model as an option (model/gen_top_vectors.py). The targets
# here hold the vectors to the model, run the top bench on the main line's
# RTL and on a copy with the level rule, and run it on three mutants of the
# trigger logic. Each works in a folder of its own under $(TRIGGER_BUILD)
# and keeps to cores 0-5, the simulator included.
#   vectors-same               both rules written again: the edge rule's files
#                              must equal tests/cases, the level rule's must
#                              equal release 1.1's vectors
#   vectors-same-fault         vectors-same must fail on a copy of tests/cases
#                              and on a copy of the level rule's checksums,
#                              each with one character changed
#   trigger-rule-fault         every bench run on the main line's RTL (each
#                              phase clean) and on the level-rule copy (each
#                              phase that the model lists as differing fails)
#   trigger-mutants            three mutants of the trigger logic, each caught
#                              by one of the runs triggers, resets and stream
#   trigger-mutants-fault      a mutant of a comment alone must survive, and
#                              trigger-mutants must then fail
TRIGGER_BUILD   := $(BUILD)/trigger
TRIGGER_CPUS    := 0-5
TRIGGER_THREADS := 6
TRIGGER_PIN      = taskset -c $(TRIGGER_CPUS)
TRIGGER_DESIGN  := design.json
TRIGGER_TOP     := rtl/csu_top.sv
TRIGGER_CASES   := tests/cases
TRIGGER_GEN     := model/gen_top_vectors.py

# The block's and the bench's files, the runs and the first clock's period,
# all from design.json, as sign-off's bench check reads them
TRIGGER_RTL      = $(shell python3 -c "import json; print(' '.join(json.load(open('$(TRIGGER_DESIGN)'))['files']))")
TRIGGER_BENCH    = $(shell python3 -c "import json; print(' '.join(json.load(open('$(TRIGGER_DESIGN)'))['bench']['files']))")
TRIGGER_PLUSARGS = $(shell python3 -c "import json; d = json.load(open('$(TRIGGER_DESIGN)')); \
                     print(' '.join(p.replace(' ', ':') for p in d['bench']['plusargs']))")
TRIGGER_PERIOD   = $(shell python3 -c "import json; print(json.load(open('$(TRIGGER_DESIGN)'))['clocks'][0]['period_ns'])")

# The history register stuck at 0: the retime register then takes the
# capture register alone, which is the level rule of releases 1.0 and 1.1
TRIGGER_MUTANT_history_zero      := s/trig_history <= trig_capture;/trig_history <= 1'b0;/
# The history register's inversion dropped: a trigger on the second of two
# high samples
TRIGGER_MUTANT_inversion_dropped := s/trig_capture \& ~trig_history/trig_capture \& trig_history/
# The history register fed from the pin: capture and history then always
# agree, and no trigger is ever taken
TRIGGER_MUTANT_history_from_pin  := s/trig_history <= trig_capture;/trig_history <= trig;/
# An edit of a comment alone, which no bench can catch
TRIGGER_MUTANT_comment_only      := s/rising edges only/rising edges alone/

# $(1) mutant, $(2) folder: a copy of the top's RTL with the mutant's edit,
# which must change exactly one line, and the simulator's file list with the
# copy in place of rtl/csu_top.sv
define trigger_copy
	mkdir -p $(2)
	sed -e "$(TRIGGER_MUTANT_$(1))" $(TRIGGER_TOP) > $(2)/csu_top.sv
	@test "$$(diff $(TRIGGER_TOP) $(2)/csu_top.sv | grep -c '^[<>]')" = 2 \
	  || { echo "the edit $(1) does not change exactly one line of $(TRIGGER_TOP)"; exit 1; }
	printf '%s\n' $(SEQ_MODEL) $(patsubst $(TRIGGER_TOP),$(2)/csu_top.sv,$(TRIGGER_RTL)) $(SRAM_MODELS) \
	  $(TRIGGER_BENCH) > $(2)/files.f
endef

.PHONY: vectors-same vectors-same-fault trigger-rule-fault trigger-mutants trigger-mutants-fault

# -----------------------------------------------------------------------------
# Vectors
# -----------------------------------------------------------------------------
# The edge rule's files must equal $(VECTORS_REFERENCE) file for file and
# byte for byte, phase lists included, with no top_* file more or fewer. The
# level rule's files must match the checksums of release 1.1's tests/cases
# (model/level_rule_vectors.sha256), with no file more or fewer: this shows
# that --rule level still writes the vectors of releases 1.0 and 1.1.
VECTORS_DIR       ?= $(TRIGGER_BUILD)/vectors
VECTORS_REFERENCE ?= $(TRIGGER_CASES)
LEVEL_SUMS        ?= model/level_rule_vectors.sha256

vectors-same:
	rm -rf $(VECTORS_DIR)
	mkdir -p $(VECTORS_DIR)
	$(TRIGGER_PIN) python3 $(TRIGGER_GEN) --rule edge --out $(VECTORS_DIR)/edge > $(VECTORS_DIR)/edge.log
	$(TRIGGER_PIN) python3 $(TRIGGER_GEN) --rule level --out $(VECTORS_DIR)/level > $(VECTORS_DIR)/level.log
	@status=0; count=0; \
	for file in $(VECTORS_DIR)/edge/*; do \
	  count=$$((count + 1)); \
	  cmp $$file $(VECTORS_REFERENCE)/$$(basename $$file) || { echo "FAIL $$(basename $$file) differs"; status=1; }; \
	done; \
	for file in $(VECTORS_REFERENCE)/top_*; do \
	  test -f $(VECTORS_DIR)/edge/$$(basename $$file) || { echo "FAIL $$file: not written by the edge rule"; status=1; }; \
	done; \
	test $$count -gt 0 || { echo "FAIL the edge rule wrote no vectors"; status=1; }; \
	if [ $$status = 0 ]; then echo "PASS edge rule: $$count files equal to $(VECTORS_REFERENCE)"; \
	else echo "FAIL edge rule: vectors differ from $(VECTORS_REFERENCE)"; fi; \
	listed=$$(grep -v '^#' $(LEVEL_SUMS) | awk '{print $$2}' | sort); \
	written=$$(cd $(VECTORS_DIR)/level && ls | sort); \
	test -n "$$listed" || { echo "FAIL no checksums in $(LEVEL_SUMS)"; status=1; }; \
	test "$$listed" = "$$written" || { echo "FAIL the level rule's files are not those of $(LEVEL_SUMS)"; status=1; }; \
	if (cd $(VECTORS_DIR)/level && sha256sum --check --strict --quiet $(abspath $(LEVEL_SUMS))); then \
	  echo "PASS level rule: $$(echo "$$written" | wc -w) files equal to release 1.1's ($(LEVEL_SUMS))"; \
	else echo "FAIL level rule: vectors differ from release 1.1's ($(LEVEL_SUMS))"; status=1; fi; \
	exit $$status

# One character changed in a copy of the reference, then in a copy of the
# checksums: vectors-same must fail on each, naming what differs.
VECTORS_FAULT      := $(TRIGGER_BUILD)/vectors_fault
VECTORS_FAULT_FILE := top_stream_expect.hex

vectors-same-fault:
	rm -rf $(VECTORS_FAULT)
	mkdir -p $(VECTORS_FAULT)/cases
	cp $(TRIGGER_CASES)/top_* $(VECTORS_FAULT)/cases/
	perl -pi -e 'if ($$. == 4) { s/(.)$$/$$1 eq "0" ? "1" : "0"/e }' $(VECTORS_FAULT)/cases/$(VECTORS_FAULT_FILE)
	! cmp -s $(TRIGGER_CASES)/$(VECTORS_FAULT_FILE) $(VECTORS_FAULT)/cases/$(VECTORS_FAULT_FILE)
	! $(MAKE) vectors-same VECTORS_REFERENCE=$(VECTORS_FAULT)/cases VECTORS_DIR=$(VECTORS_FAULT)/cases_run \
	  > $(VECTORS_FAULT)/cases.log 2>&1
	grep "^FAIL $(VECTORS_FAULT_FILE) differs" $(VECTORS_FAULT)/cases.log
	grep "^FAIL edge rule" $(VECTORS_FAULT)/cases.log
	grep "^PASS level rule" $(VECTORS_FAULT)/cases.log
	perl -pe 'if (!$$done && !/^#/) { s/^(.)/$$1 eq "0" ? "1" : "0"/e; $$done = 1 }' $(LEVEL_SUMS) \
	  > $(VECTORS_FAULT)/level_rule_vectors.sha256
	! cmp -s $(LEVEL_SUMS) $(VECTORS_FAULT)/level_rule_vectors.sha256
	! $(MAKE) vectors-same LEVEL_SUMS=$(VECTORS_FAULT)/level_rule_vectors.sha256 VECTORS_DIR=$(VECTORS_FAULT)/sums_run \
	  > $(VECTORS_FAULT)/sums.log 2>&1
	grep "^PASS edge rule" $(VECTORS_FAULT)/sums.log
	grep "^FAIL level rule" $(VECTORS_FAULT)/sums.log
	@echo "PASS vectors-same fails on both faults"

# -----------------------------------------------------------------------------
# Rule fault: the bench on the main line's RTL and on the level rule
# -----------------------------------------------------------------------------
# Every run of design.json in the simulator, on the main line's RTL and on a
# copy with the history register stuck at 0. The first must pass in every
# phase. On the copy each phase that the model lists as differing must show
# errors and every other phase none (scripts/rule_fault.py).
RULE_FAULT := $(TRIGGER_BUILD)/rule_fault

trigger-rule-fault: SIM_CPUS    = $(TRIGGER_CPUS)
trigger-rule-fault: SIM_THREADS = $(TRIGGER_THREADS)
trigger-rule-fault:
	rm -rf $(RULE_FAULT)
	mkdir -p $(RULE_FAULT)/edge
	printf '%s\n' $(SEQ_MODEL) $(TRIGGER_RTL) $(SRAM_MODELS) $(TRIGGER_BENCH) > $(RULE_FAULT)/edge/files.f
	$(call trigger_copy,history_zero,$(RULE_FAULT)/level)
	@for rtl in edge level; do \
	  for entry in $(TRIGGER_PLUSARGS); do \
	    plusargs="$$(echo $$entry | tr ':' ' ')"; \
	    name="$$(echo $$plusargs | sed 's/+//g; s/ /,/g')"; \
	    mkdir -p $(RULE_FAULT)/$$rtl/$$name; \
	    $(call SIM_EXEC,$(RULE_FAULT)/$$rtl/$$name,$(RULE_FAULT)/$$rtl/files.f,csu_top_tb,$$plusargs +period_ns=$(TRIGGER_PERIOD)); \
	    echo "$$rtl $$name: exit $$(cat $(RULE_FAULT)/$$rtl/$$name/exit), $$(tail -1 $(RULE_FAULT)/$$rtl/$$name/sim.log)"; \
	  done; \
	done
	python3 scripts/rule_fault.py --cases $(TRIGGER_CASES) --edge $(RULE_FAULT)/edge --level $(RULE_FAULT)/level \
	  $(foreach entry,$(TRIGGER_PLUSARGS),"$(subst :, ,$(entry))") > $(RULE_FAULT)/report.txt; \
	  status=$$?; cat $(RULE_FAULT)/report.txt; exit $$status

# -----------------------------------------------------------------------------
# Trigger mutants: the trigger logic broken three ways, each must fail the bench
# -----------------------------------------------------------------------------
# Sign-off's mutants check draws its mutants at random and need not draw one
# in the trigger logic, so these three are made here, each on a copy of the
# main line's RTL. The bench must fail at least one of the runs that hold the
# rising-edge cases (triggers, resets, stream) on each; a mutant that passes
# them all fails the target. trigger-mutants-fault runs the comment's edit
# as the only mutant, and the target must then fail.
TRIGGER_MUTANTS      := $(TRIGGER_BUILD)/trigger_mutants
TRIGGER_MUTANT_RUNS   = $(filter +test=triggers% +test=resets% +test=stream%,$(TRIGGER_PLUSARGS))
TRIGGER_MUTANT_NAMES ?= history_zero inversion_dropped history_from_pin

# $(1) mutant: its copy and runs, and a line PASS (caught) or FAIL (survives)
# in the report; the rule itself fails only on a copy that the edit did not
# change by exactly one line.
define TRIGGER_MUTANT_RULE
.PHONY: trigger-mutant-$(1)
trigger-mutant-$(1): SIM_CPUS    = $(TRIGGER_CPUS)
trigger-mutant-$(1): SIM_THREADS = $(TRIGGER_THREADS)
trigger-mutant-$(1):
	rm -rf $(TRIGGER_MUTANTS)/$(1)
	$$(call trigger_copy,$(1),$(TRIGGER_MUTANTS)/$(1))
	@failed=0; \
	for entry in $$(TRIGGER_MUTANT_RUNS); do \
	  plusargs="$$$$(echo $$$$entry | tr ':' ' ')"; \
	  run="$$$$(echo $$$$plusargs | sed 's/+//g; s/ /,/g')"; \
	  mkdir -p $(TRIGGER_MUTANTS)/$(1)/$$$$run; \
	  $$(call SIM_EXEC,$(TRIGGER_MUTANTS)/$(1)/$$$$run,$(TRIGGER_MUTANTS)/$(1)/files.f,csu_top_tb,$$$$plusargs +period_ns=$$(TRIGGER_PERIOD)); \
	  if [ "$$$$(cat $(TRIGGER_MUTANTS)/$(1)/$$$$run/exit)" != 0 ] && grep -q "^BENCH FAIL" $(TRIGGER_MUTANTS)/$(1)/$$$$run/sim.log; then \
	    failed=$$$$((failed + 1)); \
	    echo "mutant $(1), $$$$run: fails ($$$$(grep -m1 '^BENCH FAIL' $(TRIGGER_MUTANTS)/$(1)/$$$$run/sim.log | cut -c1-140))"; \
	  else echo "mutant $(1), $$$$run: passes"; fi; \
	done; \
	if [ $$$$failed -gt 0 ]; then echo "PASS mutant $(1) caught by $$$$failed of $$(words $$(TRIGGER_MUTANT_RUNS)) runs" | tee -a $(TRIGGER_MUTANTS)/report.txt; \
	else echo "FAIL mutant $(1) survives" | tee -a $(TRIGGER_MUTANTS)/report.txt; fi
endef
$(foreach name,history_zero inversion_dropped history_from_pin comment_only,$(eval $(call TRIGGER_MUTANT_RULE,$(name))))

trigger-mutants:
	rm -rf $(TRIGGER_MUTANTS)
	mkdir -p $(TRIGGER_MUTANTS)
	@test "$(words $(TRIGGER_MUTANT_RUNS))" = 3 \
	  || { echo "expected the runs triggers, resets and stream, found: $(TRIGGER_MUTANT_RUNS)"; exit 1; }
	$(MAKE) $(addprefix trigger-mutant-,$(TRIGGER_MUTANT_NAMES))
	cat $(TRIGGER_MUTANTS)/report.txt
	test "$$(grep -c '^PASS mutant' $(TRIGGER_MUTANTS)/report.txt)" = $(words $(TRIGGER_MUTANT_NAMES))

trigger-mutants-fault:
	mkdir -p $(TRIGGER_BUILD)
	! $(MAKE) trigger-mutants TRIGGER_MUTANT_NAMES=comment_only > $(TRIGGER_BUILD)/trigger_mutants_fault.log 2>&1
	grep "^FAIL mutant comment_only survives" $(TRIGGER_BUILD)/trigger_mutants_fault.log
