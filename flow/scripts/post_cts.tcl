# ============================================================================
# post_cts.tcl   SDC with the tree, SRAM clocks and timing repair
# ============================================================================

set scripts [file dirname [info script]]
set reports $::env(REPORTS_DIR)

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------
# The port budgets count from the mean register arrival, which only exists
# once the tree is built, so the SDC is read again.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(CTS_SDC_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Output-stage clock gates
# ----------------------------------------------------------------------------
source [file join $scripts output_gate_clocks.tcl]

# ----------------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------------
if { $::env(CLOCK_BALANCE) } {
  source [file join $scripts clock_balance.tcl]
}

# ----------------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------------
# The SRAMs are trimmed against the balanced staging registers, so they come
# after the balance.
source [file join $scripts cts_macro_clocks.tcl]
source [file join $scripts sram_offsets.tcl]

puts "Before repair"
report_wns -max
report_tns -max
report_wns -min
report_tns -min
report_clock_skew

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The scan port buffers drive long wires to the west edge, and the flow runs
# no repair_design between placement and global route. The SDC holds scan_en
# at 0, and repair_design skips a constant net, so the split gates' new SE
# loads would keep their slew. The case analysis is lifted for this step.
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
repair_timing_helper -setup

# The tree stage repairs hold to TREE_HOLD_SLACK_MARGIN. At 20 ps, R22 took
# 13,237 hold buffers here and its global route finished in 48 minutes; at
# 10 ps (R23) the hold work moved to global route, whose repair had not
# finished after more than an hour, so the tree stage takes the full margin.
set route_hold_margin $::env(HOLD_SLACK_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(TREE_HOLD_SLACK_MARGIN)
repair_timing_helper -hold
set ::env(HOLD_SLACK_MARGIN) $route_hold_margin

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
puts "After repair"
report_wns -max
report_tns -max
report_wns -min
report_tns -min
foreach corner {slow fast} {
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0]
    if { $path != "" } {
      puts [format "  worst %s at %-4s %8.1f ps" $side $corner [get_property $path slack]]
    }
  }
}
report_clock_skew
report_clock_latency
source [file join $scripts sram_offsets.tcl]
report_cell_usage
report_design_area

report_checks -path_delay max -scenes slow -group_path_count 10 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $reports/4_cts_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $reports/4_cts_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/4_cts_drv.rpt
