# =============================================================================
# top_picture.tcl : picture of a top layout from its DEF
# =============================================================================
# Environment: LEF_FILES (cells, SRAMs, tile), PICTURE_DEF, PICTURE_PNG.
# Supply wires are left out, so that macros and placed cells show.
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -resolution 0.25 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
