# ============================================================================
# group_stop_place.tcl   legal places and routing guides for the patch
# ============================================================================

# Run by the eco rule, as the first step of the group_stop_patch variant, on
# the database that group_stop_patch.py wrote. The new cells stand where the
# patch put them, on no site; they are placed legally in free sites with
# every other cell locked, and global routing gives guides to every net that
# the patch left without wires. The eco rule then routes those nets with
# every other net held.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(GS_PATCHED_DB)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set block [ord::get_db_block]

# The SDC is read after the parasitics, as in sign-off, so that the port
# budgets count from the extracted clock arrivals (eco_repair.tcl).
set base $::env(ECO_BASE_RESULTS)
read_spef -corner slow $base/6_final.spef
read_spef -corner fast $base/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set file [open [file rootname $::env(GS_PATCHED_DB)].cells]
set new_cells [split [string trim [read $file]] "\n"]
close $file
if { [llength $new_cells] == 0 } {
  error "group_stop_place: the patch added no cell"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The fill is taken out and placed again after routing (eco_finish.tcl).
remove_fillers

# Incremental global routing routes only the nets whose pins moved to
# another routing cell since it started. The patch set its nets up before
# that, on the cells' final sites (R59 to R61: no guide at all, also after
# moves of one unit), so each new cell is put 10.8 um away while it starts
# and then back on its site. A net that only lost a pin (R62: net21201, an
# input of the removed D-input gate) has one of its own cells moved so.
set moving [dict create]
foreach name $new_cells {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    error "group_stop_place: new cell $name is missing"
  }
  dict set moving $name [$inst getLocation]
}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] != "NULL" } {
    continue
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    continue
  }
  set cells [lmap iterm [$net getITerms] { [$iterm getInst] getName }]
  if { [llength [lmap name $cells { if { [dict exists $moving $name] } { set name } else { continue } }]] } {
    continue
  }
  set movable [lmap name $cells {
    if { [[$block findInst $name] getPlacementStatus] eq "PLACED" } { set name } else { continue }
  }]
  if { [llength $movable] == 0 } {
    error "group_stop_place: net [$net getName] has no wires and no cell that can move"
  }
  set inst [$block findInst [lindex $movable 0]]
  dict set moving [$inst getName] [$inst getLocation]
}
dict for {name site} $moving {
  lassign $site x y
  [$block findInst $name] setLocation [expr { $x + 10800 }] $y
}
global_route -start_incremental
dict for {name site} $moving {
  [$block findInst $name] setLocation {*}$site
}
set added [dict create]
foreach name $new_cells {
  dict set added $name 1
}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $added [$inst getName]] } {
    $inst setPlacementStatus LOCKED
  }
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement

foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
foreach name $new_cells {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts [format "group_stop_place: %-48s %-22s %8.3f %8.3f" $name [[$inst getMaster] getName] \
          [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
}

# ----------------------------------------------------------------------------
# Guides
# ----------------------------------------------------------------------------
global_connect
global_route -end_incremental

set unguided 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] == "NULL"
       && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [llength [$net getGuides]] == 0 } {
    puts "group_stop_place: no guide for [$net getName]"
    incr unguided
  }
}
if { $unguided } {
  error "group_stop_place: $unguided nets to route have no guide"
}
puts "group_stop_place: [llength $new_cells] new cells placed, every net to route has guides"

orfs_write_db $::env(RESULTS_DIR)/6_eco_pre.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
