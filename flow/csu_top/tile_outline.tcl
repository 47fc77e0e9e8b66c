# =============================================================================
# tile_outline.tcl : tile abstract from its floorplan, until it is hardened
# =============================================================================
# The outline, pins and supply straps are the tile's own; the obstructions
# cover every routing layer that the tile uses, M1 to M6.
read_db $::env(TILE_DB)
write_abstract_lef -bloat_occupied_layers $::env(OUT)
