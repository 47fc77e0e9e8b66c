# =============================================================================
# eco_checks.mk : checks and hand-off tables of the top's metal-only ECO
# =============================================================================
# Included by the ECO's make fragment. Every target here reads release 1.1's
# final top and the ECO's layout as they stand and never rebuilds them:
#   eco-layers        GDS layers that differ from release 1.1 (the masks that
#                     change); fails on a base layer or a changed cell tree
#   eco-layers-fault  the layer list must fail on a copy with a base-layer
#                     shape or a changed tile, and list a copy's metal shape
#   eco-spare-check   the spare check with the used group named as used
#   eco-spare-fault   the spare check must fail on a copy of the ECO's DEF
#                     with a used spare input still on the tie net
#   eco-change-table  each used spare, its old and new connections, the nets
#                     whose connections changed and the nets routed again
ECO_DIR         ?= $(BUILD)/eco/trigger_edge
ECO_LAYOUT      ?= $(ECO_DIR)/layout
ECO_SPARE_GROUP ?= 11
ECO_FLOP_NAME   ?= trig_history$$_DFF_P_

# The used cells of the group: the flop under its new name, the NAND2 and
# one inverter under their own.
ECO_USED_SPARES ?= $(ECO_SPARE_GROUP):flop=$(ECO_FLOP_NAME),nand2,inv_a
ECO_SPARE_TAG   := spare_$(shell printf %03d $(ECO_SPARE_GROUP))
ECO_CHECK_DIR   ?= $(BUILD)/eco-checks
ECO_GDS_PYTHON  ?= $(or $(PYTHON_EXE),python3)
GDS_LAYERS       = $(PIN) $(ECO_GDS_PYTHON) scripts/gds_layers.py
GDS_LAYER_NAMES  = --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt
ECO_CHANGE_TABLE = $(PIN) python3 scripts/eco_change_table.py

# $(1) what, $(2) file
eco_layout = test -f $(2) || { echo "no $(1) $(2): build it first"; exit 1; }

.PHONY: eco-layers eco-layers-fault eco-spare-check eco-spare-fault eco-change-table eco-layout-checks

eco-layout-checks: eco-layers eco-layers-fault eco-spare-check eco-spare-fault eco-change-table

# -----------------------------------------------------------------------------
# GDS layers that change
# -----------------------------------------------------------------------------
eco-layers:
	$(call eco_layout,release 1.1 top GDS,$(TOP_FINAL)/csu_top.gds)
	$(call eco_layout,ECO top GDS,$(ECO_LAYOUT)/csu_top.gds)
	$(GDS_LAYERS) compare $(TOP_FINAL)/csu_top.gds $(ECO_LAYOUT)/csu_top.gds $(GDS_LAYER_NAMES) \
	  --out $(ECO_LAYOUT)/changed_layers.txt

# The comparison of a GDS with a copy of itself that has one shape more:
# on a base layer (Active) at the used group it must fail on that layer; on
# a metal layer (M3) there it must pass and list that layer with one shape
# only in the copy; in the tile's cell it must fail on the cell tree.
LAYERS_FAULT_FROM ?= $(ECO_LAYOUT)/csu_top.gds
LAYERS_FAULTS     := $(ECO_CHECK_DIR)/layers_fault
LAYERS_FAULT_BOX  ?= 162.0,157.0,162.2,157.2
LAYERS_FAULT_TILE ?= csu_tile
LAYERS_TILE_BOX   ?= 1.0,1.0,1.2,1.2

# $(1) case, $(2) layer, $(3) extra options, $(4) the exit it must give
define layers_fault_case
	$(GDS_LAYERS) fault $(LAYERS_FAULT_FROM) $(LAYERS_FAULTS)/$(1).gds --layer $(2) $(3)
	$(GDS_LAYERS) compare $(LAYERS_FAULT_FROM) $(LAYERS_FAULTS)/$(1).gds $(GDS_LAYER_NAMES) \
	  > $(LAYERS_FAULTS)/$(1).txt; status=$$?; grep -E "^FAIL|^     |changed " $(LAYERS_FAULTS)/$(1).txt; \
	  test $$status -eq $(4) || { echo "the layer list gave exit $$status, not $(4), on the $(1) copy"; exit 1; }
endef

eco-layers-fault:
	$(call eco_layout,GDS,$(LAYERS_FAULT_FROM))
	mkdir -p $(LAYERS_FAULTS)
	$(call layers_fault_case,base,11/0,--box $(LAYERS_FAULT_BOX),1)
	grep -q '^FAIL base layers unchanged: 1 of ' $(LAYERS_FAULTS)/base.txt
	grep -q '^     11/0 Active drawing: 0 shapes only in A, 1 only in B' $(LAYERS_FAULTS)/base.txt
	$(call layers_fault_case,metal,30/0,--box $(LAYERS_FAULT_BOX),0)
	grep -Eq '^ +30/0 +M3 drawing +metal/via +changed +0 +1 ' $(LAYERS_FAULTS)/metal.txt
	grep -q '^gds layers: masks that change: M3 (30/0)$$' $(LAYERS_FAULTS)/metal.txt
	$(call layers_fault_case,tile,30/0,--box $(LAYERS_TILE_BOX) --cell $(LAYERS_FAULT_TILE),1)
	grep -q '^FAIL cell tree: ' $(LAYERS_FAULTS)/tile.txt
	grep -q '^     cell $(LAYERS_FAULT_TILE): 30/0 0 shapes only in A, 1 only in B$$' $(LAYERS_FAULTS)/tile.txt
	rm -f $(LAYERS_FAULTS)/base.gds $(LAYERS_FAULTS)/metal.gds $(LAYERS_FAULTS)/tile.gds
	@echo "layers fault: the list failed on the base-layer and tile copies and listed the metal copy's M3"

