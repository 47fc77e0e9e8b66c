# =============================================================================
# csu_top.mk : block top level, synthesis to GDS and sign-off
# =============================================================================
TOP        := $(BUILD)/csu_top
TOP_FLOW   := flow/csu_top
TOP_RTL    := rtl/csu_pkg.sv rtl/csu_clock_gate.sv rtl/csu_reset_sync.sv rtl/csu_reset_sync_async.sv rtl/csu_sync_bits.sv \
              rtl/csu_cmd_fifo.sv rtl/csu_cmd_parse.sv rtl/csu_seq.sv rtl/csu_pole_table.sv \
              rtl/csu_sram_state.sv rtl/csu_sram_steer.sv rtl/csu_lane.sv rtl/csu_steer.sv \
              rtl/csu_tile_gain.sv rtl/csu_tile.sv rtl/csu_top.sv
TOP_SDC    := constraints/csu_top_func.sdc
TOP_LIBTCL := $(call src,$(wildcard flow/lib/*.tcl) $(TOP_FLOW)/setup.tcl)

# SRAM views; the tile is a hardened block, read as its abstract
SRAM_NAMES := fakeram_256x64 fakeram_256x128
SRAM_LEFS  := $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
SRAM_LIBS  := $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# The routed and signed-off tile's abstract and views (one corner a session);
# the outline and placed-tile views below served until it was routed.
TILE_LEF      ?= $(TILE)/final/csu_tile.lef
TILE_LIB      ?= $(TILE)/final/csu_tile_SS.lib
TILE_FAST_LIB ?= $(TILE)/final/csu_tile_FF.lib

# The top's heavy steps keep to their own cores.
$(TOP)/%: CPUS    = 8-13
$(TOP)/%: THREADS = 6

# Synthesis sizes for plain flops, whose scan twins need up to 20 ps more
# setup, and its layout estimate missed the 100 to 150 ps of fan-out buffers
# that placement put on the lanes' operand registers (run csu_top_place_11),
# so the top is synthesized with 120 ps of setup uncertainty.
TOP_SYNTH_UNCERTAINTY := 120

# -----------------------------------------------------------------------------
# Synthesis, tile and SRAM wrappers' macros as black boxes
# -----------------------------------------------------------------------------
$(STAMPS)/top_synth.settings: FORCE
	@$(call settings_stamp,$@,$(TOP_SYNTH_UNCERTAINTY) $(SYNTH_DONT_USE) $(LIB_SLOW) $(SRAM_LIBS) $(LEF_FILES))

$(TOP)/synth/csu_top.v: $(call src,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl) $(STAMPS)/top_synth.settings
	mkdir -p $(TOP)/synth
	SYNTH_TOP=csu_top SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_SETUP_UNCERTAINTY=$(TOP_SYNTH_UNCERTAINTY) \
	SYNTH_BLACKBOXES="csu_tile" SYNTH_LIBS="$(LIB_SLOW) $(SRAM_LIBS)" SYNTH_LEFS="$(LEF_FILES)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_OUT=$@ SYNTH_REPORTS=$(TOP)/synth \
	$(call SYNTH_RUN,$(TOP)/synth/synth.log) || (tail -30 $(TOP)/synth/synth.log; exit 1)

# -----------------------------------------------------------------------------
# Tile outline until the tile's abstract exists
# -----------------------------------------------------------------------------
# It reads the tile's floorplan as it stands and never rebuilds it.
$(TOP)/tile_outline/csu_tile.lef: $(TOP_FLOW)/tile_outline.tcl
	test -f $(TILE)/2_floorplan.odb || (echo "no tile floorplan: make tile-floorplan first"; exit 1)
	mkdir -p $(TOP)/tile_outline
	TILE_DB=$(TILE)/2_floorplan.odb OUT=$@ $(call LAYOUT_RUN,$(TOP_FLOW)/tile_outline.tcl,$(TOP)/tile_outline/tile_outline.log)

# Slow-corner view from the tile's placed database until the tile's own flow
# writes views; it reads the database as it stands and never rebuilds it.
$(TOP)/tile_view/csu_tile_slow.lib: $(TOP_FLOW)/tile_view.tcl
	test -f $(TILE)/3_place.odb || (echo "no placed tile: make tile-place first"; exit 1)
	mkdir -p $(TOP)/tile_view
	TILE_DB=$(TILE)/3_place.odb TILE_SDC=$(TILE_SDC) OUT=$@ \
	  $(call LAYOUT_RUN,$(TOP_FLOW)/tile_view.tcl,$(TOP)/tile_view/tile_view.log)

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
TOP_LAYOUT_ENV = BUILD_DIR=$(TOP) TILE_LEF=$(TILE_LEF) TILE_LIB="$(TILE_LIB)" \
                 SRAM_LEFS="$(SRAM_LEFS)" SRAM_LIBS="$(SRAM_LIBS)"

# Every signal pin at its place in the pin plan, release 1.1's
TOP_PIN_PLAN := $(TOP_FLOW)/pin_plan.tsv

$(TOP)/2_floorplan.odb: $(TOP)/synth/csu_top.v $(TILE_LEF) $(call src,$(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pdn.tcl $(TOP_PIN_PLAN)) $(TOP_LIBTCL)
	$(TOP_LAYOUT_ENV) NETLIST=$< PIN_PLAN=$(TOP_PIN_PLAN) $(call LAYOUT_RUN,$(TOP_FLOW)/floorplan.tcl,$(TOP)/2_floorplan.log) \
	  || (grep -E "ERROR|Error" $(TOP)/2_floorplan.log | head; exit 1)
	@if $(UNMATCHED_CONSTRAINTS) $(TOP)/2_floorplan.log; then echo "a constraint matches nothing"; exit 1; fi

$(TOP)/3_place.odb: $(TOP)/2_floorplan.odb $(TILE_LIB) $(call src,$(TOP_FLOW)/place.tcl $(TOP_FLOW)/chains.tcl $(TOP_SDC) tools/layout_hooks_top.tcl) $(TOP_LIBTCL)
	$(TOP_LAYOUT_ENV) FLOW_TOP_HOOKS=tools/layout_hooks_top.tcl $(call LAYOUT_RUN,$(TOP_FLOW)/place.tcl,$(TOP)/3_place.log) \
	  || (grep -E "ERROR|Error" $(TOP)/3_place.log | head; exit 1)
	@if $(UNMATCHED_CONSTRAINTS) $(TOP)/3_place.log; then echo "a constraint matches nothing"; exit 1; fi

.PHONY: top-synth top-floorplan top-place top-checks top-picture
top-synth:     $(TOP)/synth/csu_top.v
top-floorplan: $(TOP)/2_floorplan.odb
top-place:     $(TOP)/3_place.odb

TOP_VIEW_LEFS = $(LEF_FILES) $(SRAM_LEFS) $(TILE_LEF)

# Channel widths between tiles and the top's own utilisation, at the
# floorplan (the starting figure) and after placement; every signal pin at
# its planned place
top-checks: $(TOP)/2_floorplan.odb $(TOP)/3_place.odb
	mkdir -p $(TOP)/reports
	python3 scripts/pin_plan.py --check --def $(TOP)/2_floorplan.def --plan $(TOP_PIN_PLAN)
	python3 scripts/top_floorplan_check.py --def $(TOP)/2_floorplan.def --lef $(TOP_VIEW_LEFS) \
	  > $(TOP)/reports/top_floorplan_2.txt || (cat $(TOP)/reports/top_floorplan_2.txt; exit 1)
	cat $(TOP)/reports/top_floorplan_2.txt
	python3 scripts/top_floorplan_check.py --def $(TOP)/3_place.def --lef $(TOP_VIEW_LEFS) \
	  > $(TOP)/reports/top_floorplan_3.txt || (cat $(TOP)/reports/top_floorplan_3.txt; exit 1)
	cat $(TOP)/reports/top_floorplan_3.txt

# Drawn at 0.25 um a pixel, where the cells show, then halved
top-picture: $(TOP)/3_place.odb
	mkdir -p $(TOP)/reports
	LEF_FILES="$(TOP_VIEW_LEFS)" PICTURE_DEF=$(TOP)/3_place.def PICTURE_PNG=$(TOP)/reports/place_full.png \
	  $(call VIEW_RUN,scripts/top_picture.tcl,$(TOP)/reports/picture.log)
	python3 scripts/top_picture_small.py $(TOP)/reports/place_full.png runs/csu_top_place.png

# Congestion and timing of a global route on the placed top; nothing is saved
top-congestion: $(TOP)/3_place.odb
	$(TOP_LAYOUT_ENV) $(call LAYOUT_RUN,$(TOP_FLOW)/congestion.tcl,$(TOP)/reports/congestion.log) \
	  || (grep -E "ERROR|Error" $(TOP)/reports/congestion.log | head; exit 1)
	grep -E "FIGURE|Total|GRT-9011" $(TOP)/reports/congestion.log

# Trunk, column trees and repair at the slow and fast corners in one session
$(TOP)/4_cts.odb: $(TOP)/3_place.odb $(call src,$(TOP_FLOW)/clock.tcl $(TOP_FLOW)/trunk.tcl $(TOP_FLOW)/chains.tcl tools/layout_hooks_top.tcl) $(TOP_LIBTCL)
	$(TOP_LAYOUT_ENV) FAST_LIB_FILES="$(LIB_FAST)" TILE_FAST_LIB=$(TILE_FAST_LIB) FLOW_TOP_HOOKS=tools/layout_hooks_top.tcl \
	  $(call LAYOUT_RUN,$(TOP_FLOW)/clock.tcl,$(TOP)/4_cts.log) \
	  || (grep -E "ERROR|Error" $(TOP)/4_cts.log | head; exit 1)
	@grep "^FIGURE" $(TOP)/4_cts.log

.PHONY: top-clock top-congestion
top-clock: $(TOP)/4_cts.odb

# -----------------------------------------------------------------------------
# Route, fill, GDS and sign-off
# -----------------------------------------------------------------------------
# From the clock tree on, every stage times and repairs the slow and fast
# corners in one session, with the tile's and SRAMs' views in both, and
# starts from the stage before it.
TOP_STAGE_TCL   := $(TOP_LIBTCL) $(call src,$(TOP_FLOW)/stages.tcl $(TOP_SDC))
TOP_CORNERS_ENV  = $(TOP_LAYOUT_ENV) FAST_LIB_FILES="$(LIB_FAST)" TILE_FAST_LIB=$(TILE_FAST_LIB) \
                   FLOW_TOP_HOOKS=tools/layout_hooks_top.tcl

$(TOP)/5_1_grt.odb: $(TOP)/4_cts.odb $(call src,$(TOP_FLOW)/groute.tcl tools/layout_hooks_top.tcl) $(TOP_STAGE_TCL)
	$(TOP_CORNERS_ENV) $(call LAYOUT_RUN,$(TOP_FLOW)/groute.tcl,$(TOP)/5_1_grt.log) \
	  || (grep -E "ERROR|Error" $(TOP)/5_1_grt.log | head; exit 1)
	@grep "^FIGURE 5_1_grt" $(TOP)/5_1_grt.log

$(TOP)/5_2_route.odb: $(TOP)/5_1_grt.odb $(call src,$(TOP_FLOW)/route.tcl) $(TOP_STAGE_TCL)
	$(TOP_CORNERS_ENV) $(call LAYOUT_RUN,$(TOP_FLOW)/route.tcl,$(TOP)/5_2_route.log) \
	  || (grep -E "ERROR|Error" $(TOP)/5_2_route.log | head; exit 1)
	@grep "^FIGURE 5_2_route" $(TOP)/5_2_route.log

# Timing change round on the routed top, on extracted wires
$(TOP)/5_3_eco.odb: $(TOP)/5_2_route.odb $(call src,$(TOP_FLOW)/route_eco.tcl $(TOP_FLOW)/clock_eco.tcl tools/layout_hooks_top.tcl) $(TOP_STAGE_TCL)
	$(TOP_CORNERS_ENV) ECO_FROM=5_2_route ECO_TO=5_3_eco \
	  $(call LAYOUT_RUN,$(TOP_FLOW)/route_eco.tcl,$(TOP)/5_3_eco.log) \
	  || (grep -E "ERROR|Error" $(TOP)/5_3_eco.log | head; exit 1)
	@grep "^FIGURE 5_3_eco" $(TOP)/5_3_eco.log

# Scan output paths that the routed change round held and that miss their
# aim on extracted wires, sized one cell at a time (no cell added or
# removed); on a layout where all meet the aim it changes nothing.
SCAN_OUT_AIM_PS ?= 10
$(TOP)/5_4_scan.odb: $(TOP)/5_3_eco.odb $(call src,$(TOP_FLOW)/scan_out_eco.tcl) $(TOP_STAGE_TCL)
	$(TOP_CORNERS_ENV) ECO_FROM=5_3_eco ECO_TO=5_4_scan SCAN_OUT_AIM_PS=$(SCAN_OUT_AIM_PS) \
	  $(call LAYOUT_RUN,$(TOP_FLOW)/scan_out_eco.tcl,$(TOP)/5_4_scan.log) \
	  || (grep -E "ERROR|Error" $(TOP)/5_4_scan.log | head; exit 1)
	@grep "^FIGURE 5_4_scan" $(TOP)/5_4_scan.log

# Hold of rst_n in shift mode, which the functional constraints of the
# stages before do not time, repaired on extracted wires; on a layout where
# it meets, the stage changes nothing.
$(TOP)/5_5_reset.odb: $(TOP)/5_4_scan.odb $(call src,$(TOP_FLOW)/reset_hold_eco.tcl constraints/csu_top_shift.sdc tools/layout_hooks_top.tcl) $(TOP_STAGE_TCL)
	$(TOP_CORNERS_ENV) ECO_FROM=5_4_scan ECO_TO=5_5_reset \
	  $(call LAYOUT_RUN,$(TOP_FLOW)/reset_hold_eco.tcl,$(TOP)/5_5_reset.log) \
	  || (grep -E "ERROR|Error" $(TOP)/5_5_reset.log | head; exit 1)
	@grep "^FIGURE 5_5_reset" $(TOP)/5_5_reset.log

# Final database with fill, and its sign-off copies in final/, from the last
# routed stage.
TOP_FINAL  := $(TOP)/final
TOP_ROUTED ?= 5_5_reset
$(TOP_FINAL)/csu_top.def: $(TOP)/$(TOP_ROUTED).odb $(call src,$(TOP_FLOW)/final.tcl) $(TOP_STAGE_TCL)
	$(TOP_CORNERS_ENV) FINAL_FROM=$(TOP_ROUTED) \
	  $(call LAYOUT_RUN,$(TOP_FLOW)/final.tcl,$(TOP)/6_final.log) \
	  || (grep -E "ERROR|Error" $(TOP)/6_final.log | head; exit 1)
	@grep "^FIGURE 6_final" $(TOP)/6_final.log

# GDS: the final DEF streamed by KLayout with the platform's layer map, each
# standard cell an instance of the kit's layout and each tile an instance of
# the signed-off tile's GDS. The SRAMs have only their LEF in the kit: they
# stay empty cells, black boxes to sign-off. The technology file is a
# run-time copy whose LEF paths count from the DEF's folder.
TOP_GDS_CELLS := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
TOP_GDS_EMPTY := fakeram_256x(64|128)
$(TOP_FINAL)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	mkdir -p $(TOP_FINAL)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TOP_VIEW_LEFS) --reference-dir $(TOP_FINAL)
$(TOP_FINAL)/csu_top.gds: $(TOP_FINAL)/csu_top.def $(TOP_FINAL)/klayout.lyt $(call src,$(TOP_FLOW)/gds_merge.py)
	test -f $(TILE_FINAL)/csu_tile.gds || (echo "no tile GDS: make tile-gds first"; exit 1)
	$(PIN) klayout -zz -rd design_name=csu_top -rd in_def=$< -rd in_files="$(TOP_GDS_CELLS)" \
	  -rd block_files=$(TILE_FINAL)/csu_tile.gds -rd allow_empty='$(TOP_GDS_EMPTY)' \
	  -rd out_file=$@ -rd tech_file=$(TOP_FINAL)/klayout.lyt \
	  -r $(TOP_FLOW)/gds_merge.py > $(TOP_FINAL)/gds.log 2>&1 || (tail $(TOP_FINAL)/gds.log; exit 1)
	grep -E "ERROR|black box|wrote" $(TOP_FINAL)/gds.log

top-route-picture: $(TOP_FINAL)/csu_top.def
	LEF_FILES="$(TOP_VIEW_LEFS)" PICTURE_DEF=$< PICTURE_PNG=runs/csu_top_route.png PICTURE_WIDTH=520 \
	  $(call VIEW_RUN,scripts/picture.tcl,$(TOP_FINAL)/picture.log)

# Whole sign-off of the top, both modes; TOP_SIGNOFF_ARGS=--record writes
# its figures to runs/signoff.csv.
TOP_SIGNOFF_ARGS ?=
# Views of the final top for chip integration, one corner a session, from
# the SDC without its driving cell, each with the tile's view of its corner;
# the abstract comes with the slow view.
TOP_VIEW_ENV = BUILD_DIR=$(TOP) TILE_LEF=$(TILE_LEF) SRAM_LEFS="$(SRAM_LEFS)" SRAM_LIBS="$(SRAM_LIBS)"
$(TOP_FINAL)/csu_top_SS.lib: $(TOP_FINAL)/csu_top.def $(TILE)/final/csu_tile_SS.lib $(call src,$(TOP_FLOW)/views.tcl)
	$(TOP_VIEW_ENV) TILE_LIB=$(TILE)/final/csu_tile_SS.lib VIEW_CORNER=SS VIEW_LIB=$@ VIEW_LEF=$(TOP_FINAL)/csu_top.lef \
	  $(call LAYOUT_RUN,$(TOP_FLOW)/views.tcl,$(TOP_FINAL)/views_SS.log)
$(TOP_FINAL)/csu_top_TT.lib: $(TOP_FINAL)/csu_top.def $(TILE)/final/csu_tile_TT.lib $(call src,$(TOP_FLOW)/views.tcl)
	$(TOP_VIEW_ENV) TILE_LIB=$(TILE)/final/csu_tile_TT.lib VIEW_CORNER=TT VIEW_LIB=$@ LIB_FILES="$(LIB_TYPICAL)" \
	  $(call LAYOUT_RUN,$(TOP_FLOW)/views.tcl,$(TOP_FINAL)/views_TT.log)
$(TOP_FINAL)/csu_top_FF.lib: $(TOP_FINAL)/csu_top.def $(TILE)/final/csu_tile_FF.lib $(call src,$(TOP_FLOW)/views.tcl)
	$(TOP_VIEW_ENV) TILE_LIB=$(TILE)/final/csu_tile_FF.lib VIEW_CORNER=FF VIEW_LIB=$@ LIB_FILES="$(LIB_FAST)" \
	  $(call LAYOUT_RUN,$(TOP_FLOW)/views.tcl,$(TOP_FINAL)/views_FF.log)
TOP_FINAL_VIEWS := $(foreach corner,SS TT FF,$(TOP_FINAL)/csu_top_$(corner).lib)

.PHONY: top-final-views
top-final-views: $(TOP_FINAL_VIEWS)
	python3 $(TILE_FLOW)/view_check.py $(foreach corner,FF TT SS,$(TOP_FINAL)/csu_top_$(corner).lib)

top-signoff: $(TOP_FINAL)/csu_top.def $(TOP_FINAL)/csu_top.gds
	$(PIN) $(SIGNOFF) run signoff/csu_top.toml -j $(THREADS) --out $(BUILD)/signoff/csu_top $(TOP_SIGNOFF_ARGS)

# Every signal pin of the final top at its planned layer, place and size;
# the fault copy moves one pin by one track, and the check must fail on it.
.PHONY: top-pin-check top-pin-check-fault
top-pin-check: $(TOP_FINAL)/csu_top.def
	python3 scripts/pin_plan.py --check --def $(TOP_FINAL)/csu_top.def --plan $(TOP_PIN_PLAN)
top-pin-check-fault: $(TOP_FINAL)/csu_top.def
	mkdir -p $(TOP)/reports
	perl -pe 'if (!$$done && s/^(\s+\+ (?:PLACED|FIXED) \( 42 )(\d+)/$$1 . ($$2 + 48)/e) { $$done = 1 }' \
	  $(TOP_FINAL)/csu_top.def > $(TOP)/reports/pin_fault.def
	! cmp -s $(TOP_FINAL)/csu_top.def $(TOP)/reports/pin_fault.def
	! python3 scripts/pin_plan.py --check --def $(TOP)/reports/pin_fault.def --plan $(TOP_PIN_PLAN) > $(TOP)/reports/pin_fault.txt
	grep "^FAIL pin " $(TOP)/reports/pin_fault.txt

.PHONY: top-groute top-route top-route-eco top-scan-out top-reset-hold top-final top-gds top-route-picture top-signoff
top-groute:    $(TOP)/5_1_grt.odb
top-route:     $(TOP)/5_2_route.odb
top-route-eco: $(TOP)/5_3_eco.odb
top-scan-out:  $(TOP)/5_4_scan.odb
top-reset-hold: $(TOP)/5_5_reset.odb
top-final:     $(TOP_FINAL)/csu_top.def
top-gds:       $(TOP_FINAL)/csu_top.gds

# -----------------------------------------------------------------------------
# Trunk trial on the floorplan, before any placement
# -----------------------------------------------------------------------------
# The trunk and tile taps alone, timed at SS on placement estimates with the
# tile's slow view; TILE_INSERTION_PS is the tile's own insertion from its
# sign-off. Nothing is saved.
TILE_INSERTION_PS ?=
.PHONY: top-trunk-trial
top-trunk-trial: $(TOP)/2_floorplan.odb
	test -n "$(TILE_INSERTION_PS)" || (echo "give TILE_INSERTION_PS, the tile's own insertion at SS"; exit 1)
	mkdir -p $(TOP)/reports
	$(TOP_LAYOUT_ENV) TILE_INSERTION_PS=$(TILE_INSERTION_PS) \
	  $(call LAYOUT_RUN,$(TOP_FLOW)/trunk_trial.tcl,$(TOP)/reports/trunk_trial.log) \
	  || (grep -E "ERROR|Error" $(TOP)/reports/trunk_trial.log | head; exit 1)
	grep "^FIGURE" $(TOP)/reports/trunk_trial.log

# -----------------------------------------------------------------------------
# Clock nets on the flow's extraction against sign-off's
# -----------------------------------------------------------------------------
# The same nets of the routed top, once on the flow's extraction and once on
# sign-off's SPEF at SS (whose run picks the nets), then compared net by
# net. CORRELATION_STAGE is the
# routed stage; CORRELATION_SPEF is sign-off's extraction of that layout.
CORRELATION_STAGE ?= 6_final
CORRELATION_SPEF  ?= $(BUILD)/signoff/csu_top/parasitics/SS.spef
CORRELATION_OUT   ?= $(TOP)/reports/correlation
.PHONY: top-clock-correlation
top-clock-correlation: $(TOP)/$(CORRELATION_STAGE).odb
	test -f $(CORRELATION_SPEF) || (echo "no sign-off extraction at $(CORRELATION_SPEF)"; exit 1)
	mkdir -p $(CORRELATION_OUT)
	$(TOP_CORNERS_ENV) STAGE=$(CORRELATION_STAGE) PARASITICS=$(CORRELATION_SPEF) OUT=$(CORRELATION_OUT)/signoff.csv \
	  $(call LAYOUT_RUN,$(TOP_FLOW)/clock_correlation.tcl,$(CORRELATION_OUT)/signoff.log) \
	  || (grep -E "ERROR|Error" $(CORRELATION_OUT)/signoff.log | head; exit 1)
	$(TOP_CORNERS_ENV) STAGE=$(CORRELATION_STAGE) PARASITICS=flow NETS_FROM=$(CORRELATION_OUT)/signoff.csv OUT=$(CORRELATION_OUT)/flow.csv \
	  $(call LAYOUT_RUN,$(TOP_FLOW)/clock_correlation.tcl,$(CORRELATION_OUT)/flow.log) \
	  || (grep -E "ERROR|Error" $(CORRELATION_OUT)/flow.log | head; exit 1)
	python3 scripts/clock_correlation.py $(CORRELATION_OUT)/flow.csv $(CORRELATION_OUT)/signoff.csv \
	  | tee $(CORRELATION_OUT)/compare.txt
