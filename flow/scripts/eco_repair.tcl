# ============================================================================
# eco_repair.tcl   timing repair on the routed database, extracted RC
# ============================================================================

# Reads the final database of the base variant with its extracted
# parasitics, repairs what the extracted layout misses, routes the touched
# nets again and writes 6_1_fill.odb of the eco variant, from which the flow
# makes the final report and the GDS. ASAP7 has one set of extraction rules,
# so the one SPEF serves both corners.
source $::env(SCRIPTS_DIR)/load.tcl
set base $::env(ECO_BASE_RESULTS)
read_db $base/6_final.odb
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# The parasitics go in ahead of the SDC, as in sign-off: the port budgets
# take as reference the register whose clock arrives nearest the mean, and
# that choice is made when the SDC is read.
read_spef -corner slow $base/6_final.spef
read_spef -corner fast $base/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

proc eco_report {title} {
  puts $title
  foreach corner {slow fast} {
    foreach side {max min} {
      set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0]
      puts [format "  worst %s at %s %8.1f ps  %s" $side $corner [get_property $path slack] \
              [get_full_name [get_property $path endpoint]]]
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
eco_report "Before the repair, extracted"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Unchanged cells are locked, so that only new and resized cells move.
set block [ord::get_db_block]
remove_fillers
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# scan_en is held at 0 by the SDC, and repair_design skips a constant net
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
eco_report "After the repair, before routing (new nets estimated)"
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement

# Wires of every net whose pins changed are taken out and routed again
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "ECO: [expr { [llength [$block getInsts]] - [dict size $before] }] cells added, $touched wires taken out"
global_route -end_incremental

# The router works over the whole block even for a few nets (R17's ECO: a
# 34-minute first pass), so it runs only when a wire was taken out.
if { $touched } {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
}

# ----------------------------------------------------------------------------
# Fill and write
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
file mkdir $::env(RESULTS_DIR)
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
