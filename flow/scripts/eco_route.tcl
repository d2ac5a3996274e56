# ============================================================================
# eco_route.tcl   detailed route of the ECO's touched nets, other nets held
# ============================================================================

# Run by the eco rule on the copy in which eco_hold_wires.py has made every
# routed net special, so the router routes the remaining nets alone. Its own
# report is kept, but the pass is judged by eco_check.tcl on the restored
# wires, since the router does not keep the corner rule against held shapes.
read_db $::env(ECO_HELD_DB)
set report $::env(REPORTS_DIR)/6_eco_drc.rpt

# The group_stop ECO ends each pass early and leaves what remains to the
# check and the next pass (R64 ran all 64 iterations for one M2 short).
set limits {}
if { [info exists ::env(ECO_ROUTE_END_ITER)] && $::env(ECO_ROUTE_END_ITER) ne "" } {
  set limits [list -droute_end_iter $::env(ECO_ROUTE_END_ITER)]
}
detailed_route -output_drc $report -verbose 1 {*}$limits
if { ![file exists $report] } {
  error "ECO: the router wrote no report of violations"
}
write_db $::env(ECO_ROUTED_DB)
