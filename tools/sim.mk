# =============================================================================
# sim.mk : scan flush and reset checks in poppy
# =============================================================================
# Both checks run poppy in four states, pinned, with 4 threads. The placed
# netlists run on the kit's cell models without timing (-nospecify): the kit
# ships models of its R cells only, so the L and SL cells are wrappers over
# them, written into the build folder by scripts/cell_wrappers.py.
SIM_DIR     ?= $(BUILD)/sim
SIM_THREADS ?= 4
SIM_CPUS    ?= 12-15
SIM_SEED    ?= 1
SIM_RUN      = taskset -c $(SIM_CPUS) poppy sim --threads $(SIM_THREADS) --seed $(SIM_SEED)

CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS    := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 \
                    SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020,$(CELL_MODEL_DIR)/asap7sc7p5t_$(group).v) \
                  $(CELL_MODEL_DIR)/empty.v
SEQ_MODEL      := $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
SRAM_MODELS    := tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv
CELL_WRAPPERS  := $(SIM_DIR)/cells/flavours.v

# The netlists and chain reports as they stand; these targets never rebuild
# them, and test a copy taken at their start.
TILE_SCAN_NETLIST ?= $(TILE)/3_place.v
TILE_SCAN_REPORT  ?= $(TILE)/reports/scan_chains.txt
TOP_SCAN_NETLIST  ?= $(TOP)/3_place.v
TOP_SCAN_REPORT   ?= $(TOP)/reports/scan_chains.txt

# The fault copies: two links of the tile swapped, one SI of the top
# reconnected (scan inputs counted in netlist order, scripts/scan_fault.py).
TILE_SCAN_FAULT := --swap 100 700
TOP_SCAN_FAULT  := --reconnect 2000 5000

# The reset check's RTL is the block's file list from design.json.
RESET_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# -----------------------------------------------------------------------------
# Helpers; $(1) folder
# -----------------------------------------------------------------------------
$(CELL_WRAPPERS): scripts/cell_wrappers.py $(CELL_MODELS)
	mkdir -p $(dir $@)
	python3 scripts/cell_wrappers.py --flavours L SL --output $@ $(CELL_MODELS)

# Copies of the netlists under test into $(1)/in, with their reports
define SCAN_COPY_TILE
	rm -rf $(1)
	mkdir -p $(1)/in
	test -f $(TILE_SCAN_NETLIST) || (echo "no tile netlist $(TILE_SCAN_NETLIST): make tile-place first"; exit 1)
	cp $(TILE_SCAN_NETLIST) $(1)/in/csu_tile.v
	cp $(TILE_SCAN_REPORT) $(1)/in/tile_chains.txt
	@echo "netlist under test: $(TILE_SCAN_NETLIST), $$(date -r $(TILE_SCAN_NETLIST) '+%F %T'), md5 $$(md5sum < $(1)/in/csu_tile.v | cut -c1-12)"
endef

define SCAN_COPY_TOP
	$(call SCAN_COPY_TILE,$(1))
	test -f $(TOP_SCAN_NETLIST) || (echo "no top netlist $(TOP_SCAN_NETLIST): make top-place first"; exit 1)
	cp $(TOP_SCAN_NETLIST) $(1)/in/csu_top.v
	cp $(TOP_SCAN_REPORT) $(1)/in/top_chains.txt
	@echo "netlist under test: $(TOP_SCAN_NETLIST), $$(date -r $(TOP_SCAN_NETLIST) '+%F %T'), md5 $$(md5sum < $(1)/in/csu_top.v | cut -c1-12)"
endef

# File list of a netlist run; $(1) list, $(2) netlists and models, $(3) defines and bench
define SIM_NETLIST_LIST
	printf '%s\n' -nospecify $(CELL_MODELS) $(CELL_WRAPPERS) rtl/csu_pkg.sv $(2) $(3) > $(1)
endef

# Run; $(1) folder, $(2) list, $(3) top, $(4) plusargs. Exit code in $(1)/exit.
define SIM_EXEC
	$(SIM_RUN) -f $(2) --top $(3) $(4) > $(1)/sim.log 2>&1; echo $$? > $(1)/exit
endef

