# =============================================================================
# trunk_trial.tcl : trunk and tile taps on a floorplan, timed at SS
# =============================================================================
# Environment: TILE_INSERTION_PS, the tile's own insertion (its sign-off's
# latest register at SS), added to each tile clock pin's arrival.
source [file join [file dirname [info script]] setup.tcl]

define_corners slow
foreach lef [concat [flow_env LEF_FILES] [flow_env SRAM_LEFS] [flow_env TILE_LEF]] {
    read_lef $lef
}
foreach lib [concat [flow_env LIB_FILES] [flow_env SRAM_LIBS] [flow_env TILE_LIB]] {
    read_liberty -corner slow $lib
}
flow_read_stage 2_floorplan
flow_read_constraints
flow_set_layers

set db    [ord::get_db]
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

# the clock stage's wire estimate
set_wire_rc -clock -layers {M6 M7}

set trunk_only 1
source [file join [file dirname [info script]] trunk.tcl]

# the clock stage's rule on the trunk and taps
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Arrivals at the tile clock pins
# -----------------------------------------------------------------------------
set tile_insertion [flow_env TILE_INSERTION_PS]
set low 1e9
set high -1e9
set late_low 1e9
set sum 0.0
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} {
        continue
    }
    set pin [get_pins [$inst getName]/clk]
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        puts $text
        error "trunk trial: no arrival of clk at [$inst getName]/clk"
    }
    set low  [expr {min($low, $early)}]
    set high [expr {max($high, $late)}]
    set late_low [expr {min($late_low, $late)}]
    set sum  [expr {$sum + $late}]
    incr count
}
set die [$block getDieArea]
set width  [expr {double([$die dx]) / $unit}]
set height [expr {double([$die dy]) / $unit}]
puts [format "FIGURE trunk_trial die %.3f x %.3f aspect %.2f" $width $height [expr {$width / $height}]]
puts [format "FIGURE trunk_trial slow tile_pins_ps %.1f to %.1f mean %.1f" $low $high [expr {$sum / $count}]]
puts [format "FIGURE trunk_trial slow tile_pins_late_ps %.1f to %.1f" $late_low $high]
puts [format "FIGURE trunk_trial slow tile_registers_latest_ps %.1f skew_tile_pins_late_ps %.1f" \
    [expr {$high + $tile_insertion}] [expr {$high - $late_low}]]
