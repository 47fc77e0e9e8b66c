# =============================================================================
# floorplan.tcl : top outline, tiles, SRAM band, rows, scan swap, grid, pins
# =============================================================================
source [file join [file dirname [info script]] setup.tcl]

top_read_libraries
flow_read_netlist [flow_env NETLIST] $design
flow_read_constraints

set db    [ord::get_db]
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

proc um {dbu} {
    return [expr {double($dbu) / $::unit}]
}

# Round down to a grid of pitch um
proc snap {value pitch} {
    return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
set tile [$db findMaster $tile_master]
set tile_width  [um [$tile getWidth]]
set tile_height [um [$tile getHeight]]

# Macro origins on a grid of 0.432 um, a whole number of sites (0.054) and
# of M5 tracks (0.048), so that the tiles' pins stay on track.
set grid_x      0.432
set tile_pitch  [expr {ceil(($tile_width + $tile_channel - 0.3) / $grid_x) * $grid_x}]
set tile_x0     [expr {ceil(($core_margin + $sram_halo) / $grid_x - 1e-9) * $grid_x}]
set east_end    [expr {$sram_halo + $trunk_column}]
set core_width  [expr {$tile_x0 - $core_margin + 7 * $tile_pitch + $tile_width + $east_end}]
set core_width  [expr {ceil($core_width / $grid_x - 1e-9) * $grid_x}]
set core_height [expr {2 * $strip_height + 2 * $tile_height + 2 * $spine_strip + $band_height}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
puts [format "FIGURE floorplan tile %.3f x %.3f pitch %.3f die %.3f x %.3f" \
    $tile_width $tile_height $tile_pitch $die_width $die_height]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source [file join [flow_env PLATFORM_DIR] openRoad make_tracks.tcl]
flow_set_layers

# -----------------------------------------------------------------------------
# Tiles
# -----------------------------------------------------------------------------
# North row: channels 0-7 west to east, inputs and clock on the south edge.
# South row: channels 8-15, mirrored about the x axis so that the inputs
# face the spine and the samples face the south edge.
set south_tile_y [expr {$core_margin + $strip_height}]
set north_tile_y [expr {$core_margin + $core_height - $strip_height - $tile_height}]

set tiles [instances_of $tile_master]
if {[llength $tiles] != 16} {
    error "floorplan: [llength $tiles] instances of $tile_master, not 16"
}
foreach inst $tiles {
    if {![regexp {u_tile_([0-9]+)$} [$inst getName] -> channel]} {
        error "floorplan: tile [$inst getName] names no channel"
    }
    set column [expr {$channel % 8}]
    set x [expr {$tile_x0 + $column * $tile_pitch}]
    if {$channel < 8} {
        place_macro -macro_name [$inst getName] -location [list $x $north_tile_y] -orientation R0 -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $south_tile_y] -orientation MX -exact
    }
    $inst setPlacementStatus LOCKED
}

# -----------------------------------------------------------------------------
# SRAM band
# -----------------------------------------------------------------------------
# The rotated macros of the first plan leave every pin without access (run
# record "Top level: orientation trial of the SRAMs"): their M4 pins lie on a
# horizontal edge, and the landing of any via on them overlaps the macro's M4
# obstruction. The macros stand upright, pins on a vertical edge, each pair
# facing one logic column.
set band_y [expr {$south_tile_y + $tile_height + $spine_strip}]
set band_y [expr {ceil($band_y / $row_height) * $row_height}]

# state and steering banks by name: lane and bank
set steer_banks {}
set state_banks {}
foreach inst [concat [instances_of $steer_master] [instances_of $state_master]] {
    set name [$inst getName]
    # names as synthesis writes them, brackets escaped
    if {[regexp {g_lane\\?\[([0-9])\\?\]\.u_steer\.g_bank\\?\[([0-9])\\?\]} $name -> lane bank]} {
        dict set steer_banks $bank $lane $inst
    } elseif {[regexp {g_lane\\?\[([0-9])\\?\]\.u_lane\.g_bank\\?\[([0-9])\\?\]} $name -> lane bank]} {
        dict set state_banks $bank $lane $inst
    } else {
        error "floorplan: SRAM $name is neither a steering nor a state bank"
    }
}
set lanes [dict size [dict get $steer_banks 0]]
foreach {kind banks} [list steering $steer_banks state $state_banks] {
    if {[dict size $banks] != 4} {
        error "floorplan: [dict size $banks] $kind banks, not four"
    }
    dict for {bank by_lane} $banks {
        if {[dict size $by_lane] != $lanes} {
            error "floorplan: $kind bank $bank has [dict size $by_lane] lanes, not $lanes"
        }
    }
}
puts "floorplan: $lanes lanes, [expr {8 * $lanes}] SRAMs"

# Move a macro so that its clock pin's centre lies on an M4 track: its pins
# are on M4 at a vertical edge, reached by M4 wires along the track.
proc snap_pins_to_m4 {inst} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
    set ys [$grid getGridY]
    set first [lindex $ys 0]
    set pitch [expr {[lindex $ys 1] - $first}]
    set box [[$inst findITerm clk] getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set miss [expr {($centre - $first) % $pitch}]
    set shift [expr {$miss == 0 ? 0 : $pitch - $miss}]
    set location [$inst getLocation]
    $inst setLocation [lindex $location 0] [expr {[lindex $location 1] + $shift}]
}

proc place_sram {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $::unit)}] [expr {round($y * $::unit)}]
    snap_pins_to_m4 $inst
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    set pin [[$inst findITerm clk] getBBox]
    set side [expr {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax] ? "west" : "east"}]
    puts [format "floorplan: %-44s %s at %.3f %.3f pins %s" [$inst getName] $orient [um [$box xMin]] [um [$box yMin]] $side]
}

