# =============================================================================
# spares.mk : spare cell checks, their faults and the spare table
# =============================================================================
# Every target here reads the layouts as they stand and never rebuilds them.
TILE_SPARE_GROUPS := 18
TOP_SPARE_GROUPS  ?= 81
SPARE_CHECK = python3 scripts/spare_check.py
SPARE_TABLE = python3 scripts/spare_table.py

# $(1) level, $(2) DEF
spare_layout = test -f $(2) || { echo "no $(1) layout $(2): build it first"; exit 1; }

.PHONY: tile-spare-check top-spare-check tile-spare-fault top-spare-fault
.PHONY: spare-table tile-spare-table top-spare-table scan-spare-fault

# -----------------------------------------------------------------------------
# Spare check on the final layouts
# -----------------------------------------------------------------------------
tile-spare-check:
	$(call spare_layout,tile,$(TILE_FINAL)/csu_tile.def)
	$(SPARE_CHECK) --def $(TILE_FINAL)/csu_tile.def --lef $(LEF_FILES) --groups $(TILE_SPARE_GROUPS) \
	  > $(TILE_FINAL)/spare_check.txt; status=$$?; cat $(TILE_FINAL)/spare_check.txt; exit $$status

top-spare-check:
	$(call spare_layout,top,$(TOP_FINAL)/csu_top.def)
	$(SPARE_CHECK) --def $(TOP_FINAL)/csu_top.def --lef $(TOP_VIEW_LEFS) --groups $(TOP_SPARE_GROUPS) \
	  > $(TOP_FINAL)/spare_check.txt; status=$$?; cat $(TOP_FINAL)/spare_check.txt; exit $$status

# -----------------------------------------------------------------------------
# Spare check faults
# -----------------------------------------------------------------------------
# The spare check must fail on a copy of the final layout with one spare
# removed and one spare output on an ordinary net, and name both faults.
SPARE_FAULT_GROUP   := spare_005
SPARE_FAULT_KIND    := nand2
SPARE_FAULT_REMOVED := $(SPARE_FAULT_GROUP)_$(SPARE_FAULT_KIND)
SPARE_FAULT_LINKED  := spare_007_inv_a
SPARE_FAULT_NET     := scan_en

# $(1) level, $(2) final DEF, $(3) fault folder, $(4) LEFs, $(5) groups
define spare_fault
	$(call spare_layout,$(1),$(2))
	mkdir -p $(3)
	perl -ne 'next if /^\s*- $(SPARE_FAULT_REMOVED) /; s/ ?\( $(SPARE_FAULT_REMOVED) \S+ \)//g; \
	  s/^COMPONENTS (\d+) ;/"COMPONENTS " . ($$1 - 1) . " ;"/e; \
	  s/^(\s*- $(SPARE_FAULT_NET) )/$$1( $(SPARE_FAULT_LINKED) Y ) /; print' $(2) > $(3)/spare_check.def
	! grep -q '( $(SPARE_FAULT_REMOVED) \|- $(SPARE_FAULT_REMOVED) ' $(3)/spare_check.def
	grep -q '^ *- $(SPARE_FAULT_NET) ( $(SPARE_FAULT_LINKED) Y )' $(3)/spare_check.def
	$(SPARE_CHECK) --def $(3)/spare_check.def --lef $(4) --groups $(5) > $(3)/spare_check.txt; \
	  status=$$?; grep -E "^FAIL|^     " $(3)/spare_check.txt; \
	  test $$status -eq 1 || { echo "the spare check gave exit $$status, not 1, on a layout with a missing and a connected spare"; exit 1; }
	grep -q '^     $(SPARE_FAULT_GROUP): no $(SPARE_FAULT_KIND)$$' $(3)/spare_check.txt
	grep -q '^     $(SPARE_FAULT_LINKED)/Y on net $(SPARE_FAULT_NET) ' $(3)/spare_check.txt
	@echo "spare fault: the check failed on both faults of $(3)/spare_check.def"
endef

