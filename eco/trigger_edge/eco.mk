# =============================================================================
# eco.mk : release 1.2 trigger-edge copies, vectors, synthesis and function
# =============================================================================
# The patches of this folder apply to copies under $(EDGE_BUILD); release
# 1.1's RTL, bench and vectors stay as they are. Every step here keeps to
# cores 0-5, sign-off's runs and the simulator included.
EDGE_SOURCE  := eco/trigger_edge
EDGE_BUILD   := $(BUILD)/eco/trigger_edge
EDGE_RTL     := $(EDGE_BUILD)/rtl/csu_top.sv
EDGE_BENCH   := $(EDGE_BUILD)/tb/csu_top_tb.sv
EDGE_CASES   := $(EDGE_BUILD)/cases
EDGE_SYNTH   := $(EDGE_BUILD)/synth/csu_top.v
EDGE_CHECKS  := $(BUILD)/eco-fn
EDGE_DESIGN  := $(EDGE_SOURCE)/design.json
EDGE_CONFIG  := signoff/csu_top_trigger_edge.toml
EDGE_CPUS    := 0-5
EDGE_THREADS := 6
EDGE_PIN      = taskset -c $(EDGE_CPUS)

# The top's file list with the patched copy in place of csu_top.sv
EDGE_TOP_RTL := $(patsubst rtl/csu_top.sv,$(EDGE_RTL),$(TOP_RTL))

.PHONY: eco-copy eco-vectors eco-vectors-same eco-synth eco-function eco-rule-fault

# -----------------------------------------------------------------------------
# Patched copies
# -----------------------------------------------------------------------------
# $(1) original, $(2) patch, $(3) copy. Every hunk must apply at its own
# line, without offset or fuzz. The copy is written through standard output,
# as patch refuses a path through the build folder's link.
define edge_patch
	mkdir -p $(dir $(3))
	patch --fuzz=0 --no-backup-if-mismatch --reject-file=- -o - $(1) -i $(2) > $(3).new 2> $(3).log \
	  || { cat $(3).log; rm -f $(3).new; echo "$(2) does not apply to $(1)"; exit 1; }
	if grep -E "offset|fuzz|Hunk" $(3).log; then rm -f $(3).new; echo "$(2) does not apply exactly to $(1)"; exit 1; fi
	mv -f $(3).new $(3)
endef

$(EDGE_RTL): $(call src,rtl/csu_top.sv $(EDGE_SOURCE)/rtl.patch)
	$(call edge_patch,rtl/csu_top.sv,$(EDGE_SOURCE)/rtl.patch,$@)

$(EDGE_BENCH): $(call src,tb/csu_top_tb.sv $(EDGE_SOURCE)/tb.patch)
	$(call edge_patch,tb/csu_top_tb.sv,$(EDGE_SOURCE)/tb.patch,$@)

eco-copy: $(EDGE_RTL) $(EDGE_BENCH)

# -----------------------------------------------------------------------------
# Vectors
# -----------------------------------------------------------------------------
# The edge rule's vectors of all twelve runs, with each run's phase list, in
# a folder of their own. The folder is written whole and then moved in.
EDGE_VECTORS    := $(EDGE_CASES)/top_stream_cases.txt
EDGE_MODEL_SRCS := model/csu_model.py model/gen_top_vectors.py rtl/csu_pkg.sv

$(EDGE_VECTORS): $(call src,$(EDGE_MODEL_SRCS))
	rm -rf $(EDGE_CASES).new
	$(EDGE_PIN) python3 model/gen_top_vectors.py --rule edge --out $(EDGE_CASES).new
	rm -rf $(EDGE_CASES)
	mv $(EDGE_CASES).new $(EDGE_CASES)

eco-vectors: $(EDGE_VECTORS)