# A pair is a mirrored column, a logic column and an upright column, so that
# both columns' pins face the logic between them.
set pair_width  [expr {ceil((2 * $sram_column + $logic_column) / $grid_x) * $grid_x}]
proc pair_columns {x0 pair} {
    set west [expr {$x0 + $pair * $::pair_width}]
    set east [expr {$west + ceil(($::sram_column + $::logic_column) / 0.048) * 0.048}]
    return [list $west $east]
}

# Columns west to east. A steering column is one 256x128; a state column is
# two 256x64 of one lane stacked, the even bank on top. West: the steering
# copies of channels 0-3 (bank 0) and 8-11 (bank 2); centre: the state banks,
# each lane's four around one logic column, which holds that lane; east: the
# steering copies of channels 4-7 (bank 1) and 12-15 (bank 3).
set columns {}
foreach bank {0 2} {
    for {set lane 0} {$lane < $lanes} {incr lane} {
        lappend columns [list [dict get $steer_banks $bank $lane]]
    }
}
for {set lane 0} {$lane < $lanes} {incr lane} {
    foreach bank {0 2} {
        lappend columns [list [dict get $state_banks $bank $lane] [dict get $state_banks [expr {$bank + 1}] $lane]]
    }
}
foreach bank {1 3} {
    for {set lane 0} {$lane < $lanes} {incr lane} {
        lappend columns [list [dict get $steer_banks $bank $lane]]
    }
}

# The band is centred on the core; the ends beside it hold the command
# stream's logic (west) and the trunk's run down to the spine (east).
set pairs [expr {[llength $columns] / 2}]
set band_width [expr {$pairs * $pair_width}]
set band_x0 [snap [expr {$core_margin + ($core_width - $band_width) / 2}] $grid_x]
puts [format "floorplan: band of %d columns in %d pairs, %.3f um from x %.3f" \
    [llength $columns] $pairs $band_width $band_x0]
set upper_y [expr {$band_y + 42.0 + $stack_gap}]
for {set pair 0} {$pair < $pairs} {incr pair} {
    foreach column [lrange $columns [expr {2 * $pair}] [expr {2 * $pair + 1}]] x [pair_columns $band_x0 $pair] orient {MY R0} {
        if {[llength $column] == 1} {
            place_sram [lindex $column 0] $x $band_y $orient
        } else {
            place_sram [lindex $column 0] $x $upper_y $orient
            place_sram [lindex $column 1] $x $band_y  $orient
        }
    }
}

flow_check_macros

# -----------------------------------------------------------------------------
# Rows and taps
# -----------------------------------------------------------------------------
cut_rows -halo_width_x $sram_halo -halo_width_y $tile_halo_y

# The tile rows carry no cells of the top: the channels between tiles stay
# plain, and only the trunk column keeps rows beside the tiles.
set trunk_x [expr {$tile_x0 + 7 * $tile_pitch + $tile_width + $sram_halo}]
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y_low  [um [$box yMin]]
    set y_high [um [$box yMax]]
    if {[um [$box xMin]] >= $trunk_x - 1e-6} {
        continue
    }
    foreach row_y [list $south_tile_y $north_tile_y] {
        if {$y_low >= $row_y - $tile_halo_y - 1e-6 && $y_high <= $row_y + $tile_height + $tile_halo_y + 1e-6} {
            odb::dbRow_destroy $row
            incr removed
            break
        }
    }
}
puts "floorplan: $removed row pieces beside the tiles removed"

