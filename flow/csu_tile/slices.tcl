# =============================================================================
# slices.tcl : bit-slice plan and fixed placement of the MAC registers
# =============================================================================
source [file join [file dirname [info script]] setup.tcl]

flow_read_libraries
flow_read_stage 2_floorplan

# -----------------------------------------------------------------------------
# Plan
# -----------------------------------------------------------------------------
# Column k holds bit k of every register of the multiply-accumulate pipeline,
# west to east, so that each carry runs to the next column and each stage's
# bit k sits above the one before it. A band is a group of rows for one
# pipeline stage, south to north in pipeline order: the inputs and the
# multipliers lie south of the first band, the hold register and the gain
# stage north of the last. Each band has one row more than it has registers
# in a column, for a column that the centre tap blocks in some rows. The
# lane count comes from the package and the widths from the netlist.
set slice_first {partial 0.48 product 0.57 lane_sum 0.62 accumulate 0.66}

set package_file [open rtl/csu_pkg.sv]
set package [read $package_file]
close $package_file
if {![regexp {localparam\s+int\s+LANES\s*=\s*([0-9]+)\s*;} $package -> lanes]} {
    error "slices: no LANES in rtl/csu_pkg.sv"
}

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set rows  [lsort -integer -index 1 [lmap row [$block getRows] { list $row [lindex [$row getOrigin] 1] }]]
set site  [expr {round($site_width * $unit)}]
set pitch [expr {$slice_sites * $site}]
set grid_x0 [expr {[$core xMin] + $endcap_sites * $site}]

# Registers by their name in the RTL, without the cell's tag
set registers [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    regsub {\$.*$} $name {} name
    dict set registers $name $inst
}

# bits of a register array, all lanes
proc register_bits {registers base} {
    set count 0
    while {[dict exists $registers "$base\[$count\]"]} {
        incr count
    }
    if {$count == 0} {
        error "slices: no register $base in the netlist"
    }
    return $count
}

# Rows of a band, one each as {name lane width}, lanes side by side
set partial_width [expr {[register_bits $registers partial_ii] / $lanes}]
set product_width [expr {[register_bits $registers product_i] / $lanes}]
set partial_groups {}
foreach pair {{partial_ii partial_qq} {partial_iq partial_qi}} {
    for {set lane 0} {$lane < $lanes} {incr lane} {
        foreach base $pair {
            lappend partial_groups [list $base $lane $partial_width]
        }
    }
}
set product_groups {}
foreach base {product_i product_q} {
    for {set lane 0} {$lane < $lanes} {incr lane} {
        lappend product_groups [list $base $lane $product_width]
    }
}
set slice_bands {}
foreach {band groups} [list \
        partial    $partial_groups \
        product    $product_groups \
        lane_sum   [list [list lane_sum_i - [register_bits $registers lane_sum_i]] \
                         [list lane_sum_q - [register_bits $registers lane_sum_q]]] \
        accumulate [list [list acc_i - [register_bits $registers acc_i]] \
                         [list acc_q - [register_bits $registers acc_q]]]] {
    lappend slice_bands $band [dict get $slice_first $band] [expr {[llength $groups] + 1}] $groups
}

# -----------------------------------------------------------------------------
# Occupied sites of each row: taps and end caps
# -----------------------------------------------------------------------------
set taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc slice_free_x {taken y x0 x1 width site} {
    set spans {}
    if {[dict exists $taken $y]} {
        set spans [dict get $taken $y]
    }
    for {set x $x0} {$x + $width <= $x1} {incr x $site} {
        set clear 1
        foreach span $spans {
            lassign $span a b
            if {$x < $b && $x + $width > $a} {
                set clear 0
                break
            }
        }
        if {$clear} {
            return $x
        }
    }
    return ""
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set plan [open [file join $build_dir slices.tsv] w]
puts $plan "# register\tbit\tband\tx0_um\ty0_um\tx1_um\ty1_um"
set placed 0
foreach {band first band_rows groups} $slice_bands {
    set row0 [expr {int($first * [llength $rows])}]
    set y0 [lindex $rows $row0 1]
    set y1 [expr {[lindex $rows [expr {$row0 + $band_rows - 1}] 1] + round($row_height * $unit)}]
    set order [list]
    for {set index 0} {$index < $band_rows} {incr index} {
        lappend order $index
    }
    set group_index 0
    foreach group $groups {
        lassign $group base lane width
        for {set bit 0} {$bit < $width} {incr bit} {
            set name [expr {$lane eq "-" ? "$base\[$bit\]" : "$base\[[expr {$lane * $width + $bit}]\]"}]
            if {![dict exists $registers $name]} {
                error "slices: no register $name in the netlist"
            }
            set inst [dict get $registers $name]
            set x0 [expr {$grid_x0 + $bit * $pitch}]
            set x1 [expr {$x0 + $pitch}]
            set cell_width [[$inst getMaster] getWidth]
            # own row first, then the band's other rows, spare row first
            set tries [concat [list $group_index] [lreverse [lsearch -all -inline -not $order $group_index]]]
            set done 0
            foreach try $tries {
                lassign [lindex $rows [expr {$row0 + $try}]] row y
                set x [slice_free_x $taken $y $x0 $x1 $cell_width $site]
                if {$x eq ""} {
                    continue
                }
                $inst setOrient [$row getOrient]
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                dict lappend taken $y [list $x [expr {$x + $cell_width}]]
                set done 1
                break
            }
            if {!$done} {
                error "slices: no room for $name in column $bit of band $band"
            }
            puts $plan [format "%s\t%d\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $name $bit $band \
                [expr {double($x0) / $unit}] [expr {double($y0) / $unit}] \
                [expr {double($x1) / $unit}] [expr {double($y1) / $unit}]]
            incr placed
        }
        incr group_index
    }
}
close $plan
puts "FIGURE slices registers_fixed $placed"

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# With the outline and the slices fixed, the spare groups take free sites
# only: sixteen on a four by four grid over the rows south and north of the
# bands, and two in the free columns east of the partial-product and product
# bands. About 1% of the tile's cell area.
set core_x0 [expr {double([$core xMin]) / $unit}]
set core_y0 [expr {double([$core yMin]) / $unit}]
set core_w  [expr {double([$core dx]) / $unit}]
set core_h  [expr {double([$core dy]) / $unit}]
set spare_targets {}
foreach fy {0.10 0.32 0.78 0.95} {
    foreach fx {0.125 0.375 0.625 0.875} {
        lappend spare_targets [list [expr {$core_x0 + $fx * $core_w}] [expr {$core_y0 + $fy * $core_h}]]
    }
}
foreach band {partial product} {
    set row0 [expr {int([dict get $slice_first $band] * [llength $rows])}]
    lappend spare_targets [list [expr {$core_x0 + 0.92 * $core_w}] \
        [expr {double([lindex $rows [expr {$row0 + 1}] 1]) / $unit}]]
}
set spare_groups [spare_insert $spare_targets 3.0 [file join $build_dir spares.tsv]]
puts "FIGURE slices spare_groups $spare_groups"
flow_save 3_1_slices
