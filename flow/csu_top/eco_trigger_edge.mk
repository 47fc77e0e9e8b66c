# =============================================================================
# eco_trigger_edge.mk : release 1.2, the trigger-edge ECO on the final top
# =============================================================================
# Release 1.1's final top, as make rebuilds it, is the start. The ECO's
# three layout sessions (flow/csu_top/eco_trigger_edge.tcl) write
# $(ECO_LAYOUT): edit, route of the changed nets alone, the splice of their
# wiring into the edited DEF, and the finish with checks and timing. Then
# the GDS and views, the chain report traced again from the ECO netlist, and
# the checks on the ECO layout.
ECO_DIR         ?= $(BUILD)/eco/trigger_edge
ECO_LAYOUT      ?= $(ECO_DIR)/layout
ECO_SPARE_GROUP ?= 11
ECO_FLOP_NAME   ?= trig_history$$_DFF_P_
ECO_TCL         := $(TOP_FLOW)/eco_trigger_edge.tcl

# The ECO's sessions keep to the top's cores and thread count.
$(ECO_DIR)/%: CPUS    = 8-13
$(ECO_DIR)/%: THREADS = 6

ECO_ENV = $(TOP_CORNERS_ENV) ECO_DIR=$(ECO_LAYOUT) ECO_FROM=$(TOP_FINAL)/csu_top.odb \
          ECO_GROUP=$(ECO_SPARE_GROUP) ECO_FLOP_NAME='$(ECO_FLOP_NAME)'

# -----------------------------------------------------------------------------
# Layout: edit, route, splice, finish
# -----------------------------------------------------------------------------
$(STAMPS)/eco_layout.settings: FORCE
	@$(call settings_stamp,$@,$(ECO_SPARE_GROUP) $(ECO_FLOP_NAME))

$(ECO_LAYOUT)/edit.def: $(TOP_FINAL)/csu_top.def $(call src,$(ECO_TCL)) $(TOP_STAGE_TCL) $(STAMPS)/eco_layout.settings
	mkdir -p $(ECO_LAYOUT)
	$(ECO_ENV) ECO_STEP=edit $(call LAYOUT_RUN,$(ECO_TCL),$(ECO_LAYOUT)/edit.log) \
	  || (grep -E "ERROR|Error|eco:" $(ECO_LAYOUT)/edit.log | head; exit 1)
	@grep "^FIGURE" $(ECO_LAYOUT)/edit.log

$(ECO_LAYOUT)/route.def: $(ECO_LAYOUT)/edit.def
	$(ECO_ENV) ECO_STEP=route $(call LAYOUT_RUN,$(ECO_TCL),$(ECO_LAYOUT)/route.log) \
	  || (grep -E "ERROR|Error|eco:" $(ECO_LAYOUT)/route.log | head; exit 1)
	@grep "^FIGURE" $(ECO_LAYOUT)/route.log

$(ECO_LAYOUT)/spliced.def: $(ECO_LAYOUT)/route.def $(call src,scripts/def_splice.py)
	python3 scripts/def_splice.py --base $(ECO_LAYOUT)/edit.def --routed $< \
	  --nets $(ECO_LAYOUT)/changed_nets.txt --output $@

$(ECO_LAYOUT)/csu_top.def: $(ECO_LAYOUT)/spliced.def
	$(ECO_ENV) ECO_STEP=finish $(call LAYOUT_RUN,$(ECO_TCL),$(ECO_LAYOUT)/finish.log) \
	  || (grep -E "ERROR|Error|eco:" $(ECO_LAYOUT)/finish.log | head; exit 1)
	@grep "^FIGURE" $(ECO_LAYOUT)/finish.log

# GDS as the top's: the ECO DEF streamed with the kit's cells and the
# signed-off tile's GDS
$(ECO_LAYOUT)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	mkdir -p $(ECO_LAYOUT)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TOP_VIEW_LEFS) --reference-dir $(ECO_LAYOUT)
$(ECO_LAYOUT)/csu_top.gds: $(ECO_LAYOUT)/csu_top.def $(ECO_LAYOUT)/klayout.lyt $(call src,$(TOP_FLOW)/gds_merge.py)
	test -f $(TILE_FINAL)/csu_tile.gds || (echo "no tile GDS: make tile-gds first"; exit 1)
	$(PIN) klayout -zz -rd design_name=csu_top -rd in_def=$< -rd in_files="$(TOP_GDS_CELLS)" \
	  -rd block_files=$(TILE_FINAL)/csu_tile.gds -rd allow_empty='$(TOP_GDS_EMPTY)' \
	  -rd out_file=$@ -rd tech_file=$(ECO_LAYOUT)/klayout.lyt \
	  -r $(TOP_FLOW)/gds_merge.py > $(ECO_LAYOUT)/gds.log 2>&1 || (tail $(ECO_LAYOUT)/gds.log; exit 1)
	grep -E "ERROR|black box|wrote" $(ECO_LAYOUT)/gds.log

