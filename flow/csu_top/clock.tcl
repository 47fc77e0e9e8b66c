# =============================================================================
# clock.tcl : designed clock trunk, tap trees and post-tree repair
# =============================================================================
source [file join [file dirname [info script]] setup.tcl]

top_read_libraries
flow_read_stage 3_place
flow_read_constraints
flow_set_layers

set db    [ord::get_db]
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

# Clock wires on M5 and up: the platform's clock value (51 ohm/um) is M2's
set_wire_rc -clock -layer M5

# -----------------------------------------------------------------------------
# Plan (um)
# -----------------------------------------------------------------------------
# clk lands at the northeast corner. A repeated trunk runs down the east end
# into the spine and west along it to the spine's centre; from there a
# balanced binary tree along the spine reaches eight taps, one under each
# tile column. Every tap feeds the two tiles of its column (their clock pins
# face the spine), the top's registers nearest it and the output strips above
# and below the tiles. The SRAMs hang on the tap nets themselves, one leaf
# stage ahead of the registers that drive them, for their 50 ps of hold.
set trunk_cell  BUFx12f_ASAP7_75t_R
set trunk_step  70.0
set skew_limit  60

proc um {dbu} {
    return [expr {double($dbu) / $::unit}]
}

proc dbu {value} {
    return [expr {round($value * $::unit)}]
}

set serial 0
proc new_buffer {input_net x y} {
    global serial block db trunk_cell
    incr serial
    set inst [odb::dbInst_create $block [$db findMaster $trunk_cell] "clock_trunk_$serial"]
    set output [odb::dbNet_create $block "clock_trunk_net_$serial"]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    return $output
}

# Buffers every trunk_step along an L from (x0 y0) to (x1 y1), vertical first
proc run_trunk {net x0 y0 x1 y1} {
    set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
    set steps [expr {max(1, int(ceil($length / $::trunk_step)))}]
    for {set step 1} {$step <= $steps} {incr step} {
        set way [expr {$length * $step / $steps}]
        if {$way <= abs($y1 - $y0)} {
            set x $x0
            set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $way}]
        } else {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($way - abs($y1 - $y0))}]
            set y $y1
        }
        set net [new_buffer $net $x $y]
    }
    return $net
}

# -----------------------------------------------------------------------------
# Sinks by kind
# -----------------------------------------------------------------------------
set clock_net [[$block findBTerm clk] getNet]
set core [$block getCoreArea]
set band_y 1e9
set sram_pins {}
set tile_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] eq $tile_master} {
        lappend tile_pins $iterm
    } elseif {[$master isBlock]} {
        lappend sram_pins $iterm
        set band_y [expr {min($band_y, [um [[$inst getBBox] yMin]])}]
    }
}
if {[llength $tile_pins] != 16 || [llength $sram_pins] != 16} {
    error "clock: [llength $tile_pins] tile and [llength $sram_pins] SRAM clock pins on clk, not 16 and 16"
}

# trunk height: the spine's logic strip under the SRAM band
set trunk_y [expr {$band_y - $spine_strip / 2}]

# tap x: the tile columns' clock pins, west to east
set columns {}
foreach iterm $tile_pins {
    lassign [$iterm getAvgXY] found x y
    lappend columns [um $x]
}
set columns [lsort -real -unique $columns]
if {[llength $columns] != 8} {
    error "clock: tile clock pins stand in [llength $columns] columns, not 8"
}

# -----------------------------------------------------------------------------
# Trunk: corner to the spine's centre
# -----------------------------------------------------------------------------
# The SRAM clock pins leave the net until the trees are built.
foreach iterm $sram_pins {
    $iterm disconnect
}
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [um [$pin_box xMin]]
set pin_y [um [$pin_box yMin]]
set east_x [expr {[um [$core xMax]] - 4.0}]
set centre_x [expr {([lindex $columns 3] + [lindex $columns 4]) / 2}]

# the port drives one trunk buffer; everything else leaves the port's net
set first [new_buffer $clock_net [expr {$pin_x - 2.0}] [expr {$pin_y - 2.0}]]
set net [run_trunk $first $east_x [expr {$pin_y - 2.0}] $east_x $trunk_y]
set net [run_trunk $net $east_x $trunk_y $centre_x $trunk_y]

# -----------------------------------------------------------------------------
# Balanced tree along the spine to eight taps
# -----------------------------------------------------------------------------
# Each node drives two children at equal distance: quarter, eighth, tap.
proc branch {net x group} {
    if {[llength $group] == 1} {
        set tap [run_trunk $net $x $::trunk_y [lindex $group 0] $::trunk_y]
        return [list $tap]
    }
    set half [expr {[llength $group] / 2}]
    set taps {}
    foreach part [list [lrange $group 0 [expr {$half - 1}]] [lrange $group $half end]] {
        set middle [expr {([lindex $part 0] + [lindex $part end]) / 2}]
        lappend taps {*}[branch $net $middle $part]
    }
    return $taps
}
set taps [branch $net $centre_x $columns]