tile-spare-fault:
	$(call spare_fault,tile,$(TILE_FINAL)/csu_tile.def,$(TILE)/faults,$(LEF_FILES),$(TILE_SPARE_GROUPS))

top-spare-fault:
	$(call spare_fault,top,$(TOP_FINAL)/csu_top.def,$(TOP)/faults,$(TOP_VIEW_LEFS),$(TOP_SPARE_GROUPS))

# -----------------------------------------------------------------------------
# Spare table for the hand-off
# -----------------------------------------------------------------------------
spare-table: tile-spare-table top-spare-table

tile-spare-table:
	$(call spare_layout,tile,$(TILE_FINAL)/csu_tile.def)
	$(SPARE_TABLE) --def $(TILE_FINAL)/csu_tile.def --out $(HANDOFF)/csu_tile/spare_table.csv

top-spare-table:
	$(call spare_layout,top,$(TOP_FINAL)/csu_top.def)
	$(SPARE_TABLE) --def $(TOP_FINAL)/csu_top.def --out $(HANDOFF)/csu_top/spare_table.csv

# -----------------------------------------------------------------------------
# Scan target faults around the spare exception
# -----------------------------------------------------------------------------
# The target check on copies of the placed tile: an ordinary flop swapped to
# a plain flop must fail "flops without scan", an ordinary flop taken off
# its chain must fail "scan flops on a chain", and a spare flop put on a
# chain must fail "spare flops off the chains".
SCAN_FAULTS := $(TILE)/faults/scan_spare

# $(1) doctored DEF, $(2) log, $(3) the line that must fail
define scan_spare_case
	! cmp -s $(TILE)/3_place.def $(1)
	$(TARGET_CHECK) tile --def $(1) --floorplan-def $(TILE)/3_1_slices.def \
	  --setup $(TILE_FLOW)/setup.tcl --lef $(LEF_FILES) --chains $(TILE_CHAINS) \
	  --utilisation $(TILE_UTILISATION) --tolerance 0.01 > $(2); \
	  status=$$?; grep -E "^FAIL|^     " $(2); \
	  test $$status -eq 1 || { echo "the target check gave exit $$status, not 1, on $(1)"; exit 1; }
	grep -q '^FAIL $(3):' $(2)
endef

scan-spare-fault:
	$(call spare_layout,placed tile,$(TILE)/3_place.def)
	$(call spare_layout,tile floorplan,$(TILE)/3_1_slices.def)
	mkdir -p $(SCAN_FAULTS)
	perl -pe 's/^(\s*- acc_i\\\[5\\\]\S+ )SDFHx1_/$$1DFFHQNx1_/' \
	  $(TILE)/3_place.def > $(SCAN_FAULTS)/plain_flop.def
	$(call scan_spare_case,$(SCAN_FAULTS)/plain_flop.def,$(SCAN_FAULTS)/plain_flop.txt,flops without scan)
	perl -pe 's/ ?\( acc_i\\\[6\\\]\S+ SI \)//' \
	  $(TILE)/3_place.def > $(SCAN_FAULTS)/flop_off_chain.def
	$(call scan_spare_case,$(SCAN_FAULTS)/flop_off_chain.def,$(SCAN_FAULTS)/flop_off_chain.txt,scan flops on a chain)
	perl -pe 's/ ?\( spare_003_flop SI \)//; s/(\( acc_i\\\[5\\\]\S+ SI \))/$$1 ( spare_003_flop SI )/' \
	  $(TILE)/3_place.def > $(SCAN_FAULTS)/spare_on_chain.def
	grep -q 'acc_i.*SI ) ( spare_003_flop SI )' $(SCAN_FAULTS)/spare_on_chain.def
	$(call scan_spare_case,$(SCAN_FAULTS)/spare_on_chain.def,$(SCAN_FAULTS)/spare_on_chain.txt,spare flops off the chains)
	@echo "scan spare fault: the target check failed on each of the three copies in $(SCAN_FAULTS)"
