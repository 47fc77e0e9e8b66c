# =============================================================================
# spares.tcl : spare cells for metal-only changes
# =============================================================================
# A spare group is one run of cells side by side in a row: a tie-low cell,
# two inverters, NAND2, NOR2, AOI21, OAI21, AO22 and a scan flop. The kit has
# no two-input multiplexer: the AO22 with one of the group's inverters on the
# select makes one. Every input of the group is on the group's tie net and
# every output is left open. Instances are named spare_<group>_<kind>, the
# tie net spare_<group>_tie_lo. The cells are fixed where they are put; the
# gates, the tie cell and the tie net are marked do-not-touch, so that no
# repair sizes, buffers or removes them. The flop is left unmarked, since the
# clock tree builder stops on a marked flop; with its clock pin on the tie
# net it is on no clock net, and no repair reaches it.
#
# Spare flops stay off the scan chains: the stitchers and the scan check
# pass over the pattern spare_*. An ECO that uses one can put it on a chain
# at the next scan stitch.

set spare_pattern {^spare_}
set spare_group_cells {
    tie    TIELOx1_ASAP7_75t_R
    inv_a  INVx2_ASAP7_75t_R
    inv_b  INVx2_ASAP7_75t_R
    nand2  NAND2x1_ASAP7_75t_R
    nor2   NOR2x1_ASAP7_75t_R
    aoi21  AOI21x1_ASAP7_75t_R
    oai21  OAI21x1_ASAP7_75t_R
    mux2   AO22x1_ASAP7_75t_R
    flop   SDFHx1_ASAP7_75t_R
}

proc spare_is {name} {
    return [regexp $::spare_pattern $name]
}

# -----------------------------------------------------------------------------
# Free sites
# -----------------------------------------------------------------------------
# Rows by their lower edge, each as {x_low x_high orient row}; and the spans
# that placed cells, their halos and the placement blockages take in each
# row, in database units.
proc spare_row_index {block} {
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] $row]
    }
    return $rows
}

proc spare_taken {block rows row_height} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            continue
        }
        set box [$inst getBBox]
        set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            set x0 [expr {$x0 - [$halo xMin]}]; set y0 [expr {$y0 - [$halo yMin]}]
            set x1 [expr {$x1 + [$halo xMax]}]; set y1 [expr {$y1 + [$halo yMax]}]
        }
        lappend boxes [list $x0 $y0 $x1 $y1]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set taken [dict create]
    set ys [lsort -integer [dict keys $rows]]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        foreach y $ys {
            if {$y >= $y1} {
                break
            }
            if {$y + $row_height > $y0} {
                dict lappend taken $y [list $x0 $x1]
            }
        }
    }
    return $taken
}

# First free x in [x_low, x_high) for a run of the given width, nearest to
# want, on the site grid of the row; "" if there is none.
proc spare_free_x {spans x_low x_high width want site} {
    set start [expr {$x_low + round(double($want - $width / 2 - $x_low) / $site) * $site}]
    set limit [expr {($x_high - $x_low) / $site + 1}]
    for {set step 0} {$step <= $limit} {incr step} {
        foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
            if {$x < $x_low || $x + $width > $x_high} {
                continue
            }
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
    }
    return ""
}

# -----------------------------------------------------------------------------
# Insertion
# -----------------------------------------------------------------------------
# One group at each target {x y} (um), in the free row nearest to it within
# reach (um) up or down and, in that row, at the free run nearest to x. A
# target with no room within reach stops the flow. Returns the group count.
proc spare_insert {targets reach report} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set unit  [$block getDbUnitsPerMicron]
    set site  [[lindex [$block getRows] 0] getSpacing]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set masters {}
    set width 0
    foreach {kind cell} $::spare_group_cells {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} {
            error "spares: no cell $cell"
        }
        lappend masters $kind $master
        incr width [$master getWidth]
    }
    set rows  [spare_row_index $block]
    set taken [spare_taken $block $rows $row_height]
    set ys    [lsort -integer [dict keys $rows]]

    set out [open $report w]
    puts $out "# spare groups: group, x_um, y_um, cells (written by the layout flow)"
    set group 0
    foreach target $targets {
        lassign $target tx ty
        set want_x [expr {round($tx * $unit)}]
        set want_y [expr {round($ty * $unit)}]
        set near [lsort -integer -index 1 [lmap y $ys {
            list $y [expr {abs($y - $want_y)}]
        }]]
        set spot ""
        foreach pair $near {
            lassign $pair y distance
            if {$distance > $reach * $unit} {
                break
            }
            set spans {}
            if {[dict exists $taken $y]} {
                set spans [dict get $taken $y]
            }
            set best ""
            foreach piece [dict get $rows $y] {
                lassign $piece x_low x_high orient
                set x [spare_free_x $spans $x_low $x_high $width $want_x $site]
                if {$x ne "" && ($best eq "" || abs($x - $want_x) < abs([lindex $best 0] - $want_x))} {
                    set best [list $x $orient]
                }
            }
            if {$best ne ""} {
                set spot [list [lindex $best 0] $y [lindex $best 1]]
                break
            }
        }
        if {$spot eq ""} {
            error "spares: no room for a group within $reach um of ($tx, $ty)"
        }
        lassign $spot x y orient
        set tag [format "spare_%03d" $group]
        set tie_net [odb::dbNet_create $block "${tag}_tie_lo"]
        set cells {}
        foreach {kind master} $masters {
            set inst [odb::dbInst_create $block $master "${tag}_$kind"]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            # The kit marks the flop's clock pin USE CLOCK, so it is taken
            # with the signal pins; left out, it would float.
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
                    continue
                }
                if {$kind eq "tie" && [$mterm getIoType] eq "OUTPUT"} {
                    $iterm connect $tie_net
                } elseif {$kind ne "tie" && [$mterm getIoType] eq "INPUT"} {
                    $iterm connect $tie_net
                }
            }
            if {$kind ne "flop"} {
                $inst setDoNotTouch 1
            }
            dict lappend taken $y [list $x [expr {$x + [$master getWidth]}]]
            set x [expr {$x + [$master getWidth]}]
            lappend cells [$master getName]
        }
        $tie_net setDoNotTouch 1
        puts $out [format "%s\t%.3f\t%.3f\t%s" $tag [expr {double([lindex $spot 0]) / $unit}] \
            [expr {double($y) / $unit}] [join $cells ,]]
        incr group
    }
    close $out
    global_connect
    puts "spares: $group groups of [expr {[llength $masters] / 2}] cells, [format %.2f [expr {$group * double($width) * $row_height / $unit / $unit}]] um2"
    return $group
}
