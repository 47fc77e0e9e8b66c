# =============================================================================
# eco_picture.tcl : picture of an ECO's changed nets over their cells
# =============================================================================
# Environment: LEF_FILES, PICTURE_DEF, PICTURE_PNG, PICTURE_NETS (file of
# net names, one a line), PICTURE_AREA (x0 y0 x1 y1 in um); PICTURE_WIDTH in
# pixels. The session draws without a window, where display settings are
# not taken, so this session's copy of the layout keeps the wires of the
# named nets alone, over the cells; nothing is written back. A named net
# that is missing or has no wire stops the picture.
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

set keep {}
set in [open $::env(PICTURE_NETS)]
foreach name [split [string trim [read $in]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "picture: net $name is missing or has no wire"
    }
    lappend keep $name
}
close $in

foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    } elseif {[lsearch -exact $keep [$net getName]] < 0 && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set width 520
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}
save_image -area $::env(PICTURE_AREA) -width $width $::env(PICTURE_PNG)
puts "picture: [llength $keep] nets over the area $::env(PICTURE_AREA) in $::env(PICTURE_PNG)"
