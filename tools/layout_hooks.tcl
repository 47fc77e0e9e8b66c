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

# Repairs that price power: laypnr's set_opt_config -area_per_power gives
# 1% of power the worth of 3% of area and prices each register's clock pin
# by its clock; set_power_test -vectorless has the repairs weigh the power
# of random inputs. It ends with the session, so each stage sets it. On the
# tile (window run, TT) with the flop bound of its setup: 8.864 mW against
# 8.874 at a price of 1 and 9.173 without either (run record "Release 1.1:
# area and power recovery", section 3).
proc flow_tool_price_power {} {
    set_opt_config -area_per_power 3
    set_power_test -vectorless
}
