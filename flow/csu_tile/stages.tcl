# =============================================================================
# stages.tcl : channel tile settings from the clock tree on
# =============================================================================
source [file join [file dirname [info script]] setup.tcl]
source [flow_env FLOW_TOOL_HOOKS]

# -----------------------------------------------------------------------------
# Clock tree and repair margins (ps)
# -----------------------------------------------------------------------------
# Sign-off holds the registers on port paths within 30 ps of the mean clock
# arrival. Hold inside a tile reads 4 to 6 ps worse in the top's flat timing
# than alone, so the tile keeps that much in hand at both corners.
set clock_skew_limit 25
set setup_margin     10
set hold_margin      6

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
# Plain fillers only, of every threshold flavour, since a gap takes the
# flavour of its neighbours: decap cells added after routing can break
# spacing to the wires.
set fill_cells {}
foreach flavour {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
