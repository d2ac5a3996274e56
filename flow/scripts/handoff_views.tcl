# ============================================================================
# handoff_views.tcl   abstract, timing model and netlist for integration
# ============================================================================

# Run once for each corner, with CORNERS naming that corner alone. With
# several corners loaded, the fast model takes the slow clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set corner $::env(CORNERS)
set out    $::env(HANDOFF_DIR)
file mkdir $out

set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
# The model's arcs are tables over input slew and load, so the SDC's driver
# cells are taken off: left on, their delay is counted into every arc.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $out/frx_deinterleaver_$corner.lib

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------
# These do not depend on the corner, so the slow run writes them.
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $out/frx_deinterleaver.lef
  write_verilog -remove_cells [find_physical_only_masters] $out/frx_deinterleaver.v
}