# -----------------------------------------------------------------------------
# Scan flush of the placed tile and top
# -----------------------------------------------------------------------------
# Every chain shifts a walking one, 0011 0101 and pseudo-random bits, longer
# than the chain, and each bit must leave it after exactly the chain's length
# with the chain's polarity (tb/csu_scan_flush_tb.sv). Expected lengths and
# polarities come from the reports that stitching wrote.
TILE_FLUSH := $(SIM_DIR)/tile_scan_flush
TOP_FLUSH  := $(SIM_DIR)/top_scan_flush

.PHONY: tile-scan-flush tile-scan-flush-fault top-scan-flush top-scan-flush-fault

tile-scan-flush: $(CELL_WRAPPERS)
	$(call SCAN_COPY_TILE,$(TILE_FLUSH))
	python3 scripts/scan_plan.py --tile $(TILE_FLUSH)/in/tile_chains.txt --chains $(TILE_CHAINS) \
	  --output $(TILE_FLUSH)/plan.txt
	$(call SIM_NETLIST_LIST,$(TILE_FLUSH)/files.f,$(TILE_FLUSH)/in/csu_tile.v,tb/csu_scan_flush_tb.sv)
	$(call SIM_EXEC,$(TILE_FLUSH),$(TILE_FLUSH)/files.f,csu_scan_flush_tb,+plan=$(TILE_FLUSH)/plan.txt)
	grep -E "^(PASS|FAIL|SCAN FLUSH|  chain)" $(TILE_FLUSH)/sim.log || tail -20 $(TILE_FLUSH)/sim.log
	test "$$(cat $(TILE_FLUSH)/exit)" = 0 && grep -q "^SCAN FLUSH PASS" $(TILE_FLUSH)/sim.log

# The same run on a copy with two links swapped must fail on a chain.
tile-scan-flush-fault: $(CELL_WRAPPERS)
	$(call SCAN_COPY_TILE,$(TILE_FLUSH)_fault)
	python3 scripts/scan_plan.py --tile $(TILE_FLUSH)_fault/in/tile_chains.txt --chains $(TILE_CHAINS) \
	  --output $(TILE_FLUSH)_fault/plan.txt
	python3 scripts/scan_fault.py $(TILE_SCAN_FAULT) $(TILE_FLUSH)_fault/in/csu_tile.v $(TILE_FLUSH)_fault/csu_tile_fault.v
	$(call SIM_NETLIST_LIST,$(TILE_FLUSH)_fault/files.f,$(TILE_FLUSH)_fault/csu_tile_fault.v,tb/csu_scan_flush_tb.sv)
	$(call SIM_EXEC,$(TILE_FLUSH)_fault,$(TILE_FLUSH)_fault/files.f,csu_scan_flush_tb,+plan=$(TILE_FLUSH)_fault/plan.txt)
	grep -E "^(PASS|FAIL|SCAN FLUSH|  chain)" $(TILE_FLUSH)_fault/sim.log || tail -20 $(TILE_FLUSH)_fault/sim.log
	test "$$(cat $(TILE_FLUSH)_fault/exit)" = 1 && grep -q "^SCAN FLUSH FAIL" $(TILE_FLUSH)_fault/sim.log \
	  && grep -q "^FAIL chain" $(TILE_FLUSH)_fault/sim.log

# The top's chains pass through its tiles: the tile instances run the tile's
# placed netlist.
top-scan-flush: $(CELL_WRAPPERS)
	$(call SCAN_COPY_TOP,$(TOP_FLUSH))
	python3 scripts/scan_plan.py --tile $(TOP_FLUSH)/in/tile_chains.txt --top $(TOP_FLUSH)/in/top_chains.txt \
	  --chains $(TOP_CHAINS) --output $(TOP_FLUSH)/plan.txt
	$(call SIM_NETLIST_LIST,$(TOP_FLUSH)/files.f,$(TOP_FLUSH)/in/csu_tile.v $(TOP_FLUSH)/in/csu_top.v $(SRAM_MODELS),+define+SCAN_LEVEL_TOP tb/csu_scan_flush_tb.sv)
	$(call SIM_EXEC,$(TOP_FLUSH),$(TOP_FLUSH)/files.f,csu_scan_flush_tb,+plan=$(TOP_FLUSH)/plan.txt)
	grep -E "^(PASS|FAIL|SCAN FLUSH|  chain)" $(TOP_FLUSH)/sim.log || tail -20 $(TOP_FLUSH)/sim.log
	test "$$(cat $(TOP_FLUSH)/exit)" = 0 && grep -q "^SCAN FLUSH PASS" $(TOP_FLUSH)/sim.log