# Views for chip integration, one corner a session, by release 1.1's views
# script, which reads the stage 6_final of its build folder: here a link to
# the ECO's database.
ECO_VIEW_ENV = BUILD_DIR=$(ECO_LAYOUT) TILE_LEF=$(TILE_LEF) SRAM_LEFS="$(SRAM_LEFS)" SRAM_LIBS="$(SRAM_LIBS)"
$(ECO_LAYOUT)/6_final.odb: $(ECO_LAYOUT)/csu_top.def
	ln -sfn csu_top.odb $@
$(ECO_LAYOUT)/csu_top_SS.lib: $(ECO_LAYOUT)/6_final.odb $(TILE)/final/csu_tile_SS.lib $(call src,$(TOP_FLOW)/views.tcl)
	$(ECO_VIEW_ENV) TILE_LIB=$(TILE)/final/csu_tile_SS.lib VIEW_CORNER=SS VIEW_LIB=$@ VIEW_LEF=$(ECO_LAYOUT)/csu_top.lef \
	  $(call LAYOUT_RUN,$(TOP_FLOW)/views.tcl,$(ECO_LAYOUT)/views_SS.log)
$(ECO_LAYOUT)/csu_top_TT.lib: $(ECO_LAYOUT)/6_final.odb $(TILE)/final/csu_tile_TT.lib $(call src,$(TOP_FLOW)/views.tcl)
	$(ECO_VIEW_ENV) TILE_LIB=$(TILE)/final/csu_tile_TT.lib VIEW_CORNER=TT VIEW_LIB=$@ LIB_FILES="$(LIB_TYPICAL)" \
	  $(call LAYOUT_RUN,$(TOP_FLOW)/views.tcl,$(ECO_LAYOUT)/views_TT.log)
$(ECO_LAYOUT)/csu_top_FF.lib: $(ECO_LAYOUT)/6_final.odb $(TILE)/final/csu_tile_FF.lib $(call src,$(TOP_FLOW)/views.tcl)
	$(ECO_VIEW_ENV) TILE_LIB=$(TILE)/final/csu_tile_FF.lib VIEW_CORNER=FF VIEW_LIB=$@ LIB_FILES="$(LIB_FAST)" \
	  $(call LAYOUT_RUN,$(TOP_FLOW)/views.tcl,$(ECO_LAYOUT)/views_FF.log)
ECO_VIEWS := $(foreach corner,SS TT FF,$(ECO_LAYOUT)/csu_top_$(corner).lib)

.PHONY: eco-layout eco-gds eco-views
eco-layout: $(ECO_LAYOUT)/csu_top.def
eco-gds:    $(ECO_LAYOUT)/csu_top.gds
eco-views:  $(ECO_VIEWS)
	python3 $(TILE_FLOW)/view_check.py $(foreach corner,FF TT SS,$(ECO_LAYOUT)/csu_top_$(corner).lib)

# -----------------------------------------------------------------------------
# Chain report traced again from the ECO netlist
# -----------------------------------------------------------------------------
# The flush bench takes each chain's length and polarity from the chain
# report, which stitching wrote at placement; the ECO adds a flop to one
# chain without stitching, so the report is traced again from the netlist.
# eco-chains-same traces release 1.1's final netlist, which must give
# release 1.1's stitch report line for line; eco-chains-fault traces a copy
# of the ECO netlist with one chain hop cut, which must fail.
SCAN_TRACE = python3 scripts/scan_trace.py --lef $(TOP_VIEW_LEFS) --chains $(TOP_CHAINS)
$(ECO_LAYOUT)/scan_chains.txt: $(ECO_LAYOUT)/csu_top.def $(call src,scripts/scan_trace.py)
	$(SCAN_TRACE) --netlist $(ECO_LAYOUT)/csu_top.v --output $@ > $(ECO_LAYOUT)/scan_trace.log; \
	  status=$$?; cat $(ECO_LAYOUT)/scan_trace.log; exit $$status

