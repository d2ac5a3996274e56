# ============================================================================
# eco_finish.tcl   fill and write the ECO's result after its routing
# ============================================================================

# Run by the eco rule on the database whose held nets have their own wires
# back. Stops if any net is left unrouted.
read_db $::env(ECO_RESTORED_DB)
if { ![design_is_routed] } {
  error "ECO: the design has unrouted nets after the ECO's routing"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
