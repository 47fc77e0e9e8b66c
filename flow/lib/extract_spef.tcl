# =============================================================================
# extract_spef.tcl : routed DEF to SPEF, the way sign-off extracts
# =============================================================================
# Run by the open-source OpenROAD from flow_extract. EXTRACT_LEFS lists the
# technology LEF first; EXTRACT_CUTS gives each cut layer's resistance per
# cut (ohms) as the layout database holds it from the platform's settings.
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

foreach {layer ohms} $::env(EXTRACT_CUTS) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 extract
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract_spef: [llength [[ord::get_db_block] getNets]] nets written to $::env(EXTRACT_SPEF)"
