# =============================================================================
# pdn.tcl : top power grid, rails to the M8/M9 mesh
# =============================================================================
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Die grid
# -----------------------------------------------------------------------------
# Rails under the top's rows; M5 and M6 straps over the spine and the output
# strips, where the tiles do not cut them; M7 straps over the whole die, which
# join the tiles' M6 straps; an M8/M9 mesh above, whose M9 straps are the
# block's supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.000
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 4.000
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 4.000
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The kit's rules want wider cut pitches than pdngen's own between M6 and M7
# and between M8 and M9 (V6 and V8 spacing).
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Tiles: their M6 straps are their supply pins, joined by the M7 straps
# -----------------------------------------------------------------------------
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# -----------------------------------------------------------------------------
# SRAMs: M5 straps across their horizontal M4 supply stripes
# -----------------------------------------------------------------------------
define_pdn_grid -name srams -macro -cells [list $state_master $steer_master] \
    -halo [list $sram_halo $sram_halo $sram_halo $sram_halo] -voltage_domains CORE
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

# Every strap, rail and macro supply pin joined to the pins on M9
check_power_grid -net VDD
check_power_grid -net VSS
