# =============================================================================
# csu_top_trigger_edge.toml : sign-off of release 1.2's top, the trigger-edge ECO
# =============================================================================
# Release 1.1's final top with the metal-only change of the trigger rule
# (block specification, "Release 1.2: trigger-edge ECO"). The same locked top
# limits as csu_top; the RTL and bench are the patched copies that make
# writes under build/eco/trigger_edge, the layout is the ECO's database.
include = "signoff/csu_top.limits.toml"
name    = "csu_top_trigger_edge"
design  = "eco/trigger_edge/design.json"
patience = 4

[files]
synth = "build/eco/trigger_edge/synth/csu_top.v"
def   = "build/eco/trigger_edge/layout/csu_top.def"
gds   = "build/eco/trigger_edge/layout/csu_top.gds"

[[mode]]
name = "func"
sdc  = ["constraints/csu_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/csu_top_shift.sdc"]

# -----------------------------------------------------------------------------
# Frozen: release 1.1's final top, as make rebuilds it
# -----------------------------------------------------------------------------
[frozen]
start  = "build/csu_top/final/csu_top.def"
keep   = ["base_layers", "pins", "outline"]
reason = "a metal-only change: every cell of release 1.1 stays in its place, with its pins and outline; only wires and vias of the changed nets differ"

# A metal-only ECO adds, removes, moves and resizes no cell. The frozen
# check matches cells by name, so the spare flop's rename to the RTL's
# register name alone counts as one cell removed (spare_011_flop) and one
# added (trig_history$_DFF_P_), the same SDFHx1 at the same place; base_layers
# reads no change (run csu_top_trigger_edge_1: cells_added 1,
# cells_removed 1, cells_moved 0, cells_resized 0, nets_rerouted 7).
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "csu_tile"
lef  = "build/csu_tile/final/csu_tile.lef"
gds  = "build/csu_tile/final/csu_tile.gds"
lib  = { slow = "build/csu_tile/final/csu_tile_SS.lib", typical = "build/csu_tile/final/csu_tile_TT.lib", fast = "build/csu_tile/final/csu_tile_FF.lib" }

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, "csu_tile/scan_in" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; stitching rewires the tiles' scan inputs, which the tiles read only while scan_en is high"

# -----------------------------------------------------------------------------
# Power: the sustained workload, from the first to the last window's samples
# -----------------------------------------------------------------------------
[power]
workload = "test=workload"
from_ns  = "workload_from_ns"
to_ns    = "workload_to_ns"

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_cmd_fifo.rd_gray", "u_cmd_fifo.wr_gray", "u_cmd_fifo.rd_req", "u_cmd_fifo.rd_ack", "u_cmd_fifo.wr_req", "u_cmd_fifo.wr_ack"]
reason = "Gray-coded FIFO pointers and the flush request and acknowledge, one bit changing at a time, into two-flop synchronizers"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
reason = "the asynchronous reset pin, whose release is synchronized in each clock domain"

[[crossing]]
scheme = "qualified"
from   = ["u_cmd_fifo.g_word[*].word_q"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_fclk_*"]
reason = "the lockup latches between the fclk and clk segments of the two scan chains that carry fclk flops"
