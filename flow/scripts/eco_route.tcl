# ============================================================================
# eco_route.tcl   detailed route of the ECO's touched nets, other nets held
# ============================================================================

# Run by the eco rule on the copy in which eco_hold_wires.py has made every
# untouched routed net special but those on its free list, so the router
# routes the remaining nets alone and checks them against every held shape.
# Its report of violations decides, in eco_hold_wires.py free, whether
# another pass follows.
read_db $::env(ECO_HELD_DB)
set report $::env(REPORTS_DIR)/6_eco_drc.rpt
detailed_route -output_drc $report -verbose 1
if { ![file exists $report] } {
  error "ECO: the router wrote no report of violations"
}
write_db $::env(ECO_ROUTED_DB)
