# ============================================================================
# final_prepare.tcl   M8 and M9 resistance for the final report
# ============================================================================

# The platform gives the power layers no resistance, and the flow's drop
# analysis then stops (PSM-0021). The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