# Release 1.1's vectors, made again with the level rule, must equal
# tests/cases file for file and byte for byte.
EDGE_SAME_DIR       := $(EDGE_CHECKS)/level_cases
EDGE_SAME_REFERENCE ?= tests/cases
eco-vectors-same:
	rm -rf $(EDGE_SAME_DIR)
	mkdir -p $(EDGE_CHECKS)
	$(EDGE_PIN) python3 model/gen_top_vectors.py --rule level --out $(EDGE_SAME_DIR) > $(EDGE_SAME_DIR).log
	@status=0; count=0; \
	for file in $(EDGE_SAME_REFERENCE)/top_*.hex; do \
	  count=$$((count + 1)); \
	  cmp $$file $(EDGE_SAME_DIR)/$$(basename $$file) || status=1; \
	done; \
	for file in $(EDGE_SAME_DIR)/*; do \
	  test -f $(EDGE_SAME_REFERENCE)/$$(basename $$file) || { echo "$$file: not in $(EDGE_SAME_REFERENCE)"; status=1; }; \
	done; \
	test $$count -gt 0 || { echo "no vectors in $(EDGE_SAME_REFERENCE)"; status=1; }; \
	if [ $$status = 0 ]; then echo "PASS $$count files equal to $(EDGE_SAME_REFERENCE)"; \
	else echo "FAIL level-rule vectors differ from $(EDGE_SAME_REFERENCE)"; fi; \
	exit $$status

# -----------------------------------------------------------------------------
# Synthesis of the patched top, by the top's own recipe
# -----------------------------------------------------------------------------
$(EDGE_SYNTH): CPUS    = $(EDGE_CPUS)
$(EDGE_SYNTH): THREADS = $(EDGE_THREADS)

$(STAMPS)/eco_trigger_edge_synth.settings: FORCE
	@$(call settings_stamp,$@,$(TOP_SYNTH_UNCERTAINTY) $(SYNTH_DONT_USE) $(LIB_SLOW) $(SRAM_LIBS) $(LEF_FILES))

$(EDGE_SYNTH): $(call src,$(EDGE_TOP_RTL) $(TOP_SDC) tools/synth.tcl) $(STAMPS)/eco_trigger_edge_synth.settings
	mkdir -p $(dir $@)
	SYNTH_TOP=csu_top SYNTH_FILES="$(EDGE_TOP_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_SETUP_UNCERTAINTY=$(TOP_SYNTH_UNCERTAINTY) \
	SYNTH_BLACKBOXES="csu_tile" SYNTH_LIBS="$(LIB_SLOW) $(SRAM_LIBS)" SYNTH_LEFS="$(LEF_FILES)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_OUT=$@ SYNTH_REPORTS=$(dir $@) \
	$(call SYNTH_RUN,$(dir $@)synth.log) || (tail -30 $(dir $@)synth.log; exit 1)

# The history register and the retime register's D logic, as synthesized
eco-synth: $(EDGE_SYNTH)
	grep -n "trig_history" $(EDGE_SYNTH) || (echo "no trig_history register in $(EDGE_SYNTH)"; exit 1)

# -----------------------------------------------------------------------------
# Sign-off of the function: the checks of the top's function target
# -----------------------------------------------------------------------------
# CI runs lock, design and bench alone (ECO_FUNCTION_CHECKS), to stay near
# its time aim; the mutants take ten minutes.
ECO_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
eco-function: eco-copy eco-vectors
	$(EDGE_PIN) $(SIGNOFF) run $(EDGE_CONFIG) --only $(ECO_FUNCTION_CHECKS) --out $(EDGE_CHECKS)/signoff

# -----------------------------------------------------------------------------
# Rule fault: the patched bench and the edge rule's vectors on both RTLs
# -----------------------------------------------------------------------------
# Every run of design.json in the simulator, on the patched copy and on
# release 1.1's csu_top.sv. The first must pass in every phase. On release
# 1.1 each phase that the model lists as differing must show errors and
# every other phase none (eco/trigger_edge/rule_fault.py).
EDGE_FAULT     := $(EDGE_CHECKS)/rule_fault
EDGE_PLUSARGS   = $(shell python3 -c "import json; d = json.load(open('$(EDGE_DESIGN)')); \
                    print(' '.join(p.replace(' ', ':') for p in d['bench']['plusargs']))")
EDGE_PERIOD     = $(shell python3 -c "import json; print(json.load(open('$(EDGE_DESIGN)'))['clocks'][0]['period_ns'])")

eco-rule-fault: SIM_CPUS = $(EDGE_CPUS)
eco-rule-fault: eco-copy eco-vectors
	rm -rf $(EDGE_FAULT)
	mkdir -p $(EDGE_FAULT)
	printf '%s\n' $(SEQ_MODEL) $(EDGE_TOP_RTL) $(SRAM_MODELS) $(EDGE_BENCH) > $(EDGE_FAULT)/edge.f
	printf '%s\n' $(SEQ_MODEL) $(TOP_RTL) $(SRAM_MODELS) $(EDGE_BENCH) > $(EDGE_FAULT)/level.f
	@for rtl in edge level; do \
	  for entry in $(EDGE_PLUSARGS); do \
	    plusargs="$$(echo $$entry | tr ':' ' ')"; \
	    name="$$(echo $$plusargs | sed 's/+//g; s/ /,/g')"; \
	    mkdir -p $(EDGE_FAULT)/$$rtl/$$name; \
	    $(call SIM_EXEC,$(EDGE_FAULT)/$$rtl/$$name,$(EDGE_FAULT)/$$rtl.f,csu_top_tb,$$plusargs +period_ns=$(EDGE_PERIOD)); \
	    echo "$$rtl $$name: exit $$(cat $(EDGE_FAULT)/$$rtl/$$name/exit), $$(tail -1 $(EDGE_FAULT)/$$rtl/$$name/sim.log)"; \
	  done; \
	done
	python3 $(EDGE_SOURCE)/rule_fault.py --cases $(EDGE_CASES) --edge $(EDGE_FAULT)/edge --level $(EDGE_FAULT)/level \
	  $(foreach entry,$(EDGE_PLUSARGS),"$(subst :, ,$(entry))") > $(EDGE_FAULT)/report.txt; \
	  status=$$?; cat $(EDGE_FAULT)/report.txt; exit $$status

# -----------------------------------------------------------------------------
# Trigger mutants: the new logic broken three ways, each must fail the bench
# -----------------------------------------------------------------------------
# Sign-off's mutants check draws its mutants at random and drew none in the
# trigger logic, so these three are made here on the patched copy: the
# history register stuck at 0 (release 1.1's rule), the history register's
# inversion dropped (a trigger on the second high sample), and the history
# register fed from the pin (capture and history then always agree, and no
# trigger is ever taken). Each copy must differ from the patched RTL, and
# the patched bench must fail at least one of the runs that hold the new
# cases (triggers, resets, stream) on each; a mutant that passes them all
# fails the target.
EDGE_MUTANTS    := $(EDGE_CHECKS)/trigger_mutants
EDGE_MUTANT_RUNS = $(filter +test=triggers% +test=resets% +test=stream%,$(EDGE_PLUSARGS))
EDGE_MUTANT_NAMES := history_zero inversion_dropped history_from_pin
EDGE_MUTANT_history_zero      := s/trig_history <= trig_capture;/trig_history <= 1'b0;/
EDGE_MUTANT_inversion_dropped := s/trig_capture \& ~trig_history/trig_capture \& trig_history/
EDGE_MUTANT_history_from_pin  := s/trig_history <= trig_capture;/trig_history <= trig;/
# An edit of a comment alone, which no bench can catch: eco-trigger-mutants-
# fault runs it as the only mutant, and the target must then fail.
EDGE_MUTANT_comment_only      := s/rising edges only/rising edges alone/

# $(1) mutant name: its copy and runs, and a line PASS (caught) or FAIL
# (survives) in the report; the rule itself fails only on a copy that the
# edit left unchanged.
define EDGE_MUTANT_RULE
.PHONY: eco-trigger-mutant-$(1)
eco-trigger-mutant-$(1): SIM_CPUS = $(EDGE_CPUS)
eco-trigger-mutant-$(1): eco-copy eco-vectors
	rm -rf $(EDGE_MUTANTS)/$(1)
	mkdir -p $(EDGE_MUTANTS)/$(1)
	sed -e "$(EDGE_MUTANT_$(1))" $(EDGE_RTL) > $(EDGE_MUTANTS)/$(1)/csu_top.sv
	! cmp -s $(EDGE_RTL) $(EDGE_MUTANTS)/$(1)/csu_top.sv
	printf '%s\n' $(SEQ_MODEL) $(patsubst $(EDGE_RTL),$(EDGE_MUTANTS)/$(1)/csu_top.sv,$(EDGE_TOP_RTL)) \
	  $(SRAM_MODELS) $(EDGE_BENCH) > $(EDGE_MUTANTS)/$(1)/files.f
	@failed=0; \
	for entry in $(EDGE_MUTANT_RUNS); do \
	  plusargs="$$$$(echo $$$$entry | tr ':' ' ')"; \
	  run="$$$$(echo $$$$plusargs | sed 's/+//g; s/ /,/g')"; \
	  mkdir -p $(EDGE_MUTANTS)/$(1)/$$$$run; \
	  $$(call SIM_EXEC,$(EDGE_MUTANTS)/$(1)/$$$$run,$(EDGE_MUTANTS)/$(1)/files.f,csu_top_tb,$$$$plusargs +period_ns=$(EDGE_PERIOD)); \
	  if [ "$$$$(cat $(EDGE_MUTANTS)/$(1)/$$$$run/exit)" != 0 ] && grep -q "^BENCH FAIL" $(EDGE_MUTANTS)/$(1)/$$$$run/sim.log; then \
	    failed=$$$$((failed + 1)); \
	    echo "mutant $(1), $$$$run: fails ($$$$(grep -m1 '^BENCH FAIL' $(EDGE_MUTANTS)/$(1)/$$$$run/sim.log | cut -c1-140))"; \
	  else echo "mutant $(1), $$$$run: passes"; fi; \
	done; \
	if [ $$$$failed -gt 0 ]; then echo "PASS mutant $(1) caught by $$$$failed of $(words $(EDGE_MUTANT_RUNS)) runs" | tee -a $(EDGE_MUTANTS)/report.txt; \
	else echo "FAIL mutant $(1) survives" | tee -a $(EDGE_MUTANTS)/report.txt; fi
endef
$(foreach name,$(EDGE_MUTANT_NAMES) comment_only,$(eval $(call EDGE_MUTANT_RULE,$(name))))

.PHONY: eco-trigger-mutants
eco-trigger-mutants:
	rm -rf $(EDGE_MUTANTS)
	mkdir -p $(EDGE_MUTANTS)
	@test "$(words $(EDGE_MUTANT_RUNS))" = 3 || { echo "expected the runs triggers, resets and stream, found: $(EDGE_MUTANT_RUNS)"; exit 1; }
	$(MAKE) $(addprefix eco-trigger-mutant-,$(EDGE_MUTANT_NAMES))
	cat $(EDGE_MUTANTS)/report.txt
	test "$$(grep -c '^PASS mutant' $(EDGE_MUTANTS)/report.txt)" = $(words $(EDGE_MUTANT_NAMES))

.PHONY: eco-trigger-mutants-fault
eco-trigger-mutants-fault:
	! $(MAKE) eco-trigger-mutants EDGE_MUTANT_NAMES=comment_only > $(EDGE_CHECKS)/trigger_mutants_fault.log 2>&1
	grep "^FAIL mutant comment_only survives" $(EDGE_CHECKS)/trigger_mutants_fault.log