.PHONY: eco-chains eco-chains-same eco-chains-fault
eco-chains: $(ECO_LAYOUT)/scan_chains.txt
	diff $(TOP)/reports/scan_chains.txt $< || true
eco-chains-same:
	mkdir -p $(ECO_DIR)/chains_same
	$(SCAN_TRACE) --netlist $(TOP_FINAL)/csu_top.v --output $(ECO_DIR)/chains_same/scan_chains.txt | tail -1
	diff $(TOP)/reports/scan_chains.txt $(ECO_DIR)/chains_same/scan_chains.txt
	@echo "release 1.1's final netlist traces to its stitch report"
eco-chains-fault: $(ECO_LAYOUT)/scan_chains.txt
	mkdir -p $(ECO_DIR)/chains_fault
	sed 's/\.SI(trig_history_n)/.SI(trig_capture_q)/' $(ECO_LAYOUT)/csu_top.v > $(ECO_DIR)/chains_fault/csu_top.v
	! cmp -s $(ECO_LAYOUT)/csu_top.v $(ECO_DIR)/chains_fault/csu_top.v
	$(SCAN_TRACE) --netlist $(ECO_DIR)/chains_fault/csu_top.v --output $(ECO_DIR)/chains_fault/scan_chains.txt \
	  > $(ECO_DIR)/chains_fault/trace.log; test $$? = 1
	grep "^FAIL" $(ECO_DIR)/chains_fault/trace.log

# -----------------------------------------------------------------------------
# Scan flush and reset check on the ECO netlist
# -----------------------------------------------------------------------------
# The locked flush bench on the ECO's final netlist, its tiles on the tile's
# final netlist, with the chain report traced from the ECO netlist. With
# release 1.1's stitch report in its place, the flush must fail on chain 1
# (eco-flush-old-report), which shows that the traced report is needed.
ECO_SIM_NETLISTS = TILE_SCAN_NETLIST=$(TILE_FINAL)/csu_tile.v TOP_SCAN_NETLIST=$(ECO_LAYOUT)/csu_top.v

.PHONY: eco-flush eco-flush-old-report eco-reset
eco-flush: $(ECO_LAYOUT)/scan_chains.txt
	$(MAKE) top-scan-flush $(ECO_SIM_NETLISTS) TOP_SCAN_REPORT=$(ECO_LAYOUT)/scan_chains.txt \
	  TOP_FLUSH=$(ECO_DIR)/scan_flush
eco-flush-old-report: $(ECO_LAYOUT)/scan_chains.txt
	! $(MAKE) top-scan-flush $(ECO_SIM_NETLISTS) TOP_SCAN_REPORT=$(TOP)/reports/scan_chains.txt \
	  TOP_FLUSH=$(ECO_DIR)/scan_flush_old_report
	grep -E "^FAIL chain 1\b" $(ECO_DIR)/scan_flush_old_report/sim.log

# The four-state reset check on the ECO netlist, its tiles on the tile's
# final netlist.
eco-reset: $(ECO_LAYOUT)/csu_top.def
	$(MAKE) top-reset-x-check $(ECO_SIM_NETLISTS) RESET_X=$(ECO_DIR)/reset_x

# -----------------------------------------------------------------------------
# Flat timing over both levels with the new clock sink
# -----------------------------------------------------------------------------
# The ECO's sign-off netlist and extraction where that run exists, else an
# extraction of the ECO DEF here; the tiles as for release 1.1.
ECO_SIGNOFF ?= $(BUILD)/signoff/csu_top_trigger_edge
ECO_FLAT_ENV = FLAT=$(ECO_DIR)/flat \
  $(if $(wildcard $(ECO_SIGNOFF)/parasitics/SS.spef),FLAT_TOP_SOURCE=signoff \
    FLAT_TOP_NETLIST=$(ECO_SIGNOFF)/layout/final.v FLAT_TOP_SPEF=$(ECO_SIGNOFF)/parasitics/$$corner.spef, \
    FLAT_TOP_SOURCE=extract FLAT_TOP_DEF=$(ECO_LAYOUT)/csu_top.def)

.PHONY: eco-flat-ss eco-flat-ff
eco-flat-ss: $(ECO_LAYOUT)/csu_top.def
	corner=SS; $(MAKE) flat-timing FLAT_CORNER=SS $(ECO_FLAT_ENV)
