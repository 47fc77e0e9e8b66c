# =============================================================================
# Makefile : synthesis, layout and checks of the clutter synthesizer
# =============================================================================
include tools/tools.mk

.DELETE_ON_ERROR:

BUILD        ?= build

# Stages depend on the content of their sources, not on their dates: each
# source has a hash stamp under $(STAMPS) that is rewritten only when the hash
# changes, so a fresh checkout over a kept build folder rebuilds nothing that
# is unchanged. $(call src,FILES) names the stamps of FILES.
STAMPS := $(BUILD)/stamps
src    = $(addprefix $(STAMPS)/,$(addsuffix .sha,$(1)))

$(STAMPS)/%.sha: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# A stage's make settings, in a stamp of their own; $(1) the stamp, $(2) the text
settings_stamp = mkdir -p $(dir $(1)); printf '%s\n' '$(2)' > $(1).new; \
                 if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); fi

.PHONY: FORCE
FORCE:
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# -----------------------------------------------------------------------------
# Kit: slow and fast corners, three threshold flavours
# -----------------------------------------------------------------------------
LIB_DIR   := $(PLATFORM_DIR)/lib/NLDM
VT_TAGS   := R L SL
VT_NAMES  := RVT LVT SLVT
LIB_SLOW  := $(foreach vt,$(VT_NAMES), \
               $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
               $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
LIB_FAST  := $(foreach vt,$(VT_NAMES), \
               $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
               $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz)
LIB_TYPICAL := $(foreach vt,$(VT_NAMES), \
               $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
               $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz)
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
export LIB_FILES = $(LIB_SLOW)
export LEF_FILES

# Plain flops map to DFFHQN, whose scan twin SDFH is swapped in after the
# floorplan: DFFHQx4 has no twin, and scan flops are left to that swap. The
# rest is the kit's own list, which keeps congested cells out. Layout adds
# buffers and inverters in R and L only: SLVT stays with the logic that
# synthesis placed on late paths, so that the share holds under 28%.
KIT_DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7*
SYNTH_DONT_USE  := $(KIT_DONT_USE) DFFHQx4* SDF* ICG*
LAYOUT_DONT_USE := $(KIT_DONT_USE) DFFHQx4* BUF*_SL INV*_SL
export LAYOUT_DONT_USE

# -----------------------------------------------------------------------------
# Channel tile
# -----------------------------------------------------------------------------
TILE       := $(BUILD)/csu_tile
TILE_FLOW  := flow/csu_tile
TILE_RTL   := rtl/csu_pkg.sv rtl/csu_clock_gate.sv rtl/csu_tile_gain.sv rtl/csu_tile.sv
TILE_SDC   := constraints/csu_tile_func.sdc
TILE_LIBTCL := $(call src,$(wildcard flow/lib/*.tcl) $(TILE_FLOW)/setup.tcl $(TILE_SDC))

# The specification's 28 ps, plus 20 ps for the scan flops that layout swaps
# in: SDFHx1 needs 12 to 20 ps more setup than DFFHQNx1 at the slow corner
# (20 ps slews; L, SL and R), and 1 to 2 ps more clock-to-output.
TILE_SYNTH_UNCERTAINTY := 48

$(STAMPS)/tile_synth.settings: FORCE
	@$(call settings_stamp,$@,$(TILE_SYNTH_UNCERTAINTY) $(SYNTH_DONT_USE) $(LIB_SLOW) $(LEF_FILES))

$(TILE)/synth/csu_tile.v: $(call src,$(TILE_RTL) $(TILE_SDC) tools/synth.tcl) $(STAMPS)/tile_synth.settings
	mkdir -p $(TILE)/synth
	SYNTH_TOP=csu_tile SYNTH_FILES="$(TILE_RTL)" SYNTH_SDC=$(TILE_SDC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_BLACKBOXES= SYNTH_RESETS=rst_n SYNTH_SETUP_UNCERTAINTY=$(TILE_SYNTH_UNCERTAINTY) \
	SYNTH_LIBS="$(LIB_SLOW)" SYNTH_LEFS="$(LEF_FILES)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_OUT=$@ SYNTH_REPORTS=$(TILE)/synth \
	$(call SYNTH_RUN,$(TILE)/synth/synth.log) || (tail -30 $(TILE)/synth/synth.log; exit 1)
	grep -h "FLOW-040" $(TILE)/synth/synth.log || true

$(TILE)/2_floorplan.odb: $(TILE)/synth/csu_tile.v $(call src,$(TILE_FLOW)/floorplan.tcl) $(TILE_LIBTCL)
	BUILD_DIR=$(TILE) NETLIST=$< $(call LAYOUT_RUN,$(TILE_FLOW)/floorplan.tcl,$(TILE)/2_floorplan.log)
	@if $(UNMATCHED_CONSTRAINTS) $(TILE)/2_floorplan.log; then echo "a constraint matches nothing"; exit 1; fi

$(TILE)/3_1_slices.odb: $(TILE)/2_floorplan.odb $(call src,$(TILE_FLOW)/slices.tcl) $(TILE_LIBTCL)
	BUILD_DIR=$(TILE) $(call LAYOUT_RUN,$(TILE_FLOW)/slices.tcl,$(TILE)/3_1_slices.log)

$(TILE)/3_place.odb: $(TILE)/3_1_slices.odb $(call src,$(TILE_FLOW)/place.tcl) $(TILE_LIBTCL)
	BUILD_DIR=$(TILE) $(call LAYOUT_RUN,$(TILE_FLOW)/place.tcl,$(TILE)/3_place.log)
	@if $(UNMATCHED_CONSTRAINTS) $(TILE)/3_place.log; then echo "a constraint matches nothing"; exit 1; fi

# From the clock tree on, every stage times and repairs the slow and fast
# corners in one session, and starts from the stage before it.
TILE_STAGE_TCL := $(TILE_LIBTCL) $(call src,$(TILE_FLOW)/stages.tcl tools/layout_hooks.tcl)
TILE_CORNERS_ENV = BUILD_DIR=$(TILE) FAST_LIB_FILES="$(LIB_FAST)" FLOW_TOOL_HOOKS=tools/layout_hooks.tcl

$(TILE)/4_cts.odb: $(TILE)/3_place.odb $(call src,$(TILE_FLOW)/clock.tcl) $(TILE_STAGE_TCL)
	$(TILE_CORNERS_ENV) $(call LAYOUT_RUN,$(TILE_FLOW)/clock.tcl,$(TILE)/4_cts.log) \
	  || (grep -E "ERROR|Error" $(TILE)/4_cts.log | head; exit 1)
	@grep "^FIGURE 4_cts" $(TILE)/4_cts.log

$(TILE)/5_1_grt.odb: $(TILE)/4_cts.odb $(call src,$(TILE_FLOW)/groute.tcl) $(TILE_STAGE_TCL)
	$(TILE_CORNERS_ENV) $(call LAYOUT_RUN,$(TILE_FLOW)/groute.tcl,$(TILE)/5_1_grt.log) \
	  || (grep -E "ERROR|Error" $(TILE)/5_1_grt.log | head; exit 1)
	@grep "^FIGURE 5_1_grt" $(TILE)/5_1_grt.log

$(TILE)/5_2_route.odb: $(TILE)/5_1_grt.odb $(call src,$(TILE_FLOW)/route.tcl) $(TILE_STAGE_TCL)
	$(TILE_CORNERS_ENV) $(call LAYOUT_RUN,$(TILE_FLOW)/route.tcl,$(TILE)/5_2_route.log) \
	  || (grep -E "ERROR|Error" $(TILE)/5_2_route.log | head; exit 1)
	@grep "^FIGURE 5_2_route" $(TILE)/5_2_route.log

# Timing change round on the routed tile, on extracted wires
$(TILE)/5_3_eco.odb: $(TILE)/5_2_route.odb $(call src,$(TILE_FLOW)/route_eco.tcl tools/layout_hooks.tcl) $(TILE_STAGE_TCL)
	$(TILE_CORNERS_ENV) ECO_FROM=5_2_route ECO_TO=5_3_eco \
	  $(call LAYOUT_RUN,$(TILE_FLOW)/route_eco.tcl,$(TILE)/5_3_eco.log) \
	  || (grep -E "ERROR|Error" $(TILE)/5_3_eco.log | head; exit 1)
	@grep "^FIGURE 5_3_eco" $(TILE)/5_3_eco.log

# Final database with fill, and its sign-off copies in final/, from the last
# routed stage.
TILE_FINAL  := $(TILE)/final
TILE_ROUTED ?= 5_3_eco
$(TILE_FINAL)/csu_tile.def: $(TILE)/$(TILE_ROUTED).odb $(call src,$(TILE_FLOW)/final.tcl) $(TILE_STAGE_TCL)
	$(TILE_CORNERS_ENV) FINAL_FROM=$(TILE_ROUTED) \
	  $(call LAYOUT_RUN,$(TILE_FLOW)/final.tcl,$(TILE)/6_final.log) \
	  || (grep -E "ERROR|Error" $(TILE)/6_final.log | head; exit 1)
	@grep "^FIGURE 6_final" $(TILE)/6_final.log

# GDS: the final DEF streamed by KLayout with the platform's layer map, each
# standard cell an instance of the kit's layout. The technology file is a
# run-time copy whose LEF paths count from the DEF's folder.
TILE_GDS_CELLS := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
$(TILE_FINAL)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	mkdir -p $(TILE_FINAL)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(LEF_FILES) --reference-dir $(TILE_FINAL)
$(TILE_FINAL)/csu_tile.gds: $(TILE_FINAL)/csu_tile.def $(TILE_FINAL)/klayout.lyt
	$(PIN) klayout -zz -rd design_name=csu_tile -rd in_def=$< -rd in_files="$(TILE_GDS_CELLS)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(TILE_FINAL)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TILE_FINAL)/gds.log 2>&1 || (tail $(TILE_FINAL)/gds.log; exit 1)
	grep -E "ERROR|All LEF cells|orphan" $(TILE_FINAL)/gds.log

# Views of the final tile, one corner a session, from the SDC without its
# driving cell; the abstract comes with the slow view.
TILE_VIEW_ENV = BUILD_DIR=$(TILE) VIEW_STAGE=6_final
$(TILE_FINAL)/csu_tile_SS.lib: $(TILE_FINAL)/csu_tile.def $(call src,$(TILE_FLOW)/views.tcl)
	$(TILE_VIEW_ENV) VIEW_CORNER=SS VIEW_LIB=$@ VIEW_LEF=$(TILE_FINAL)/csu_tile.lef \
	  $(call LAYOUT_RUN,$(TILE_FLOW)/views.tcl,$(TILE_FINAL)/views_SS.log)
$(TILE_FINAL)/csu_tile_TT.lib: $(TILE_FINAL)/csu_tile.def $(call src,$(TILE_FLOW)/views.tcl)
	$(TILE_VIEW_ENV) VIEW_CORNER=TT VIEW_LIB=$@ VIEW_LEF= LIB_FILES="$(LIB_TYPICAL)" \
	  $(call LAYOUT_RUN,$(TILE_FLOW)/views.tcl,$(TILE_FINAL)/views_TT.log)
$(TILE_FINAL)/csu_tile_FF.lib: $(TILE_FINAL)/csu_tile.def $(call src,$(TILE_FLOW)/views.tcl)
	$(TILE_VIEW_ENV) VIEW_CORNER=FF VIEW_LIB=$@ VIEW_LEF= LIB_FILES="$(LIB_FAST)" \
	  $(call LAYOUT_RUN,$(TILE_FLOW)/views.tcl,$(TILE_FINAL)/views_FF.log)
TILE_FINAL_VIEWS := $(foreach corner,SS TT FF,$(TILE_FINAL)/csu_tile_$(corner).lib)

# Project checks on the routed tile: every sliced register still in its
# column, and the views in the order of their corners.
tile-final-checks: $(TILE_FINAL)/csu_tile.def $(TILE_FINAL_VIEWS)
	SLICE_DEF=$(TILE_FINAL)/csu_tile.def SLICE_PLAN=$(TILE)/slices.tsv SLICE_PATTERN='$(TILE_SLICE_PATTERN)' \
	  $(call VIEW_RUN,scripts/slice_check.tcl,$(TILE_FINAL)/slice_check.log) \
	  || (grep -E "FAIL|slice check" $(TILE_FINAL)/slice_check.log; exit 1)
	grep "slice check" $(TILE_FINAL)/slice_check.log
	python3 $(TILE_FLOW)/view_check.py $(foreach corner,FF TT SS,$(TILE_FINAL)/csu_tile_$(corner).lib)
	python3 scripts/layout_figures.py --def $(TILE_FINAL)/csu_tile.def --lef $(LEF_FILES) --slvt-share 0.28

# The view check must fail on views given in the wrong order.
tile-view-fault: $(TILE_FINAL_VIEWS)
	if python3 $(TILE_FLOW)/view_check.py $(TILE_FINAL)/csu_tile_SS.lib $(TILE_FINAL)/csu_tile_FF.lib \
	  > $(TILE_FINAL)/view_fault.log; then echo "the view check passed a slow view as the fast one"; exit 1; fi
	tail -1 $(TILE_FINAL)/view_fault.log

# Slice plan for the hand-off: every sliced register of the final tile with
# its band, bit, column and placed location. It writes no table when a
# register is missing, unplaced, not fixed or outside the column of its bit.
SLICE_PLAN_CSV := $(BUILD)/handoff/csu_tile/slice_plan.csv
SLICE_PLAN_ENV  = BUILD_DIR=$(TILE) SLICE_PLAN=$(TILE)/slices.tsv SLICE_PATTERN='$(TILE_SLICE_PATTERN)'
slice-plan: $(TILE_FINAL)/csu_tile.def
	mkdir -p $(dir $(SLICE_PLAN_CSV))
	$(SLICE_PLAN_ENV) SLICE_DEF=$< SLICE_CSV=$(SLICE_PLAN_CSV) \
	  $(call VIEW_RUN,scripts/slice_plan.tcl,$(TILE_FINAL)/slice_plan.log) \
	  || (grep -E "FAIL|slice plan" $(TILE_FINAL)/slice_plan.log; exit 1)
	grep "slice plan" $(TILE_FINAL)/slice_plan.log

# The slice plan must refuse a layout with one sliced register renamed away
# and one left unplaced.
slice-plan-fault: $(TILE_FINAL)/csu_tile.def
	mkdir -p $(TILE)/faults
	perl -pe 's/acc_q\\\[7\\\](?=\$$)/spare_q\\[7\\]/g; s/^(\s*- partial_qi\\\[40\\\]\S* \S+ )\+ FIXED \( \d+ \d+ \) \S+/$$1+ UNPLACED/' \
	  $< > $(TILE)/faults/slice_plan.def
	grep -q '^ *- spare_q' $(TILE)/faults/slice_plan.def
	grep -q '^ *- partial_qi.*+ UNPLACED ;' $(TILE)/faults/slice_plan.def
	if $(SLICE_PLAN_ENV) SLICE_DEF=$(TILE)/faults/slice_plan.def SLICE_CSV=$(TILE)/faults/slice_plan.csv \
	  $(call VIEW_RUN,scripts/slice_plan.tcl,$(TILE)/faults/slice_plan.log); then \
	  echo "the slice plan took a missing and an unplaced register"; exit 1; fi
	test ! -e $(TILE)/faults/slice_plan.csv
	grep -E "FAIL|slice plan" $(TILE)/faults/slice_plan.log

tile-route-picture: $(TILE_FINAL)/csu_tile.def
	PICTURE_DEF=$< PICTURE_PNG=runs/csu_tile_route.png PICTURE_WIDTH=400 \
	  $(call VIEW_RUN,scripts/picture.tcl,$(TILE_FINAL)/picture.log)

# Whole sign-off of the tile, both modes; TILE_SIGNOFF_ARGS=--record writes
# its figures to runs/signoff.csv.
TILE_SIGNOFF_ARGS ?=
tile-signoff: $(TILE_FINAL)/csu_tile.def $(TILE_FINAL)/csu_tile.gds
	$(PIN) $(SIGNOFF) run signoff/csu_tile.toml -j $(THREADS) --out $(BUILD)/signoff/csu_tile $(TILE_SIGNOFF_ARGS)

# Abstract and timing views for the top, from the clock tree stage until the
# tile is routed; one session a corner.
TILE_VIEW_STAGE ?= 4_cts
$(TILE)/csu_tile.lef $(TILE)/csu_tile_slow.lib: $(TILE)/$(TILE_VIEW_STAGE).odb $(call src,$(TILE_FLOW)/views.tcl)
	BUILD_DIR=$(TILE) VIEW_STAGE=$(TILE_VIEW_STAGE) VIEW_CORNER=slow \
	  $(call LAYOUT_RUN,$(TILE_FLOW)/views.tcl,$(TILE)/views_slow.log)
$(TILE)/csu_tile_fast.lib: $(TILE)/$(TILE_VIEW_STAGE).odb $(call src,$(TILE_FLOW)/views.tcl)
	BUILD_DIR=$(TILE) VIEW_STAGE=$(TILE_VIEW_STAGE) VIEW_CORNER=fast LIB_FILES="$(LIB_FAST)" \
	  $(call LAYOUT_RUN,$(TILE_FLOW)/views.tcl,$(TILE)/views_fast.log)
tile-views: $(TILE)/csu_tile.lef $(TILE)/csu_tile_slow.lib $(TILE)/csu_tile_fast.lib

# A change round on a saved stage: make tile-eco ECO_FROM=4_cts ECO_TO=4_eco ECO_EDITS=eco/NAME.tcl
tile-eco: $(TILE)/$(ECO_FROM).odb
	BUILD_DIR=$(TILE) ECO_FROM=$(ECO_FROM) ECO_TO=$(ECO_TO) ECO_EDITS=$(ECO_EDITS) \
	  $(call LAYOUT_RUN,$(TILE_FLOW)/eco.tcl,$(TILE)/$(ECO_TO).log)

.PHONY: tile-synth tile-floorplan tile-slices tile-place tile-clock tile-checks tile-picture tile-eco tile-slice-fault tile-early tile-views
.PHONY: tile-groute tile-route tile-route-eco tile-final tile-gds tile-final-views tile-final-checks tile-view-fault
.PHONY: tile-route-picture tile-signoff slice-plan slice-plan-fault
tile-synth:       $(TILE)/synth/csu_tile.v
tile-floorplan:   $(TILE)/2_floorplan.odb
tile-slices:      $(TILE)/3_1_slices.odb
tile-place:       $(TILE)/3_place.odb
tile-clock:       $(TILE)/4_cts.odb
tile-groute:      $(TILE)/5_1_grt.odb
tile-route:       $(TILE)/5_2_route.odb
tile-route-eco:   $(TILE)/5_3_eco.odb
tile-final:       $(TILE_FINAL)/csu_tile.def
tile-gds:         $(TILE_FINAL)/csu_tile.gds
tile-final-views: $(TILE_FINAL_VIEWS)

# Project checks on the placed tile: slices, utilisation, threshold share.
# The plan covers every register of the multiply-accumulate pipeline.
TILE_SLICE_PATTERN := ^(partial_(ii|qq|iq|qi)|product_[iq]|lane_sum_[iq]|acc_[iq])\[
tile-checks: $(TILE)/3_place.odb
	SLICE_DEF=$(TILE)/3_place.def SLICE_PLAN=$(TILE)/slices.tsv SLICE_PATTERN='$(TILE_SLICE_PATTERN)' \
	  $(call VIEW_RUN,scripts/slice_check.tcl,$(TILE)/reports/slice_check.log) \
	  || (grep -E "FAIL|slice check" $(TILE)/reports/slice_check.log; exit 1)
	grep "slice check" $(TILE)/reports/slice_check.log
	python3 scripts/layout_figures.py --def $(TILE)/2_floorplan.def --lef $(LEF_FILES) --utilisation 0.58
	python3 scripts/layout_figures.py --def $(TILE)/3_place.def --lef $(LEF_FILES) --slvt-share 0.28

# The slice check must fail on a layout with one register moved one column east.
tile-slice-fault: $(TILE)/3_place.odb
	mkdir -p $(TILE)/faults
	perl -pe 's/^(\s*- acc_i\\\[5\\\]\S* \S+ \+ FIXED \( )(\d+)/$$1.($$2 + 1458)/e' \
	  $(TILE)/3_place.def > $(TILE)/faults/slice_moved.def
	! cmp -s $(TILE)/3_place.def $(TILE)/faults/slice_moved.def
	if SLICE_DEF=$(TILE)/faults/slice_moved.def SLICE_PLAN=$(TILE)/slices.tsv SLICE_PATTERN='$(TILE_SLICE_PATTERN)' \
	  $(call VIEW_RUN,scripts/slice_check.tcl,$(TILE)/faults/slice_moved.log); then \
	  echo "the slice check passed a moved register"; exit 1; fi
	grep -E "FAIL|slice check" $(TILE)/faults/slice_moved.log

# Sign-off's early run on the placed tile: constraints in both modes, taps.
tile-early: $(TILE)/3_place.odb
	$(SIGNOFF) run signoff/csu_tile.toml --early $(TILE)/3_place.def

tile-picture: $(TILE)/3_place.odb
	PICTURE_DEF=$(TILE)/3_place.def PICTURE_PNG=runs/csu_tile_place.png \
	  $(call VIEW_RUN,scripts/picture.tcl,$(TILE)/reports/picture.log)

# -----------------------------------------------------------------------------
# Levels together
# -----------------------------------------------------------------------------
.PHONY: synth floorplan place ci-flow versions
synth:     tile-synth
floorplan: tile-floorplan
place:     tile-place

# CI: the tile through global placement. The place step stops on an
# unconstrained endpoint, an illegal macro or an open supply pin, and the
# rule above on a constraint that matches nothing.
ci-flow: tile-place tile-checks

versions:
	$(TOOL_VERSIONS)

-include flow/csu_top/csu_top.mk
include flow/spares.mk

# -----------------------------------------------------------------------------
# CI: equivalence, floorplan and scan targets, sign-off's early run
# -----------------------------------------------------------------------------
include tools/equivalence.mk

# Targets of the floorplan and scan plan, against which the check below holds
# the placed design and the flow's settings of each level. The tile's
# utilisation at the floorplan is read after the slices, where the netlist
# of the floorplan first holds the spare cells.
TILE_CHAINS      := 2
TILE_UTILISATION := 0.58
TOP_CHAINS       := 16
TOP_UTILISATION  := 0.52
TARGET_CHECK      = python3 scripts/check_targets.py

.PHONY: tile-targets top-targets ci
tile-targets: $(TILE)/3_place.odb
	mkdir -p $(TILE)/reports
	$(TARGET_CHECK) tile --def $(TILE)/3_place.def --floorplan-def $(TILE)/3_1_slices.def \
	  --setup $(TILE_FLOW)/setup.tcl --lef $(LEF_FILES) --chains $(TILE_CHAINS) \
	  --utilisation $(TILE_UTILISATION) --tolerance 0.01 > $(TILE)/reports/targets.txt; \
	  status=$$?; cat $(TILE)/reports/targets.txt; exit $$status

# The top as it stands, placed or (TOP_TARGET_DEF) final; this never
# rebuilds it.
TOP_TARGET_DEF ?= $(TOP)/3_place.def
top-targets:
	mkdir -p $(TOP)/reports
	$(TARGET_CHECK) top --def $(TOP_TARGET_DEF) --floorplan-def $(TOP)/2_floorplan.def \
	  --setup $(TOP_FLOW)/setup.tcl --lef $(TOP_VIEW_LEFS) --chains $(TOP_CHAINS) \
	  --tile-chains $(TILE)/reports/scan_chains.txt \
	  --utilisation $(TOP_UTILISATION) --tolerance 0.02 > $(TOP)/reports/targets.txt; \
	  status=$$?; cat $(TOP)/reports/targets.txt; exit $$status

# The target check on copies of the top as it stands (TOP_TARGET_DEF): the
# scan multiplexer of a synchronizer flop cut from scan_en's inverse must
# fail "scan multiplexers" and "flops without scan"; that flop's output cut
# from the chain must fail "scan flops on a chain".
SCAN_MUX_FAULTS := $(TOP)/faults/scan_mux
SCAN_MUX_FLOP   := u_reset_async_fclk.rst_meta_n$$_DFF_PN0_
SCAN_MUX_CHECK   = $(TARGET_CHECK) top --def $(1) --floorplan-def $(TOP)/2_floorplan.def \
  --setup $(TOP_FLOW)/setup.tcl --lef $(TOP_VIEW_LEFS) --chains $(TOP_CHAINS) \
  --tile-chains $(TILE)/reports/scan_chains.txt --utilisation $(TOP_UTILISATION) --tolerance 0.02 > $(2); \
  status=$$?; grep -E "^FAIL" $(2); \
  test $$status -eq 1 || { echo "the target check gave exit $$status, not 1, on $(1)"; exit 1; }
.PHONY: top-scan-mux-fault
top-scan-mux-fault:
	mkdir -p $(SCAN_MUX_FAULTS)
	FLOP='$(SCAN_MUX_FLOP)' perl -pe '$$n += s/ \( \Q$$ENV{FLOP}\E_scan_mux B[12] \)//g; END { die "cut $$n of the 2 B pins\n" unless $$n == 2 }' \
	  $(TOP_TARGET_DEF) > $(SCAN_MUX_FAULTS)/enable_cut.def
	$(call SCAN_MUX_CHECK,$(SCAN_MUX_FAULTS)/enable_cut.def,$(SCAN_MUX_FAULTS)/enable_cut.txt)
	grep -q '^FAIL scan multiplexers:' $(SCAN_MUX_FAULTS)/enable_cut.txt
	grep -q '^FAIL flops without scan: 1 ' $(SCAN_MUX_FAULTS)/enable_cut.txt
	FLOP='$(SCAN_MUX_FLOP)' perl -pe '$$n += s/ \( \Q$$ENV{FLOP}\E QN \)//g; END { die "cut $$n of the 1 QN pin\n" unless $$n == 1 }' \
	  $(TOP_TARGET_DEF) > $(SCAN_MUX_FAULTS)/output_cut.def
	$(call SCAN_MUX_CHECK,$(SCAN_MUX_FAULTS)/output_cut.def,$(SCAN_MUX_FAULTS)/output_cut.txt)
	grep -q '^FAIL scan flops on a chain:' $(SCAN_MUX_FAULTS)/output_cut.txt
	@echo "scan multiplexer fault: the target check failed on both copies in $(SCAN_MUX_FAULTS)"

# -----------------------------------------------------------------------------
# Sign-off of every level
# -----------------------------------------------------------------------------
# Both levels to GDS, routed ECOs included, the sign-off command at each
# level, then the project's own checks on the final layouts and netlists.
# make -k signoff runs every step and lists each that fails.
FINAL_NETLISTS = TILE_SCAN_NETLIST=$(TILE_FINAL)/csu_tile.v TOP_SCAN_NETLIST=$(TOP_FINAL)/csu_top.v

SIGNOFF_STEPS = signoff-tile signoff-tile-checks signoff-top signoff-top-checks signoff-top-targets \
                signoff-tile-flush signoff-top-flush signoff-reset signoff-top-reset signoff-flat-ss signoff-flat-ff \
                signoff-tile-spares signoff-top-spares signoff-top-correlation signoff-top-slvt signoff-top-pins \
                signoff-fifo-crossing
.PHONY: signoff $(SIGNOFF_STEPS)
signoff: $(SIGNOFF_STEPS)
signoff-fifo-crossing:
	$(MAKE) fifo-crossing
signoff-tile:
	$(MAKE) tile-signoff
signoff-tile-checks: signoff-tile
	$(MAKE) tile-final-checks
signoff-top: signoff-tile
	$(MAKE) top-signoff
signoff-top-checks: signoff-top
	$(MAKE) top-checks
signoff-top-targets: signoff-top
	$(MAKE) top-targets TOP_TARGET_DEF=$(TOP_FINAL)/csu_top.def
signoff-tile-flush: signoff-tile
	$(MAKE) tile-scan-flush $(FINAL_NETLISTS)
signoff-top-flush: signoff-top
	$(MAKE) top-scan-flush $(FINAL_NETLISTS)
signoff-reset: signoff-tile
	$(MAKE) reset-x-check $(FINAL_NETLISTS)
signoff-top-reset: signoff-top
	$(MAKE) top-reset-x-check $(FINAL_NETLISTS)
signoff-flat-ss: signoff-top
	$(MAKE) flat-timing FLAT_CORNER=SS
signoff-flat-ff: signoff-top
	$(MAKE) flat-timing FLAT_CORNER=FF
signoff-tile-spares: signoff-tile
	$(MAKE) tile-spare-check
signoff-top-spares: signoff-top
	$(MAKE) top-spare-check
signoff-top-correlation: signoff-top
	$(MAKE) top-clock-correlation
signoff-top-pins: signoff-top
	$(MAKE) top-pin-check
signoff-top-slvt: signoff-top
	python3 scripts/layout_figures.py --def $(TOP_FINAL)/csu_top.def --lef $(TOP_VIEW_LEFS) --slvt-share 0.28

# In order: the flow through global placement, then the checks on its result.
ci:
	$(MAKE) model-test
	$(MAKE) function
	$(MAKE) fifo-crossing
	$(MAKE) ci-flow
	$(MAKE) tile-equiv
	$(MAKE) tile-targets
	$(MAKE) tile-scan-flush
	$(MAKE) reset-x-check
	$(MAKE) tile-early
	$(MAKE) top-synth
	$(MAKE) top-early
	$(MAKE) vectors-same
	$(MAKE) trigger-rule-fault
	$(MAKE) trigger-mutants

# -----------------------------------------------------------------------------
# Model and sign-off of the function, both levels
# -----------------------------------------------------------------------------
SIGNOFF_OUT ?= $(BUILD)/signoff-ci

.PHONY: model-test function top-early
model-test:
	python3 -m pytest -q model

function:
	$(SIGNOFF) run signoff/csu_tile.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/csu_tile
	$(SIGNOFF) run signoff/csu_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/csu_top

# -----------------------------------------------------------------------------
# Command FIFO across clock stops, resets of one domain and crossing skew
# -----------------------------------------------------------------------------
# The FIFO with the command port's two reset synchronizers, where models that
# add per-bit skew, metastable outcomes and late releases stand in for the
# synchronizers (tb/models). Each seed fixes the skew of one run. The fault
# target runs the check on two copies of release 1.4's handshake, whose
# acknowledges have no clear and whose flush requests are raised by clock
# edges alone, each of which must fail: one with the read request so, one
# with the write request.
CROSSING_BUILD := $(BUILD)/crossing
CROSSING_CPUS  ?= 0-3
CROSSING_CHECK  = python3 scripts/fifo_crossing.py --cell-model $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                  --cpus $(CROSSING_CPUS)
CROSSING_FAULTS := read_request write_request
# an acknowledge without its clear; $(1) clock, $(2) clear, $(3) block, $(4) register
CROSSING_ACK     = $$n += s/(always_ff \@\(posedge $(1)) or negedge $(2)(\) begin : $(3)\n)\s*if \(!$(2)\) begin\n\s*$(4) <= 1.b0;\n\s*end else begin\n(\s*)  ($(4) <= [a-z_]+;)\n\s*end\n/$$1$$2$$3$$4\n/;
CROSSING_ACKS    = $(call CROSSING_ACK,fclk,wr_clear_n,wr_acknowledge,wr_ack) $(call CROSSING_ACK,clk,rd_clear_n,rd_acknowledge,rd_ack)
CROSSING_FAULT_read_request  := $(CROSSING_ACKS) $$n += s/ or negedge rd_clear_n\) begin : rd_request/) begin : rd_request/;
CROSSING_FAULT_write_request := $(CROSSING_ACKS) $$n += s/ or negedge wr_clear_n\) begin : wr_request/) begin : wr_request/;

.PHONY: fifo-crossing fifo-crossing-fault
fifo-crossing:
	$(CROSSING_CHECK) --fifo rtl/csu_cmd_fifo.sv --folder $(CROSSING_BUILD)/main

fifo-crossing-fault:
	for fault in $(CROSSING_FAULTS); do \
	  mkdir -p $(CROSSING_BUILD)/$$fault; \
	  case $$fault in \
	    read_request)  edit='$(CROSSING_FAULT_read_request)' ;; \
	    write_request) edit='$(CROSSING_FAULT_write_request)' ;; \
	  esac; \
	  perl -0pe "$$edit"' END { die "the fault changes $$n of 3 places\n" unless $$n == 3 }' \
	    rtl/csu_cmd_fifo.sv > $(CROSSING_BUILD)/$$fault/csu_cmd_fifo.sv || exit 1; \
	  test "$$(diff rtl/csu_cmd_fifo.sv $(CROSSING_BUILD)/$$fault/csu_cmd_fifo.sv | grep -c '^[<>]')" = 18 \
	    || { echo "the fault $$fault does not change the 18 lines of three blocks"; exit 1; }; \
	  echo "fault $$fault:"; \
	  $(CROSSING_CHECK) --fifo $(CROSSING_BUILD)/$$fault/csu_cmd_fifo.sv --folder $(CROSSING_BUILD)/$$fault --expect-fail \
	    || exit 1; \
	done

# The top is not placed in CI: its constraints are judged on the synthesized
# netlist, with the tile taken from its RTL ports.
top-early: $(BUILD)/csu_top/synth/csu_top.v
	$(SIGNOFF) run signoff/csu_top.toml --early $< --out $(SIGNOFF_OUT)/csu_top.early
-include tools/sim.mk

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
# GDS, LEF, Liberty per corner, netlist, and the parasitics that the
# signed-off run extracted; the tile's slice plan; then the standalone SDC
# and the timing reports of each level, mode and corner, their check against
# the layout, and last a manifest of every file in the folder.
HANDOFF := $(BUILD)/handoff

.PHONY: handoff tile-handoff top-handoff
handoff:
	$(MAKE) tile-handoff top-handoff
	$(MAKE) slice-plan
	$(MAKE) spare-table
	$(MAKE) handoff-timing
	$(MAKE) handoff-check
	$(MAKE) handoff-port-clock
	$(MAKE) handoff-manifest

# The mode SDCs need the sign-off helper and the flow's settings, so the
# hand-off carries the standalone SDCs of handoff-timing in their place.
tile-handoff: $(TILE_FINAL)/csu_tile.gds $(TILE_FINAL_VIEWS) $(BUILD)/signoff/csu_tile/report.json
	mkdir -p $(HANDOFF)/csu_tile
	cp $(TILE_FINAL)/csu_tile.gds $(TILE_FINAL)/csu_tile.lef $(TILE_FINAL)/csu_tile.v $(HANDOFF)/csu_tile/
	cp $(TILE_FINAL)/csu_tile_SS.lib $(TILE_FINAL)/csu_tile_TT.lib $(TILE_FINAL)/csu_tile_FF.lib $(HANDOFF)/csu_tile/
	rm -f $(HANDOFF)/csu_tile/csu_tile_func.sdc $(HANDOFF)/csu_tile/csu_tile_shift.sdc
	for corner in SS TT FF; do cp $(BUILD)/signoff/csu_tile/parasitics/$$corner.spef $(HANDOFF)/csu_tile/csu_tile_$$corner.spef; done
	grep -q '"verdict": *"PASS"' $(BUILD)/signoff/csu_tile/report.json || (echo "the tile's last sign-off run did not pass"; exit 1)
$(BUILD)/signoff/csu_tile/report.json:
	$(MAKE) tile-signoff

# The top goes with the verdict of its last sign-off run, which is written
# beside the views; until that is PASS the block is not signed off.
top-handoff: $(TOP_FINAL)/csu_top.gds $(TOP_FINAL_VIEWS) $(BUILD)/signoff/csu_top/report.json
	mkdir -p $(HANDOFF)/csu_top
	cp $(TOP_FINAL)/csu_top.gds $(TOP_FINAL)/csu_top.lef $(TOP_FINAL)/csu_top.v $(HANDOFF)/csu_top/
	cp $(TOP_FINAL)/csu_top_SS.lib $(TOP_FINAL)/csu_top_TT.lib $(TOP_FINAL)/csu_top_FF.lib $(HANDOFF)/csu_top/
	rm -f $(HANDOFF)/csu_top/csu_top_func.sdc $(HANDOFF)/csu_top/csu_top_shift.sdc
	for corner in SS TT FF; do cp $(BUILD)/signoff/csu_top/parasitics/$$corner.spef $(HANDOFF)/csu_top/csu_top_$$corner.spef; done
	python3 -c "import json; print('sign-off verdict:', json.load(open('$(BUILD)/signoff/csu_top/report.json'))['verdict'])" \
	  | tee $(HANDOFF)/csu_top/SIGNOFF.txt
$(BUILD)/signoff/csu_top/report.json:
	$(MAKE) top-signoff

# Standalone SDC, reports and the layout's figures: one session of the
# final layout for each level, mode and corner, the mode SDC read as
# sign-off reads it. Reports at the slow and fast corners.
HANDOFF_WORK      := $(BUILD)/handoff-work
HANDOFF_LEVELS    := csu_tile csu_top
HANDOFF_MODES     := func shift
HANDOFF_CORNERS   := SS TT FF
HANDOFF_REPORTED  := SS FF
HANDOFF_TOLERANCE := 1.0
HANDOFF_HELPER    := /opt/signoff/sdc.tcl
HANDOFF_COMMIT     = $(shell git describe --always --dirty --abbrev=12 2>/dev/null || echo unknown)
HANDOFF_CPUS      ?= 0-3
HANDOFF_THREADS   ?= 1
HANDOFF_OPENROAD   = taskset -c $(HANDOFF_CPUS) openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_STA        = taskset -c $(HANDOFF_CPUS) sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

# The kit's sequential Liberty without the when condition on the clock
# gates' clock arcs, as sign-off reads it: with scan_en held at 1 that
# condition turns off the gate's rising clock arc in OpenSTA, and the
# registers behind every gate go untimed in shift mode. A run-time copy.
$(HANDOFF_WORK)/liberty/%.lib: $(LIB_DIR)/%.lib
	mkdir -p $(dir $@)
	awk '/^ *timing \(\) \{/ { timing = 1; kind = "" } /^ *internal_power \(\) \{/ { timing = 0 } \
	  timing && /^ *timing_type : / { kind = $$3 } \
	  timing && kind ~ /^combinational/ && /^ *when : "\(ENA\) \+ \(!ENA \* SE\)";$$/ { sub(/when.*$$/, ""); timing = 0 } \
	  { print }' $< > $@.new
	! cmp -s $< $@.new
	mv $@.new $@
handoff_kit = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(HANDOFF_WORK)/liberty/$(notdir $(lib)),$(lib)))
HANDOFF_LIBS_SS := $(call handoff_kit,$(LIB_SLOW))
HANDOFF_LIBS_TT := $(call handoff_kit,$(LIB_TYPICAL))
HANDOFF_LIBS_FF := $(call handoff_kit,$(LIB_FAST))

# $(1) level, $(2) mode, $(3) corner
define HANDOFF_SESSIONS
HANDOFF_LAYOUT_FIGURES += $(HANDOFF_WORK)/$(1)_$(2)_$(3).layout.tsv
HANDOFF_CHECKS         += handoff-check-$(1)-$(2)-$(3)
HANDOFF_CHECK_LOGS     += $(HANDOFF_WORK)/check/$(1)_$(2)_$(3).log

$(HANDOFF_WORK)/$(1)_$(2)_$(3).layout.tsv: scripts/handoff_timing.tcl constraints/$(1)_$(2).sdc \
    $(BUILD)/$(1)/final/$(1).def $(BUILD)/signoff/$(1)/parasitics/$(3).spef $(HANDOFF_LIBS_$(3)) \
    $(if $(filter csu_top,$(1)),$(TILE_FINAL)/csu_tile_$(3).lib $(TILE_FINAL)/csu_tile.lef)
	mkdir -p $(HANDOFF_WORK) $(HANDOFF)/$(1)/reports
	@echo "layout session $(1) $(2) $(3)"
	@HANDOFF_STEP=layout HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
	  HANDOFF_LIBS="$(HANDOFF_LIBS_$(3)) $(if $(filter csu_top,$(1)),$(SRAM_LIBS) $(TILE_FINAL)/csu_tile_$(3).lib)" \
	  HANDOFF_LEFS="$(LEF_FILES) $(if $(filter csu_top,$(1)),$(SRAM_LEFS) $(TILE_FINAL)/csu_tile.lef)" \
	  HANDOFF_DEF=$(BUILD)/$(1)/final/$(1).def HANDOFF_SPEF=$(BUILD)/signoff/$(1)/parasitics/$(3).spef \
	  HANDOFF_DEF_SHA=$$$$(sha256sum $(BUILD)/$(1)/final/$(1).def | cut -d' ' -f1) HANDOFF_COMMIT=$(HANDOFF_COMMIT) \
	  HANDOFF_MODE_SDC=constraints/$(1)_$(2).sdc HANDOFF_HELPER=$(HANDOFF_HELPER) \
	  HANDOFF_SDC_OUT=$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc HANDOFF_FIGURES=$$@ \
	  HANDOFF_REPORTS=$(if $(filter $(3),$(HANDOFF_REPORTED)),$(HANDOFF)/$(1)/reports) \
	  $(HANDOFF_OPENROAD) scripts/handoff_timing.tcl > $(HANDOFF_WORK)/$(1)_$(2)_$(3).layout.log 2>&1 \
	  || (grep -E "^HANDOFF|Error" $(HANDOFF_WORK)/$(1)_$(2)_$(3).layout.log; exit 1)
	@grep "^handoff:" $(HANDOFF_WORK)/$(1)_$(2)_$(3).layout.log

# The same figures from the hand-off folder alone, in OpenSTA, against the
# layout's; a missing view fails the check.
handoff-check-$(1)-$(2)-$(3): $(HANDOFF_WORK)/$(1)_$(2)_$(3).layout.tsv $(HANDOFF_LIBS_$(3))
	mkdir -p $(HANDOFF_WORK)/check
	@echo "hand-off session $(1) $(2) $(3) from $$(HANDOFF_FOLDER)"
	@HANDOFF_STEP=check HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_FOLDER=$$(HANDOFF_FOLDER) \
	  HANDOFF_LIBS="$(HANDOFF_LIBS_$(3)) $(if $(filter csu_top,$(1)),$(SRAM_LIBS))" \
	  HANDOFF_FIGURES=$(HANDOFF_WORK)/check/$(1)_$(2)_$(3).tsv HANDOFF_REFERENCE=$$< \
	  HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE) \
	  $(HANDOFF_STA) scripts/handoff_timing.tcl > $(HANDOFF_WORK)/check/$(1)_$(2)_$(3).log 2>&1; \
	  status=$$$$?; grep "^HANDOFF" $(HANDOFF_WORK)/check/$(1)_$(2)_$(3).log; exit $$$$status
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call HANDOFF_SESSIONS,$(level),$(mode),$(corner))))))

HANDOFF_FOLDER ?= $(HANDOFF)

.PHONY: handoff-timing handoff-check handoff-check-fault handoff-manifest $(HANDOFF_CHECKS)
handoff-timing: $(HANDOFF_LAYOUT_FIGURES)

# Worst setup and hold of both sessions, each level, mode and corner
handoff-check: $(HANDOFF_CHECKS)
	rm -f $(HANDOFF_WORK)/agreement.txt.new
	for log in $(HANDOFF_CHECK_LOGS); do grep -h "^HANDOFF TABLE" $$log >> $(HANDOFF_WORK)/agreement.txt.new || exit 1; done
	mv $(HANDOFF_WORK)/agreement.txt.new $(HANDOFF_WORK)/agreement.txt
	cat $(HANDOFF_WORK)/agreement.txt

# The check must fail on a copy of the hand-off folder without one view:
# every file linked but the tile's slow Liberty, which the top's session needs.
handoff-check-fault: $(HANDOFF_WORK)/csu_top_func_SS.layout.tsv
	rm -rf $(HANDOFF_WORK)/fault
	mkdir -p $(HANDOFF_WORK)/fault/folder
	cd $(HANDOFF) && find . -type f | while read file; do \
	  mkdir -p $(CURDIR)/$(HANDOFF_WORK)/fault/folder/$$(dirname $$file); \
	  ln -s $(CURDIR)/$(HANDOFF)/$$file $(CURDIR)/$(HANDOFF_WORK)/fault/folder/$$file; done
	rm $(HANDOFF_WORK)/fault/folder/csu_tile/csu_tile_SS.lib
	if $(MAKE) --no-print-directory handoff-check-csu_top-func-SS HANDOFF_FOLDER=$(HANDOFF_WORK)/fault/folder \
	  > $(HANDOFF_WORK)/fault/missing_view.log 2>&1; then echo "the check passed without a view"; exit 1; fi
	grep "^HANDOFF ERROR: missing view" $(HANDOFF_WORK)/fault/missing_view.log

# Every file in the folder with its size and SHA-256, written last
# The change from release 1.5 that the chip's neighbours follow: the port
# registers' mean clock insertion and the worst output time from the clk
# pin at SS and FF, from flat timing on sign-off's parasitics (make -k
# signoff runs it), beside release 1.5's (runs/release_1_5_flat.txt).
HANDOFF_PORT_CLOCK_BEFORE := runs/release_1_5_flat.txt
.PHONY: handoff-port-clock
handoff-port-clock:
	for corner in SS FF; do \
	  test -f $(FLAT)/$$corner/flat_timing.log || { echo "no flat timing at $$corner: make flat-timing FLAT_CORNER=$$corner"; exit 1; }; \
	  grep -q "^flat: top parasitics .*(extracted by sign-off)" $(FLAT)/$$corner/flat_timing.log \
	    || { echo "flat timing at $$corner did not read sign-off's parasitics"; exit 1; }; \
	done
	mkdir -p $(HANDOFF)/csu_top
	python3 scripts/port_clock_change.py --before-name 1.5 --before $(HANDOFF_PORT_CLOCK_BEFORE) \
	  --after-name 1.6 --after $(FLAT)/SS/flat_timing.log $(FLAT)/FF/flat_timing.log \
	  --csv $(HANDOFF)/csu_top/port_clock_change.csv

handoff-manifest:
	test -d $(HANDOFF)
	{ echo "# MANIFEST.txt : every file of the hand-off, its size and SHA-256"; \
	  echo "# Written by make handoff-manifest at commit $(HANDOFF_COMMIT)"; \
	  echo "# bytes  sha256  path"; \
	  cd $(HANDOFF) && find . -type f ! -name MANIFEST.txt ! -name MANIFEST.txt.new | LC_ALL=C sort | while read file; do \
	    printf '%s  %s  %s\n' $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1) $${file#./}; done; \
	} > $(HANDOFF)/MANIFEST.txt.new
	mv $(HANDOFF)/MANIFEST.txt.new $(HANDOFF)/MANIFEST.txt
	wc -l $(HANDOFF)/MANIFEST.txt
-include tools/flat.mk

# -----------------------------------------------------------------------------
# Trigger rule: vectors, rule fault and trigger mutants (tools/trigger.mk)
# -----------------------------------------------------------------------------
include tools/trigger.mk
