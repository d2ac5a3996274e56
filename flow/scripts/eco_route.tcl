# ============================================================================
# eco_route.tcl   detailed route of the ECO's touched nets, other nets held
# ============================================================================

# Run by the eco rule on the copy in which eco_hold_wires.py has made every
# untouched routed net away from the changed cells special, so the router
# routes the remaining nets alone and checks them against every held shape.
# A violation left in the router's report stops the stage.
read_db $::env(ECO_HELD_DB)
set report $::env(REPORTS_DIR)/6_eco_drc.rpt
detailed_route -output_drc $report -verbose 1
if { ![file exists $report] || [file size $report] > 0 } {
  error "ECO: the router left violations, see $report"
}
write_db $::env(ECO_ROUTED_DB)
