# =============================================================================
# floorplan.tcl : tile outline, taps, scan swap, power grid and pins
# =============================================================================
source [file join [file dirname [info script]] setup.tcl]

flow_read_libraries
flow_read_netlist [flow_env NETLIST] $design
flow_read_constraints

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# Cell area with each plain flop at its scan twin's area
set db    [ord::get_db]
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp $scan_rule_from $name]} {
        set master [$db findMaster [regsub $scan_rule_from $name $scan_rule_to]]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
}

set rows        [expr {int(ceil($cell_area / $core_utilisation / $core_width / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
puts [format "FIGURE floorplan cell_area_um2 %.1f rows %d core %.3f x %.3f die %.3f x %.3f" \
    $cell_area $rows $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source [file join [flow_env PLATFORM_DIR] openRoad make_tracks.tcl]
flow_set_layers

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
# The row is shorter than the distance given, so that only end caps come.
tapcell -distance 100 -tapcell_master $tap_master -endcap_master $tap_master
flow_tap_column $tap_master $tap_centre_site

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
scan_swap $scan_rule_from $scan_rule_to scan_en

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
# Rails on M1 and M2 under the rows, M5 straps up the tile and M6 straps across
# it. The M6 straps are the tile's supply pins, which the top's M7 straps join.
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# The clock enters at the middle of the spine-facing edge, on an M5 track;
# the straps end at the core, 1.08 um inside the pin's edge.
set clock_x [expr {round($die_width / 2 / 0.048) * 0.048 + 0.012}]
# An M5 pin is 24 nm wide, and its centre sits half its length inside the die.
place_pin -pin_name clk -layer $pin_ver_layer -location [list $clock_x 0.24] -pin_size {0.024 0.48}

flow_place_pins $south_ports $north_ports

# -----------------------------------------------------------------------------
# Checks and results
# -----------------------------------------------------------------------------
flow_check_supplies
lassign [flow_cell_figures] cells area
puts [format "FIGURE floorplan cells %d area_um2 %.1f utilisation %.3f" \
    $cells $area [expr {$area / ($core_width * $core_height)}]]
flow_save 2_floorplan