# -----------------------------------------------------------------------------
# Spare check with the used group
# -----------------------------------------------------------------------------
ECO_SPARE_CHECK = $(SPARE_CHECK) --lef $(TOP_VIEW_LEFS) --groups $(TOP_SPARE_GROUPS) \
                  --used '$(ECO_USED_SPARES)' --reference $(TOP_FINAL)/csu_top.def

eco-spare-check:
	$(call eco_layout,release 1.1 top DEF,$(TOP_FINAL)/csu_top.def)
	$(call eco_layout,ECO top DEF,$(ECO_LAYOUT)/csu_top.def)
	$(PIN) $(ECO_SPARE_CHECK) --def $(ECO_LAYOUT)/csu_top.def > $(ECO_LAYOUT)/spare_check.txt; \
	  status=$$?; cat $(ECO_LAYOUT)/spare_check.txt; exit $$status

# A copy of the ECO's DEF with one used spare input taken off its net and put
# back on the group's tie net: the check must fail on that pin.
ECO_SPARE_FAULTS    := $(ECO_CHECK_DIR)/spare_fault
ECO_SPARE_FAULT_CELL := $(ECO_SPARE_TAG)_nand2
ECO_SPARE_FAULT_PIN  := A

eco-spare-fault:
	$(call eco_layout,release 1.1 top DEF,$(TOP_FINAL)/csu_top.def)
	$(call eco_layout,ECO top DEF,$(ECO_LAYOUT)/csu_top.def)
	mkdir -p $(ECO_SPARE_FAULTS)
	perl -pe 's/ ?\( $(ECO_SPARE_FAULT_CELL) $(ECO_SPARE_FAULT_PIN) \)//g; \
	  s/^(\s*- $(ECO_SPARE_TAG)_tie_lo )/$$1( $(ECO_SPARE_FAULT_CELL) $(ECO_SPARE_FAULT_PIN) ) /' \
	  $(ECO_LAYOUT)/csu_top.def > $(ECO_SPARE_FAULTS)/csu_top.def
	test $$(grep -c '( $(ECO_SPARE_FAULT_CELL) $(ECO_SPARE_FAULT_PIN) )' $(ECO_SPARE_FAULTS)/csu_top.def) -eq 1
	grep -q '^ *- $(ECO_SPARE_TAG)_tie_lo ( $(ECO_SPARE_FAULT_CELL) $(ECO_SPARE_FAULT_PIN) )' $(ECO_SPARE_FAULTS)/csu_top.def
	$(PIN) $(ECO_SPARE_CHECK) --def $(ECO_SPARE_FAULTS)/csu_top.def > $(ECO_SPARE_FAULTS)/spare_check.txt; \
	  status=$$?; grep -E "^FAIL|^     " $(ECO_SPARE_FAULTS)/spare_check.txt; \
	  test $$status -eq 1 || { echo "the spare check gave exit $$status, not 1, on a used input on the tie net"; exit 1; }
	grep -q '^FAIL used group $(subst spare_,,$(ECO_SPARE_TAG)) inputs connected: ' $(ECO_SPARE_FAULTS)/spare_check.txt
	grep -q '^     $(ECO_SPARE_FAULT_CELL)/$(ECO_SPARE_FAULT_PIN) on $(ECO_SPARE_TAG)_tie_lo, a tie net$$' \
	  $(ECO_SPARE_FAULTS)/spare_check.txt
	rm -f $(ECO_SPARE_FAULTS)/csu_top.def
	@echo "spare fault: the check failed on $(ECO_SPARE_FAULT_CELL)/$(ECO_SPARE_FAULT_PIN) on the tie net"

# -----------------------------------------------------------------------------
# Change table for the hand-off
# -----------------------------------------------------------------------------
eco-change-table:
	$(call eco_layout,release 1.1 top DEF,$(TOP_FINAL)/csu_top.def)
	$(call eco_layout,ECO top DEF,$(ECO_LAYOUT)/csu_top.def)
	$(ECO_CHANGE_TABLE) --before $(TOP_FINAL)/csu_top.def --after $(ECO_LAYOUT)/csu_top.def --lef $(TOP_VIEW_LEFS) \
	  --title "ECO trigger_edge of csu_top: change table" \
	  --rst $(ECO_LAYOUT)/eco_changes.rst --tsv $(ECO_LAYOUT)/eco_changes.tsv