# -----------------------------------------------------------------------------
# Sinks to their taps
# -----------------------------------------------------------------------------
# Each register, clock gate and tile clock pin on clk moves to the tap of its
# column band; the tree builder then builds below each tap.
proc nearest_tap {x} {
    set best 0
    for {set column 1} {$column < 8} {incr column} {
        if {abs($x - [lindex $::columns $column]) < abs($x - [lindex $::columns $best])} {
            set best $column
        }
    }
    return [lindex $::taps $best]
}

foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match clock_trunk_* [$inst getName]]} {
        continue
    }
    lassign [$iterm getAvgXY] found x y
    $iterm disconnect
    $iterm connect [nearest_tap [um $x]]
}

# A clock gate whose registers lie under several taps is copied to each of
# them, with the same enable, so that every gated branch starts at its own
# tap and is built and balanced there.
proc gate_output {inst} {
    return [[$inst findITerm GCLK] getNet]
}
set copies 0
foreach tap $taps {
    foreach iterm [$tap getITerms] {
        set gate [$iterm getInst]
        if {![string match ICG* [[$gate getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
            continue
        }
        set gated [gate_output $gate]
        set by_tap [dict create]
        foreach load [$gated getITerms] {
            if {[$load isOutputSignal]} {
                continue
            }
            lassign [$load getAvgXY] found x y
            dict lappend by_tap [nearest_tap [um $x]] $load
        }
        if {[dict size $by_tap] < 2} {
            continue
        }
        dict for {other loads} $by_tap {
            if {$other eq $tap} {
                continue
            }
            incr copies
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_tap_$copies"]
            foreach pin {ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$copy findITerm CLK] connect $other
            set net [odb::dbNet_create $block "[$gated getName]_tap_$copies"]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            foreach load $loads {
                $load disconnect
                $load connect $net
            }
            lassign [[lindex $loads 0] getAvgXY] found x y
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
        }
    }
}
global_connect
puts "clock: $copies clock gate copies at the taps"
foreach tap $taps {
    puts "clock: tap [$tap getName] drives [llength [$tap getITerms]] pins"
}

# -----------------------------------------------------------------------------
# Trees below the taps and the fabric clock
# -----------------------------------------------------------------------------
detailed_placement
# The taps, every gated net below them, and the fabric clock with its gates
set tree_nets [lmap tap $taps {$tap getName}]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend tree_nets [[gate_output $inst] getName]
    }
}
lappend tree_nets [[[$block findBTerm fclk] getNet] getName]
clock_tree_synthesis -clk_nets $tree_nets -max_skew $skew_limit -clone_clock_gates

# SRAM clock pins on their column's tap, one leaf stage early
foreach iterm $sram_pins {
    set box [[$iterm getInst] getBBox]
    $iterm connect [nearest_tap [um [expr {([$box xMin] + [$box xMax]) / 2}]]]
}
set_propagated_clock [all_clocks]
detailed_placement

# -----------------------------------------------------------------------------
# Latency and skew from the corner pin
# -----------------------------------------------------------------------------
estimate_parasitics -placement
proc latency_of {pins} {
    set low 1e9
    set high -1e9
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -digits 3 $pin]
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            puts $text
            error "clock: no arrival of clk at [get_full_name $pin]"
        }
        set low  [expr {min($low, $early)}]
        set high [expr {max($high, $late)}]
    }
    return [list $low $high]
}
proc clock_pins_of {masters} {
    set pins {}
    foreach cell [get_cells *] {
        if {[get_property $cell ref_name] ni $masters} {
            continue
        }
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] eq "clk"} {
                lappend pins $pin
            }
        }
    }
    return $pins
}
set groups [list \
    tile_pins [clock_pins_of [list $tile_master]] \
    srams     [clock_pins_of [list $state_master $steer_master]] \
    registers [all_registers -clock clk -clock_pins -edge_triggered]]
foreach {kind pins} $groups {
    lassign [latency_of $pins] low high
    puts [format "FIGURE 4_cts latency_%s_ps %.1f to %.1f" $kind $low $high]
}
report_clock_skew > [flow_report_file 4_cts.skew.txt]

# -----------------------------------------------------------------------------
# Repair behind the tree
# -----------------------------------------------------------------------------
# Port budgets follow the tree: the constraints are read again with the tree
# built, so that they count from the mean arrival at the port registers.
set ::clock_tree_built 1
read_sdc $sdc_main
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -hold
detailed_placement
flow_check_placement

flow_report_timing 4_cts
lassign [flow_cell_figures] cells area
puts [format "FIGURE 4_cts cells %d area_um2 %.1f" $cells $area]
flow_save 4_cts
