# =============================================================================
# picture.tcl : layout picture of a level from its DEF
# =============================================================================
# Environment: LEF_FILES, PICTURE_DEF, PICTURE_PNG; PICTURE_WIDTH in pixels.
# The session draws without a window, where display settings are not taken,
# so the supply wires are dropped from this session's copy of the layout to
# show the cells; nothing is written back.
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}

set width 520
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}
save_image -width $width $::env(PICTURE_PNG)