# The top with one scan input reconnected must fail on a chain.
top-scan-flush-fault: $(CELL_WRAPPERS)
	$(call SCAN_COPY_TOP,$(TOP_FLUSH)_fault)
	python3 scripts/scan_plan.py --tile $(TOP_FLUSH)_fault/in/tile_chains.txt --top $(TOP_FLUSH)_fault/in/top_chains.txt \
	  --chains $(TOP_CHAINS) --output $(TOP_FLUSH)_fault/plan.txt
	python3 scripts/scan_fault.py $(TOP_SCAN_FAULT) $(TOP_FLUSH)_fault/in/csu_top.v $(TOP_FLUSH)_fault/csu_top_fault.v
	$(call SIM_NETLIST_LIST,$(TOP_FLUSH)_fault/files.f,$(TOP_FLUSH)_fault/in/csu_tile.v $(TOP_FLUSH)_fault/csu_top_fault.v $(SRAM_MODELS),+define+SCAN_LEVEL_TOP tb/csu_scan_flush_tb.sv)
	$(call SIM_EXEC,$(TOP_FLUSH)_fault,$(TOP_FLUSH)_fault/files.f,csu_scan_flush_tb,+plan=$(TOP_FLUSH)_fault/plan.txt)
	grep -E "^(PASS|FAIL|SCAN FLUSH|  chain)" $(TOP_FLUSH)_fault/sim.log || tail -20 $(TOP_FLUSH)_fault/sim.log
	test "$$(cat $(TOP_FLUSH)_fault/exit)" = 1 && grep -q "^SCAN FLUSH FAIL" $(TOP_FLUSH)_fault/sim.log \
	  && grep -q "^FAIL chain" $(TOP_FLUSH)_fault/sim.log

# -----------------------------------------------------------------------------
# Reset from an unknown start
# -----------------------------------------------------------------------------
# The block's RTL, with the SRAM models and the kit's clock gate model, and
# the tile's placed netlist, from all-X through a minimum reset and 200 cycles
# after it (tb/csu_reset_x_tb.sv). The top, in its RTL and its netlist, also
# runs a power-up with fclk and one with clk held low through the reset and
# started 100 ns after it (+late). The RTL runs read the command port's
# flush handshake as well (RESET_PROBES).
RESET_X     := $(SIM_DIR)/reset_x
RESET_LATES := none fclk clk

# Run, one shell line; $(1) folder, $(2) list, $(3) plusargs. Judged by
# RESET_PASSED once every run has printed its lines.
RESET_RUN    = $(SIM_RUN) -f $(2) --top csu_reset_x_tb $(3) > $(1)/sim.log 2>&1; echo $$? > $(1)/exit; \
               grep -E "^(ERROR|reset|RESET X|ch_valid|cmd_ready|failed)" $(1)/sim.log || tail -20 $(1)/sim.log
RESET_PASSED = test "$$(cat $(1)/exit)" = 0 && grep -q "^RESET X PASS" $(1)/sim.log

