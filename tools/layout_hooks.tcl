# =============================================================================
# layout_hooks.tcl : laypnr's own commands that the layout scripts call
# =============================================================================
# The scripts in flow/ keep to OpenROAD's commands; a step that only laypnr
# offers is wrapped here under a flow_tool_ name.

# Setup and hold repair on extracted wires of a routed design: laypnr repairs,
# routes the changed nets again, extracts and undoes rounds that lose.
proc flow_tool_repair_routed {setup_margin hold_margin rules} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules]
}
