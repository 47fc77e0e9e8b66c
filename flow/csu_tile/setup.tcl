# =============================================================================
# setup.tcl : channel tile settings for every layout stage
# =============================================================================
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
foreach lib {common checks scan spares} {
    source [file join $flow_dir lib $lib.tcl]
}

set design        csu_tile
set build_dir     [flow_env BUILD_DIR]
set sdc_main      constraints/csu_tile_func.sdc
# Scan flops up to x2 and in R and L: a flop's clock pin draws its internal
# power at every edge, and an SDFHx4 in SL draws about 3.6 times an SDFHx1
# in R at the top's workload; sizing took 52 flops to SDFHx4 in SL.
set layout_dont_use [concat [flow_env LAYOUT_DONT_USE] {SDFHx3_* SDFHx4_* SDFH*_SL}]

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Forty bit-slice columns of 27 sites (1.458 um) and the end caps fill the
# core's width, so that sixteen tiles in two rows of eight, with 10 um
# channels, fit the 575 um die. The height follows from the netlist at 58%
# utilisation, with every flop counted as its scan twin.
set site             asap7sc7p5t
set site_width       0.054
set row_height       0.270
set slice_columns    40
set slice_sites      27
set endcap_sites     2
set core_sites       [expr {$slice_columns * $slice_sites + 2 * $endcap_sites}]
set core_width       [expr {$core_sites * $site_width}]
set core_margin      1.080
set core_utilisation 0.58

# -----------------------------------------------------------------------------
# Layers and pins
# -----------------------------------------------------------------------------
set signal_layers  M2-M6
set clock_layers   M4-M6
set pin_hor_layer  M4
set pin_ver_layer  M5
# Inputs face the spine (south edge of a north-row tile; the south row is
# mirrored about x), the sample faces the die edge.
set south_ports {clk rst_n x_data a_data mac_valid mac_first mac_last gain_we gain_data scan_en scan_in scan_out}
set north_ports {ch_data ch_valid}

# -----------------------------------------------------------------------------
# Taps and power grid
# -----------------------------------------------------------------------------
# End caps at both row ends and one tap in every row at the core's centre,
# on the boundary between slice columns 19 and 20, which leaves each of them
# 26 free sites (SDFHx2). No cell is then over 15 um from a tap.
set tap_master   TAPCELL_ASAP7_75t_R
set tap_centre_site [expr {$endcap_sites + ($slice_columns / 2) * $slice_sites - 1}]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
set scan_rule_from {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$}
set scan_rule_to   {SDFH\1}
set scan_chains    2
set scan_strips    6