# The fault copies: csu_top.sv whose ch_valid output registers lost their
# reset; csu_cmd_fifo.sv whose cmd_ready lost the reset pin term, with a
# csu_top.sv whose write-side synchronizer lost its asynchronous clear (the
# plain synchronizer in its place). cmd_ready falls with the pin through
# either, so the second copy loses both, one term or line in each file. And
# csu_cmd_fifo.sv whose two flush acknowledges lost their clear (release
# 1.5's form), which a power-up with either clock late must show.
RESET_FAULT_VALID := s/^\s*out_valid\[k\]\s*<=\s*1.b0;\s*\n//
RESET_FAULT_READY := s/^(\s*assign cmd_ready = )rst_pin_n & /$$1/
RESET_FAULT_CLEAR := s/^(\s*)csu_reset_sync_async( u_reset_async_fclk \()/$$1csu_reset_sync$$2/
RESET_FAULT_ACK    = s/(always_ff \@\(posedge $(1)) or negedge $(2)(\) begin : $(3)\n)\s*if \(!$(2)\) begin\n\s*$(4) <= 1.b0;\n\s*end else begin\n(\s*)  ($(4) <= [a-z_]+;)\n\s*end\n/$$1$$2$$3$$4\n/

.PHONY: reset-x-check reset-x-fault top-reset-x-check

reset-x-check: $(CELL_WRAPPERS)
	rm -rf $(RESET_X)
	mkdir -p $(RESET_X)/tile/in $(foreach late,$(RESET_LATES),$(RESET_X)/rtl_$(late))
	printf '%s\n' -nospecify $(SEQ_MODEL) $(RESET_RTL) $(SRAM_MODELS) +define+RESET_PROBES tb/csu_reset_x_tb.sv \
	  > $(RESET_X)/files.f
	$(foreach late,$(RESET_LATES),$(call RESET_RUN,$(RESET_X)/rtl_$(late),$(RESET_X)/files.f,+late=$(late));)
	test -f $(TILE_SCAN_NETLIST) || (echo "no tile netlist $(TILE_SCAN_NETLIST): make tile-place first"; exit 1)
	cp $(TILE_SCAN_NETLIST) $(RESET_X)/tile/in/csu_tile.v
	@echo "netlist under test: $(TILE_SCAN_NETLIST), $$(date -r $(TILE_SCAN_NETLIST) '+%F %T'), md5 $$(md5sum < $(RESET_X)/tile/in/csu_tile.v | cut -c1-12)"
	$(call SIM_NETLIST_LIST,$(RESET_X)/tile/files.f,$(RESET_X)/tile/in/csu_tile.v,+define+RESET_LEVEL_TILE tb/csu_reset_x_tb.sv)
	$(call RESET_RUN,$(RESET_X)/tile,$(RESET_X)/tile/files.f,)
	$(foreach late,$(RESET_LATES),$(call RESET_PASSED,$(RESET_X)/rtl_$(late)) &&) true
	$(call RESET_PASSED,$(RESET_X)/tile)

# Each fault copy must fail the RTL run on the output or register it
# touches.
RESET_FAULT := $(RESET_X)_fault
reset-x-fault:
	rm -rf $(RESET_FAULT)
	mkdir -p $(RESET_FAULT)/valid $(RESET_FAULT)/ready $(RESET_FAULT)/ack_fclk $(RESET_FAULT)/ack_clk
	perl -0pe '$(RESET_FAULT_VALID)m or die "no reset of out_valid\n"' rtl/csu_top.sv > $(RESET_FAULT)/valid/csu_top.sv
	test $$(diff rtl/csu_top.sv $(RESET_FAULT)/valid/csu_top.sv | grep -c '^[<>]') -eq 1
	printf '%s\n' -nospecify $(SEQ_MODEL) $(filter-out rtl/csu_top.sv,$(RESET_RTL)) $(RESET_FAULT)/valid/csu_top.sv \
	  $(SRAM_MODELS) tb/csu_reset_x_tb.sv > $(RESET_FAULT)/valid/files.f
	$(call RESET_RUN,$(RESET_FAULT)/valid,$(RESET_FAULT)/valid/files.f,)
	perl -pe '$(RESET_FAULT_READY) and $$n++; END { die "no cmd_ready term\n" unless $$n }' rtl/csu_cmd_fifo.sv \
	  > $(RESET_FAULT)/ready/csu_cmd_fifo.sv
	test $$(diff rtl/csu_cmd_fifo.sv $(RESET_FAULT)/ready/csu_cmd_fifo.sv | grep -c '^[<>]') -eq 2
	perl -pe '$(RESET_FAULT_CLEAR) and $$n++; END { die "no write-side synchronizer\n" unless $$n }' rtl/csu_top.sv \
	  > $(RESET_FAULT)/ready/csu_top.sv
	test $$(diff rtl/csu_top.sv $(RESET_FAULT)/ready/csu_top.sv | grep -c '^[<>]') -eq 2
	printf '%s\n' -nospecify $(SEQ_MODEL) \
	  $(patsubst rtl/csu_top.sv,$(RESET_FAULT)/ready/csu_top.sv,$(patsubst rtl/csu_cmd_fifo.sv,$(RESET_FAULT)/ready/csu_cmd_fifo.sv,$(RESET_RTL))) \
	  $(SRAM_MODELS) tb/csu_reset_x_tb.sv > $(RESET_FAULT)/ready/files.f
	$(call RESET_RUN,$(RESET_FAULT)/ready,$(RESET_FAULT)/ready/files.f,)
	perl -0pe '$(call RESET_FAULT_ACK,fclk,wr_clear_n,wr_acknowledge,wr_ack) or die "no write acknowledge\n"; \
	  $(call RESET_FAULT_ACK,clk,rd_clear_n,rd_acknowledge,rd_ack) or die "no read acknowledge\n"' \
	  rtl/csu_cmd_fifo.sv > $(RESET_FAULT)/ack_fclk/csu_cmd_fifo.sv
	test $$(diff rtl/csu_cmd_fifo.sv $(RESET_FAULT)/ack_fclk/csu_cmd_fifo.sv | grep -c '^[<>]') -eq 16
	printf '%s\n' -nospecify $(SEQ_MODEL) \
	  $(patsubst rtl/csu_cmd_fifo.sv,$(RESET_FAULT)/ack_fclk/csu_cmd_fifo.sv,$(RESET_RTL)) \
	  $(SRAM_MODELS) +define+RESET_PROBES tb/csu_reset_x_tb.sv > $(RESET_FAULT)/ack_fclk/files.f
	$(call RESET_RUN,$(RESET_FAULT)/ack_fclk,$(RESET_FAULT)/ack_fclk/files.f,+late=fclk)
	$(call RESET_RUN,$(RESET_FAULT)/ack_clk,$(RESET_FAULT)/ack_fclk/files.f,+late=clk)
	test "$$(cat $(RESET_FAULT)/valid/exit)" = 1 && grep -q "^RESET X FAIL" $(RESET_FAULT)/valid/sim.log \
	  && grep -q "ch_valid\[[0-9]*\] in reset: expected 0, seen x" $(RESET_FAULT)/valid/sim.log
	test "$$(cat $(RESET_FAULT)/ready/exit)" = 1 && grep -q "^RESET X FAIL" $(RESET_FAULT)/ready/sim.log \
	  && grep -q "cmd_ready as rst_n falls: expected 0, seen" $(RESET_FAULT)/ready/sim.log
	test "$$(cat $(RESET_FAULT)/ack_fclk/exit)" = 1 && grep -q "^RESET X FAIL" $(RESET_FAULT)/ack_fclk/sim.log \
	  && grep -q "^failed: [0-9]* x u_cmd_fifo.wr_ack_rsync from the third clk edge$$" $(RESET_FAULT)/ack_fclk/sim.log
	test "$$(cat $(RESET_FAULT)/ack_clk/exit)" = 1 && grep -q "^RESET X FAIL" $(RESET_FAULT)/ack_clk/sim.log \
	  && grep -q "^failed: [0-9]* x u_cmd_fifo.rd_ack_wsync from the third fclk edge$$" $(RESET_FAULT)/ack_clk/sim.log

# The same bench on the top's placed netlist as it stands, its tiles on the
# tile's placed netlist, in each of the three power-ups.
top-reset-x-check: $(CELL_WRAPPERS)
	$(call SCAN_COPY_TOP,$(RESET_X)_top)
	mkdir -p $(foreach late,$(RESET_LATES),$(RESET_X)_top/$(late))
	$(call SIM_NETLIST_LIST,$(RESET_X)_top/files.f,$(RESET_X)_top/in/csu_tile.v $(RESET_X)_top/in/csu_top.v $(SRAM_MODELS),tb/csu_reset_x_tb.sv)
	$(foreach late,$(RESET_LATES),$(call RESET_RUN,$(RESET_X)_top/$(late),$(RESET_X)_top/files.f,+late=$(late));)
	$(foreach late,$(RESET_LATES),$(call RESET_PASSED,$(RESET_X)_top/$(late)) &&) true