# =============================================================================
# flat.mk : flat timing over top and tiles, one corner a session
# =============================================================================
# make flat-timing FLAT_CORNER=SS (or FF). It reads what exists and never
# rebuilds a layout. The top's netlist and parasitics come, in this order,
# from sign-off's layout and extraction, from an extraction of the final
# DEF, or from placement estimates on the latest stage DEF.
FLAT        := $(BUILD)/flat
FLAT_CORNER ?= SS
FLAT_OUT     = $(FLAT)/$(FLAT_CORNER)

FLAT_LIBS_SS = $(LIB_SLOW) $(SRAM_LIBS)
FLAT_LIBS_FF = $(LIB_FAST) $(SRAM_LIBS)
FLAT_LIBS    = $(FLAT_LIBS_$(FLAT_CORNER))

# Tile: sign-off's netlist of the final layout, from which its parasitics
# were extracted; the flow's final netlist only where sign-off has none.
FLAT_TILE_NETLIST ?= $(firstword $(wildcard $(BUILD)/signoff/csu_tile/layout/final.v) $(TILE)/final/csu_tile.v)
FLAT_TILE_SPEF    ?= $(BUILD)/signoff/csu_tile/parasitics/$(FLAT_CORNER).spef

# Top: signoff, extract or estimate
FLAT_TOP_STAGE_DEF := $(lastword $(wildcard $(foreach stage,3_place 4_cts 5_1_grt 5_2_route 5_3_eco,$(TOP)/$(stage).def)))
FLAT_TOP_SOURCE ?= $(if $(wildcard $(BUILD)/signoff/csu_top/parasitics/$(FLAT_CORNER).spef),signoff,$(if $(wildcard $(TOP_FINAL)/csu_top.def),extract,estimate))
ifeq ($(FLAT_TOP_SOURCE),signoff)
FLAT_TOP_NETLIST    ?= $(BUILD)/signoff/csu_top/layout/final.v
FLAT_TOP_SPEF       ?= $(BUILD)/signoff/csu_top/parasitics/$(FLAT_CORNER).spef
FLAT_TOP_PARASITICS := extracted by sign-off
else ifeq ($(FLAT_TOP_SOURCE),extract)
FLAT_TOP_DEF        ?= $(TOP_FINAL)/csu_top.def
FLAT_TOP_NETLIST    ?= $(FLAT)/top_extract/csu_top.v
FLAT_TOP_SPEF       ?= $(FLAT)/top_extract/csu_top.spef
FLAT_TOP_PARASITICS := extracted here from $(FLAT_TOP_DEF)
else
FLAT_TOP_DEF        ?= $(FLAT_TOP_STAGE_DEF)
FLAT_TOP_NETLIST    ?= $(FLAT)/top_estimate/csu_top.v
FLAT_TOP_SPEF       ?= $(FLAT)/top_estimate/csu_top.spef
FLAT_TOP_PARASITICS := estimated from placement of $(FLAT_TOP_DEF)
endif

# Limits: insertion and skew (requirements). The port registers' clock
# arrival is stated for integration, with no limit.
FLAT_INSERTION_LIMIT ?= 595
FLAT_SKEW_LIMIT      ?= 100

# Tile and SRAM counts from the package: a tile per channel, eight SRAMs a lane
PACKAGE_VALUE = $(shell sed -n 's/^ *localparam int $(1) *= *\([0-9]*\);.*/\1/p' rtl/csu_pkg.sv)
FLAT_TILES := $(call PACKAGE_VALUE,CHANNELS)
FLAT_SRAMS := $(shell echo $$((8 * $(call PACKAGE_VALUE,LANES))))

FLAT_ENV = FLAT_CORNER=$(FLAT_CORNER) FLAT_LIBS="$(FLAT_LIBS)" FLAT_SDC=$(TOP_SDC) \
           FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
           FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) \
           FLAT_TOP_PARASITICS="$(FLAT_TOP_PARASITICS)" FLAT_TILES=$(FLAT_TILES) FLAT_SRAMS=$(FLAT_SRAMS) \
           FLAT_INSERTION_LIMIT=$(FLAT_INSERTION_LIMIT) FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT)

# OpenSTA times the flat design; OpenROAD extracts or estimates the top.
FLAT_CPUS    ?= 0-3
FLAT_THREADS ?= 4
FLAT_STA      = taskset -c $(FLAT_CPUS) sta -no_init -no_splash -threads $(FLAT_THREADS) -exit
FLAT_OPENROAD = taskset -c $(FLAT_CPUS) openroad -no_init -no_splash -threads $(FLAT_THREADS) -exit

.PHONY: flat-timing flat-top-parasitics flat-timing-fault
flat-top-parasitics:
ifneq ($(FLAT_TOP_SOURCE),signoff)
	mkdir -p $(dir $(FLAT_TOP_SPEF))
	FLAT_STEP=prepare FLAT_PREPARE=$(FLAT_TOP_SOURCE) FLAT_TOP_DEF=$(FLAT_TOP_DEF) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_LEFS="$(TOP_VIEW_LEFS)" FLAT_LIBS="$(FLAT_LIBS)" FLAT_SDC=$(TOP_SDC) \
	  FLAT_RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules FLAT_RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl \
	  $(FLAT_OPENROAD) scripts/flat_timing.tcl > $(dir $(FLAT_TOP_SPEF))/prepare.log 2>&1 \
	  || (tail -5 $(dir $(FLAT_TOP_SPEF))/prepare.log; exit 1)
endif

flat-timing: flat-top-parasitics
	mkdir -p $(FLAT_OUT)
	FLAT_STEP=time $(FLAT_ENV) $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_OUT)/flat_timing.log 2>&1; \
	  status=$$?; grep -E "^(FLAT|flat:)" $(FLAT_OUT)/flat_timing.log; exit $$status

# The check must fail on a skew limit that no tree meets, and on a missing
# tile SPEF.
flat-timing-fault: flat-top-parasitics
	mkdir -p $(FLAT)/faults
	if FLAT_STEP=time $(FLAT_ENV) FLAT_SKEW_LIMIT=1 $(FLAT_STA) scripts/flat_timing.tcl \
	  > $(FLAT)/faults/skew_limit.log 2>&1; then echo "flat timing passed a 1 ps skew limit"; exit 1; fi
	grep -E "^FLAT $(FLAT_CORNER) (skew_ps .*FAIL|FAIL)" $(FLAT)/faults/skew_limit.log
	if FLAT_STEP=time $(FLAT_ENV) FLAT_TILE_SPEF=$(FLAT)/faults/missing.spef $(FLAT_STA) scripts/flat_timing.tcl \
	  > $(FLAT)/faults/missing_spef.log 2>&1; then echo "flat timing passed without the tile's parasitics"; exit 1; fi
	grep "^FLAT ERROR: flat: missing input" $(FLAT)/faults/missing_spef.log
