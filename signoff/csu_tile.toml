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
