# =============================================================================
# tile_view.tcl : slow-corner timing view of the tile for the top
# =============================================================================
# Written from the tile's latest placed database until its own flow writes
# views: wires estimated from placement, ideal clock, no driving cell, scan
# enable left free so that the shift arcs are in the view too.
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(TILE_DB)
set ::views_without_driver 1
set ::flow_scan_en_free 1
read_sdc $::env(TILE_SDC)
source [file join $::env(PLATFORM_DIR) setRC.tcl]
estimate_parasitics -placement
write_timing_model -library_name csu_tile_slow $::env(OUT)