eco-flat-ff: $(ECO_LAYOUT)/csu_top.def
	corner=FF; $(MAKE) flat-timing FLAT_CORNER=FF $(ECO_FLAT_ENV)

# -----------------------------------------------------------------------------
# The top's floorplan and scan targets on the ECO layout
# -----------------------------------------------------------------------------
# As make top-targets on release 1.1's final DEF, into the ECO's folder: the
# chains traced from the ECO DEF, the used spare flop now on chain 1.
.PHONY: eco-targets
eco-targets: $(ECO_LAYOUT)/csu_top.def
	$(TARGET_CHECK) top --def $(ECO_LAYOUT)/csu_top.def --floorplan-def $(TOP)/2_floorplan.def \
	  --setup $(TOP_FLOW)/setup.tcl --lef $(TOP_VIEW_LEFS) --chains $(TOP_CHAINS) \
	  --tile-chains $(TILE)/reports/scan_chains.txt \
	  --utilisation $(TOP_UTILISATION) --tolerance 0.02 > $(ECO_LAYOUT)/targets.txt; \
	  status=$$?; cat $(ECO_LAYOUT)/targets.txt; exit $$status

# -----------------------------------------------------------------------------
# Sign-off of the ECO, and its place in make signoff
# -----------------------------------------------------------------------------
# The patched RTL and bench copy, its vectors and its synthesis come from
# eco/trigger_edge/eco.mk. ECO_SIGNOFF_ARGS=--record writes the figures to
# runs/signoff.csv.
ECO_SIGNOFF_ARGS ?=
.PHONY: eco-signoff
eco-signoff: $(ECO_LAYOUT)/csu_top.def $(ECO_LAYOUT)/csu_top.gds
	$(MAKE) eco-copy eco-vectors eco-synth
	$(PIN) $(SIGNOFF) run signoff/csu_top_trigger_edge.toml -j $(THREADS) --out $(ECO_SIGNOFF) $(ECO_SIGNOFF_ARGS)

.PHONY: $(SIGNOFF_ECO_STEPS)
signoff-eco: signoff-top
	$(MAKE) eco-signoff
signoff-eco-chains: signoff-eco
	$(MAKE) eco-chains eco-chains-same
signoff-eco-targets: signoff-eco
	$(MAKE) eco-targets
signoff-eco-flush: signoff-eco
	$(MAKE) eco-flush
signoff-eco-reset: signoff-eco
	$(MAKE) eco-reset
signoff-eco-flat-ss: signoff-eco
	$(MAKE) eco-flat-ss
signoff-eco-flat-ff: signoff-eco
	$(MAKE) eco-flat-ff
signoff-eco-spares: signoff-eco
	$(MAKE) eco-spare-check
signoff-eco-layers: signoff-eco
	$(MAKE) eco-layers

# -----------------------------------------------------------------------------
# Hand-off of release 1.2: what make handoff adds to the top's folder
# -----------------------------------------------------------------------------
# The change table (each used spare, its connections before and after, the
# nets routed again) and the GDS layers that differ from release 1.1 (the
# masks that change). The top's GDS, netlist, views, SPEF and the spare
# table of what is left come from the hand-off's own steps, on the ECO's
# layout and sign-off run.
.PHONY: eco-handoff
eco-handoff:
	$(MAKE) eco-change-table eco-layers
	mkdir -p $(HANDOFF)/csu_top
	cp $(ECO_LAYOUT)/eco_changes.rst $(ECO_LAYOUT)/eco_changes.tsv $(ECO_LAYOUT)/changed_layers.txt $(HANDOFF)/csu_top/

-include $(TOP_FLOW)/eco_checks.mk

# -----------------------------------------------------------------------------
# Picture of the changed nets around the trigger registers and group 11
# -----------------------------------------------------------------------------
ECO_PICTURE_AREA ?= 134 152.5 168 160.5
eco-picture: $(ECO_LAYOUT)/csu_top.def
	LEF_FILES="$(TOP_VIEW_LEFS)" PICTURE_DEF=$< PICTURE_PNG=runs/csu_top_eco_trigger_edge.png PICTURE_WIDTH=900 \
	  PICTURE_NETS=$(ECO_LAYOUT)/changed_nets.txt PICTURE_AREA="$(ECO_PICTURE_AREA)" \
	  $(call VIEW_RUN,scripts/eco_picture.tcl,$(ECO_LAYOUT)/picture.log); status=$$?; tail -2 $(ECO_LAYOUT)/picture.log; exit $$status
.PHONY: eco-picture
