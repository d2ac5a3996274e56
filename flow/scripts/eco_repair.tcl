# ============================================================================
# eco_repair.tcl   timing repair on the routed database, extracted RC
# ============================================================================

# Reads the final database of the base variant with its extracted
# parasitics, repairs what the extracted layout misses and writes
# 6_1_fill.odb of the eco variant, from which the flow makes the final
# report and the GDS. ASAP7 has one set of extraction rules, so the one SPEF
# serves both corners.
#
# The repair goes in two steps. The first changes only the threshold voltage
# of cells (RVT and LVT masters of a cell have the same outline and pins),
# so no wire moves and the router does not run: the drivers of nets over
# the slew limit go from RVT to LVT, and cells on a hold path that misses
# go from LVT to RVT where the setup paths through them keep their margin.
# Only what that leaves is repaired by buffers and sizing. Their nets are
# then routed alone, with every other routed net held as it is: the router
# by itself would route the whole block again (R32: 42 minutes into its
# first iteration when it stopped with DRT-1231 on a net it had no reason
# to touch). R33: 20 swaps, 16 buffers, 6 minutes of routing.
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

# The cell set: without it the repair takes banned cells (R37: 15
# fractional-drive buffers, found by make check-cells-final)
set_dont_use $::env(DONT_USE_CELLS)

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)
set block [ord::get_db_block]
set db    [ord::get_db]

proc worst_slack {side} {
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
  if { $path eq "" } {
    error "ECO: no $side path found"
  }
  return [get_property $path slack]
}

# Pins and ports over the slew limit, from the report's violator list. A
# name that the timing engine cannot find again stops the script.
proc slew_violators {} {
  with_output_to_variable report { report_check_types -max_slew -violators }
  set found {}
  foreach line [split $report "\n"] {
    if { [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name] } {
      set object [get_pins -quiet $name]
      if { $object eq "" } {
        set object [get_ports -quiet $name]
      }
      if { $object eq "" } {
        error "ECO: slew violator $name not found"
      }
      lappend found $object
    }
  }
  return $found
}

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

# The other threshold voltage's master of the same cell, or "" if none
proc vt_twin {master to} {
  set name [$master getName]
  if { ![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem vt] || $vt eq $to } {
    return ""
  }
  set twin [[ord::get_db] findMaster $stem$to]
  if { $twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight] } {
    return ""
  }
  return $twin
}

# Worst setup slack of the paths through a cell's output pins
proc setup_through {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set path [lindex [find_timing_paths -path_delay max -through $pin] 0]
    if { $path ne "" } {
      set worst [expr { min($worst, [get_property $path slack]) }]
    }
  }
  return $worst
}

# Hold slack of one endpoint
proc hold_at {pin} {
  set path [lindex [find_timing_paths -path_delay min -to $pin] 0]
  if { $path eq "" } {
    error "ECO: no hold path to [get_full_name $pin]"
  }
  return [get_property $path slack]
}

eco_report "Before the repair, extracted"

# ----------------------------------------------------------------------------
# Step 1: threshold-voltage swaps, no wire moves
# ----------------------------------------------------------------------------
set swaps 0

# Slew: drivers of the nets with a pin over the limit, RVT to LVT. The
# master is swapped in the database, whose callbacks update the timing
# engine's netlist; pins, outline and wires stay as they are.
set drivers {}
foreach object [slew_violators] {
  set net [get_nets -quiet -of_objects $object]
  if { $net eq "" } {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if { $inst ni $drivers } {
      lappend drivers $inst
    }
  }
}
foreach inst $drivers {
  set master [$inst getMaster]
  set twin [vt_twin $master L]
  if { $twin ne "" } {
    puts "ECO slew: [$inst getName] [$master getName] -> [$twin getName]"
    $inst swapMaster $twin
    incr swaps
  }
}

# Hold: along each path under the margin, from its start, LVT cells to RVT
# until the endpoint has the margin, as long as the setup paths through the
# cell keep the setup margin. A swap that costs setup is taken back.
# The drivers swapped for slew are left as they are.
set tried $drivers
for {set round 0} {$round < 4} {incr round} {
  set ends [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 200 -endpoint_path_count 1]
  if { ![llength $ends] } {
    break
  }
  # A swap makes every path object stale, so the endpoints and the output
  # pins along their paths are taken out first; pins stay valid.
  set work {}
  foreach path $ends {
    set pins {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { ![$pin is_top_level_port] && [sta::pin_direction $pin] eq "output" } {
        lappend pins $pin
      }
    }
    lappend work [list [get_property $path endpoint] $pins]
  }
  set changed 0
  foreach item $work {
    lassign $item end pins
    foreach pin $pins {
      if { [hold_at $end] >= $hold_margin } {
        break
      }
      set cell [get_cells -of_objects $pin]
      set inst [sta::sta_to_db_inst $cell]
      if { $inst in $tried || [[$inst getMaster] isSequential] } {
        continue
      }
      lappend tried $inst
      set master [$inst getMaster]
      set twin [vt_twin $master R]
      if { $twin eq "" } {
        continue
      }
      $inst swapMaster $twin
      if { [setup_through $cell] < $setup_margin } {
        $inst swapMaster $master
        continue
      }
      puts [format "ECO hold: %s %s -> %s, %s at %.1f ps" [$inst getName] [$master getName] \
              [$twin getName] [get_full_name $end] [hold_at $end]]
      incr swaps
      incr changed
    }
  }
  if { !$changed } {
    break
  }
}
puts "ECO: $swaps threshold-voltage swaps"
eco_report "After the swaps, extracted"

# ----------------------------------------------------------------------------
# Step 2: buffers and sizing for what the swaps left
# ----------------------------------------------------------------------------
set left_slew [llength [slew_violators]]
set left_hold [worst_slack min]
set left_setup [worst_slack max]
puts [format "ECO: after the swaps %d slew pins over, hold %.1f ps, setup %.1f ps" \
        $left_slew $left_hold $left_setup]
set touched 0
set added 0
if { $left_slew || $left_hold < 0 || $left_setup < 0 } {
  # Unchanged cells are locked, so that only new and resized cells move.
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
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin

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
  set added [expr { [llength [$block getInsts]] - [dict size $before] }]
  global_route -end_incremental
}
puts "ECO: $swaps swaps, $added cells added, $touched wires taken out"

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------
file mkdir $::env(RESULTS_DIR)
if { !$touched } {
  # Only swaps (or nothing): no wire moved and the fill is still in place
  global_connect
  check_placement
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# The touched nets are routed in the make rule, alone: the router runs in a
# copy of this database in which every other routed net is held as special
# wiring (eco_hold_wires.py and eco_route.tcl), the held nets then get their
# own wires back, each pass is checked (eco_check.tcl), and a last session
# places the fill and writes 6_1_fill.odb (eco_finish.tcl). Here the
# database goes out without fill. Leaving the routed nets within 2 um of
# each changed cell free as well (1,428 nets) gave the router 538 violations
# to start from instead of 33, and was stopped.
orfs_write_db $::env(RESULTS_DIR)/6_eco_pre.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
