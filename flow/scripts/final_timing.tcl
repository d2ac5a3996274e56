# ============================================================================
# final_timing.tcl   worst setup and hold of the final database, extracted RC
# ============================================================================

# The flow's own reading, not sign-off's: the final report's SPEF for both
# corners. Run as an ORFS RUN_SCRIPT on the variant (R28's figures).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef
foreach corner {slow fast} {
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0]
    puts [format "worst %s at %s %8.1f ps  %s" $side $corner [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
