# ============================================================================
# eco_route.tcl   detailed route of the ECO's touched nets, other nets held
# ============================================================================

# Run by the eco rule on the copy in which eco_hold_wires.py has made every
# routed net special, so the router routes the remaining nets alone. Its own
# report is kept, but the pass is judged by eco_check.tcl on the restored
# wires, since the router does not keep the corner rule against held shapes.
read_db $::env(ECO_HELD_DB)
set report $::env(REPORTS_DIR)/6_eco_drc.rpt
detailed_route -output_drc $report -verbose 1
if { ![file exists $report] } {
  error "ECO: the router wrote no report of violations"
}
write_db $::env(ECO_ROUTED_DB)
