# =============================================================================
# csu_tile.toml : sign-off configuration of the channel tile
# =============================================================================
include = "signoff/csu_tile.limits.toml"
design  = "designs/csu_tile.json"

[files]
synth = "build/csu_tile/synth/csu_tile.v"
def   = "build/csu_tile/final/csu_tile.def"
gds   = "build/csu_tile/final/csu_tile.gds"

[[mode]]
name = "func"
sdc  = ["constraints/csu_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/csu_tile_shift.sdc"]

# Scan chains and their enable exist only after the layout's scan insertion.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# -----------------------------------------------------------------------------
# Port budgets of the tile, derived from the top's pipeline
# -----------------------------------------------------------------------------
# Inputs come from a top register beside the tile: 30 ps skew, 100 ps
# clock-to-output at SS and 20 ps of wire. Outputs go to the top's output
# register: 30 ps skew, 30 ps setup and 20 ps of wire.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.150]
output_ns = [-0.040, 0.080]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [-0.040, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# -----------------------------------------------------------------------------
# Power: the run nearest the block's traffic
# -----------------------------------------------------------------------------
# The window run feeds the tile one channel's bins as the top issues them in
# a window (noise and pole products with the steering coefficients, one gain
# setting), checked against the reference model. The first run, back-to-back
# bins of random full-scale operands, toggles far more than the block does.
[power]
workload = "test=window"