# Above and below an SRAM the keep-out stays the full one: the die grid's
# straps stop at the SRAMs' own grid, so a row there has only its rails.
set sram_boxes {}
foreach inst [concat [instances_of $steer_master] [instances_of $state_master]] {
    set box [$inst getBBox]
    lappend sram_boxes [list [expr {[um [$box xMin]] - $sram_halo}] [expr {[um [$box yMin]] - $sram_halo}] \
                             [expr {[um [$box xMax]] + $sram_halo}] [expr {[um [$box yMax]] + $sram_halo}]]
}
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach sram $sram_boxes {
        lassign $sram x_low y_low x_high y_high
        if {[um [$box xMax]] > $x_low + 1e-6 && [um [$box xMin]] < $x_high - 1e-6 &&
            [um [$box yMax]] > $y_low + 1e-6 && [um [$box yMin]] < $y_high - 1e-6} {
            odb::dbRow_destroy $row
            incr removed
            break
        }
    }
}
puts "floorplan: $removed row pieces in the SRAMs' keep-outs removed"

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $sram_halo -halo_width_y $tile_halo_y

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------
scan_swap $scan_rule_from $scan_rule_to scan_en

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# Placed and fixed before any logic: one group in each output strip beside a
# tile and one in the spine strip that each tile faces (32), four in each
# logic column of the SRAM band, near the lanes' state and steering banks
# (44), and five more at the command port's end, west (5). About 1% of the
# top's cell area.
set spare_targets {}
set spine_y0 [expr {$south_tile_y + $tile_height + $tile_halo_y}]
set spine_y1 [expr {$north_tile_y - $tile_halo_y}]
set strip_ys [list \
    [expr {($core_margin + $south_tile_y - $tile_halo_y) / 2}] \
    [expr {($north_tile_y + $tile_height + $tile_halo_y + $core_margin + $core_height) / 2}] \
    [expr {($spine_y0 + $band_y - $sram_halo) / 2}] \
    [expr {($band_y + $band_height + $sram_halo + $spine_y1) / 2}]]
for {set column 0} {$column < 8} {incr column} {
    set x [expr {$tile_x0 + $column * $tile_pitch + $tile_width / 2}]
    foreach y $strip_ys {
        lappend spare_targets [list $x $y]
    }
}
# logic columns of the band: the row pieces at its middle
set band_mid [expr {$band_y + $band_height / 2}]
set pieces {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box yMin]] <= $band_mid && [um [$box yMax]] > $band_mid} {
        lappend pieces [list [um [$box xMin]] [um [$box xMax]]]
    }
}
foreach piece [lsort -real -index 0 $pieces] {
    lassign $piece x_low x_high
    foreach f {0.2 0.4 0.6 0.8} {
        lappend spare_targets [list [expr {($x_low + $x_high) / 2}] [expr {$band_y + $f * $band_height}]]
    }
}
set west_x [lindex [lsort -real -index 0 $pieces] 0 0]
foreach f {0.1 0.3 0.5 0.7 0.9} {
    lappend spare_targets [list [expr {$west_x + 4.0}] [expr {$band_y + $f * $band_height}]]
}
set spare_groups [spare_insert $spare_targets 4.0 [file join $build_dir spares.tsv]]
puts "FIGURE floorplan spare_groups $spare_groups"

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] pdn.tcl]

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Every signal pin stands where release 1.1 placed it, from the pin plan
# (PIN_PLAN, flow/csu_top/pin_plan.tsv, written by scripts/pin_plan.py from
# release 1.1's final DEF): the chip's routes to the block then serve every
# release. Release 1.1 placed them by place_pins within regions (channel
# k's bus and valid above or below its tile, the command stream, trigger,
# fabric clock, reset and scan on the west edge within the spine's height,
# clk at the northeast corner on the north edge); place_pins on a new
# netlist moves them within those regions, as release 1.3's first layout
# showed (560 of 631 pins moved; run record "Release 1.3: the trigger rule
# in the RTL", section 4.2). A pin of the design missing from the plan, or
# a planned pin that the design lacks, stops the floorplan.
set plan_file [flow_env PIN_PLAN]
set plan [open $plan_file]
set planned 0
set header {}
while {[gets $plan line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    set fields [split $line "\t"]
    if {$header eq ""} {
        set header $fields
        if {$header ne {name layer x_um y_um width_um height_um}} {
            error "floorplan: $plan_file has no pin plan header"
        }
        continue
    }
    lassign $fields name layer x y width height
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
        error "floorplan: planned pin $name is not a port of the design"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr planned
}
close $plan
set signals 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL"} {
        incr signals
    }
}
if {$planned != $signals} {
    error "floorplan: $planned pins planned for $signals signal ports"
}
puts "floorplan: $planned signal pins placed from $plan_file"

# -----------------------------------------------------------------------------
# Checks and results
# -----------------------------------------------------------------------------
flow_check_supplies
lassign [flow_cell_figures] cells area
puts [format "FIGURE floorplan cells %d area_um2 %.1f" $cells $area]
flow_save 2_floorplan
