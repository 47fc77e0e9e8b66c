# =============================================================================
# csu_top.toml : sign-off configuration of the top level
# =============================================================================
include = "signoff/csu_top.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/csu_top/synth/csu_top.v"
def   = "build/csu_top/final/csu_top.def"
gds   = "build/csu_top/final/csu_top.gds"

[[mode]]
name = "func"
sdc  = ["constraints/csu_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/csu_top_shift.sdc"]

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
