# =============================================================================
# setup.tcl : block top level settings for every layout stage
# =============================================================================
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
foreach lib {common checks scan spares} {
    source [file join $flow_dir lib $lib.tcl]
}

set design          csu_top
set build_dir       [flow_env BUILD_DIR]
set sdc_main        constraints/csu_top_func.sdc
set sdc_shift       constraints/csu_top_shift.sdc
set layout_dont_use [flow_env LAYOUT_DONT_USE]

# -----------------------------------------------------------------------------
# Views of the hardened tile and the SRAMs
# -----------------------------------------------------------------------------
set tile_master  csu_tile
set state_master fakeram_256x64
set steer_master fakeram_256x128

proc top_read_libraries {} {
    flow_read_libraries
    foreach lef [concat [flow_env SRAM_LEFS] [flow_env TILE_LEF]] {
        read_lef $lef
    }
    foreach lib [flow_env SRAM_LIBS] {
        read_liberty $lib
    }
    # The tile's timing view, once its flow writes one
    if {[info exists ::env(TILE_LIB)] && $::env(TILE_LIB) ne ""} {
        read_liberty $::env(TILE_LIB)
    }
}

# -----------------------------------------------------------------------------
# Outline (um)
# -----------------------------------------------------------------------------
# Columns: west end, eight tiles with seven plain channels, east end. Rows,
# south to north: output strip, south tiles, spine, north tiles, output
# strip. The spine holds one band of upright SRAMs (84 um, two state banks
# stacked) with a logic strip above and below it for the register copies
# beside each tile. All sizes are whole rows and M5 pitches.
#
# The SRAM band sets the height, and the height sets the outline: the sizes
# are derived in the run record "Top level: second floorplan". No tile pin
# faces a channel and the channels hold no cells, so a channel is the two
# tiles' keep-outs; the few wires between the spine and the output strips
# cross in it or over the tiles on M7. The west end is one keep-out wide.
# The east end keeps a column of rows beside the tiles for the clock trunk
# from the northeast corner down to the spine.
#
# The block output registers stand in the strip between each tile and its
# die edge, not in the spine: there the sample runs a few um from the tile's
# output pins to the register and on to the port, while from the spine it
# would cross the tile twice on M7 (about 85 um a bit, 528 bits) through the
# M7 straps that feed the tiles, and eat into the 375 ps output budget. The
# cost is a clock branch to each strip.
#
# The outline at the RTL freeze: with the channels at their least of 4 um,
# the height comes from the strips. A keep-out of 2 um above and below every
# macro left the output strips four rows of their twelve and the spine
# strips 17 of 32. Above and below, a tile has only M5 pins, which the rows'
# cells leave free, and needs no room for buffers there, so its keep-out
# there is four rows: the output strips keep their four rows in eight, and
# the spine strips have 18 of 30. Above and below an SRAM it stays 2 um,
# where the grid's straps stop (run record "Closure on the frozen RTL",
# section 2). The die comes to 525.312 x 220.320 um.
set site           asap7sc7p5t
set row_height     0.270
set core_margin    1.080
set tile_channel   4.320
set trunk_column   4.480
set strip_height   2.160
set spine_strip    8.100
set band_height    84.780
set stack_gap      0.540

# SRAM band, west to east: the steering copies of channels 0-3 and 8-11,
# the state banks (two of a lane stacked in each column), the steering copies
# of 4-7 and 12-15. Each pair of columns faces one logic column: the west
# column of a pair is mirrored so that its pins, on one long edge, face east;
# the east one faces west. A
# logic column keeps rows of 14 um or more between the halos, as shorter rows
# beside a macro get no taps.
set sram_column    16.720
set logic_column   18.144
set sram_halo      2.000
set tile_halo_y    1.080

# -----------------------------------------------------------------------------
# Tile clock latency (ps)
# -----------------------------------------------------------------------------
# The tile's own tree: sign-off's mean clock arrival at SS, 181.2 ps at three
# lanes. At FF sign-off reads 96.2 ps; the view's sharper slews and the
# derate take it to about 98.6.
set tile_latency      181.2
set tile_latency_fast 98.6

# -----------------------------------------------------------------------------
# Layers and pins
# -----------------------------------------------------------------------------
set signal_layers  M2-M7
set clock_layers   M4-M7
set pin_hor_layer  M4
set pin_ver_layer  M5

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
set tap_master   TAPCELL_ASAP7_75t_R
set tap_distance 25

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
set scan_rule_from {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$}
set scan_rule_to   {SDFH\1}

# The command port's two reset synchronizers clear from the pin at once, and
# their outputs set the FIFO's two flush requests and clear its two
# acknowledges. The kit has no scan flop with an asynchronous clear or set,
# so these eight flops take a scan multiplexer in front of D (scan.tcl) and
# go on the chains with the rest. The tester holds rst_n high while
# shifting, and scan_en holds the requests' and acknowledges' set and clear
# off (the block specification, section 6).
set scan_async_pattern {^(u_reset_async_(cmd|fclk)\.|u_cmd_fifo\.(rd|wr)_(req|ack)\$)}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set place_density 0.60

# -----------------------------------------------------------------------------
# Power from the clock tree on
# -----------------------------------------------------------------------------
# A scan flop's clock pin draws its internal power at every edge: on the
# 1.0 top the 1,739 SDFHx4 flops drew 5.3 mW, 36% of the registers' power,
# about 2.4 times SDFHx1 each. From the tree on, repairs take flops up to
# SDFHx2 in R and L only and price power (the tool's setting); placement
# keeps its own bound of sizing steps, within which the flops reach SDFHx2.
proc top_power_settings {} {
    set_dont_use [get_lib_cells {*/SDFHx3_* */SDFHx4_* */SDFH*_SL}]
    flow_tool_price_power
}

# -----------------------------------------------------------------------------
# Hold repair
# -----------------------------------------------------------------------------
# Hold repair alone may take the kit's delay cells, which the layout bars
# with the other xp cells. With buffers only, the SRAM inputs' 50 ps of hold
# took chains of three to five BUFx2 each (run record "Top level: clock
# gates and scan order").
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc top_repair_hold {margin} {
    set cells [get_lib_cells $::hold_delay_cells]
    unset_dont_use $cells
    flow_tool_repair_hold $margin
    set_dont_use $cells
}
