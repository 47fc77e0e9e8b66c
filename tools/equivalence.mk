# =============================================================================
# equivalence.mk : eqcheck of the placed tile netlist against the RTL
# =============================================================================
EQUIV_THREADS := 4
EQUIV_WALL_S  := 600
EQUIV_CLOCKS  := clk
EQUIV_REMOVED := scan_out
TILE_EQUIV    := $(TILE)/equiv
TILE_FAULT    := $(TILE)/equiv_fault

# One gate of the fault copy, which the check must find: the first AND2x2 of
# the R flavour becomes an OR2x2 on the same pins.
EQUIV_FAULT_FROM := AND2x2_ASAP7_75t_R
EQUIV_FAULT_TO   := OR2x2_ASAP7_75t_R

empty :=
space := $(empty) $(empty)
comma := ,

# -----------------------------------------------------------------------------
# Job preparation; $(1) folder, $(2) netlist filter (perl -pe), $(3) netlist
# -----------------------------------------------------------------------------
# The reference is the RTL as gatesyn's flat word-level print. Both designs
# lose the scan outputs, which the RTL ties off, and scan_en is held at 0.
# The netlist copy turns each removed output into a wire of the same width;
# the copy must differ from the netlist in that alone, or the job stops.
define EQUIV_PREPARE
	rm -rf $(1)
	mkdir -p $(1)/in $(1)/out
	gatesyn ref --top csu_tile $(foreach lib,$(LIB_SLOW),--lib $(lib)) \
	  $(foreach port,$(EQUIV_REMOVED),--remove-port $(port)) \
	  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(TILE_RTL) > $(1)/out/ref.log 2>&1 \
	  || (cat $(1)/out/ref.log; exit 1)
	grep -v -E '^(wire|memory|module|file|box) ' $(1)/in/ref.findings || true
	perl -0pe '$(foreach port,$(EQUIV_REMOVED),s/^\s*$(port),\n//m or die "no port $(port)\n"; s/^ output (\[\d+:0\] )?$(port);/ wire $$1$(port);/m or die "no output $(port)\n";)' \
	  $(3) > $(1)/in/net_ports.v
	# three changed lines a port: the port list, and output to wire
	test $$(diff $(3) $(1)/in/net_ports.v | grep -c '^[<>]') -eq $(words $(EQUIV_REMOVED) $(EQUIV_REMOVED) $(EQUIV_REMOVED))
	perl -pe '$(2)' $(1)/in/net_ports.v > $(1)/in/net.v
	rm $(1)/in/net_ports.v
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'csu_tile'" \
	  "verilog_design2_top: 'csu_tile'" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(LIB_SLOW),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(space),$(comma)$(space),$(foreach clock,$(EQUIV_CLOCKS),'$(clock)'))]" \
	  "constants: {scan_en: 0}" \
	  "threads: $(EQUIV_THREADS)" \
	  "budget_wall_s: $(EQUIV_WALL_S)" \
	  "report_json: 'out/report.json'" \
	  "log_file: 'out/eqcheck.log'" > $(1)/in/job.yaml
endef

# eqcheck refuses inputs in its working folder and paths through a symbolic
# link, so the job runs in the real path of its folder, inputs in in/. The
# exit code is left in out/exit: 0 equivalent, 1 a difference, 2 no answer
# within the budget, 3 to 5 a refused input or a tool fault.
define EQUIV_RUN
	cd $$(realpath -e $(1)) && { $(PIN) eqcheck --config in/job.yaml > out/stdout.txt 2>&1; echo $$? > out/exit; }
	grep -h 'Verdict:' $(1)/out/stdout.txt || tail -20 $(1)/out/stdout.txt
	@echo "equivalence: eqcheck exit $$(cat $(1)/out/exit) in $(1)"
endef

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
.PHONY: tile-equiv tile-equiv-fault

# The placed tile against the RTL; passes on exit 0 alone.
tile-equiv: $(TILE)/3_place.odb
	$(call EQUIV_PREPARE,$(TILE_EQUIV),,$(TILE)/3_place.v)
	$(call EQUIV_RUN,$(TILE_EQUIV))
	test "$$(cat $(TILE_EQUIV)/out/exit)" = 0

# The same job on a copy with one gate changed must end as not equivalent
# (exit 1); a pass, no answer or refused job fails this target.
tile-equiv-fault: $(TILE)/3_place.odb
	$(call EQUIV_PREPARE,$(TILE_FAULT),if (!$$done && s/^ $(EQUIV_FAULT_FROM) (\S+)/ $(EQUIV_FAULT_TO) $$1/) { $$done = 1; print STDERR "equivalence: gate $$1 is now $(EQUIV_FAULT_TO)\n" } END { die "no $(EQUIV_FAULT_FROM)\n" unless $$done },$(TILE)/3_place.v)
	$(call EQUIV_RUN,$(TILE_FAULT))
	test "$$(cat $(TILE_FAULT)/out/exit)" = 1
