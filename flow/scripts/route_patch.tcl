# ============================================================================
# route_patch.tcl   clock-pin slew and hold misses left before detailed route
# ============================================================================

# Clock pins: the port trim moves a late register one level up its branch,
# and in R28 it moved all 76 output registers of one position onto their
# branch's root, a BUFx8 that then drove 85 loads at 120 ps of slew at the
# slow corner (sign-off's limit is 60 ps at the typical corner). Every clock
# buffer whose loads read over slew_limit at the slow corner on global-route
# parasitics is sized up: BUFx24 over 40 loads, else the next of BUFx12f and
# BUFx16f.
#
# Hold:

# repair_timing -hold can stop on a few endpoints (RSZ-0064) and leave them
# far under zero: in R26 and R27 one scan hop into a skid register stayed at
# -44 and -65 ps after the tree stage while every other endpoint met. Each
# endpoint still under zero at either corner on global-route parasitics gets
# one delay buffer on its own pin per pass, inside an incremental global
# route, until none is left. More than PATCH_LIMIT such endpoints means the
# repair itself failed, and the stage stops rather than patch it.

set patch_cell   BUFx2_ASAP7_75t_R
set patch_target [expr { [info exists ::env(HOLD_PATCH_TARGET)] ? $::env(HOLD_PATCH_TARGET) : 5.0 }]
set patch_limit  [expr { [info exists ::env(HOLD_PATCH_LIMIT)] ? $::env(HOLD_PATCH_LIMIT) : 50 }]
set patch_passes 8

proc patch_misses {target} {
  set misses [dict create]
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $target \
                    -group_path_count 1000 -endpoint_path_count 1] {
      set name [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if { ![dict exists $misses $name] || $slack < [dict get $misses $name] } {
        dict set misses $name $slack
      }
    }
  }
  return $misses
}

# Setup slack at a pin, the worse corner, in ps
proc patch_setup_slack {name} {
  set worst 1e9
  foreach corner {slow fast} {
    set path [lindex [find_timing_paths -path_delay max -scenes $corner -to [get_pins $name]] 0]
    if { $path != "" && [get_property $path slack] < $worst } {
      set worst [get_property $path slack]
    }
  }
  return $worst
}

estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Clock-pin slew: drivers to size up, measured before any edit
# ----------------------------------------------------------------------------
set slew_limit 65.0
sta::worst_slack_cmd max
set slow_drivers [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set slew 0.0
  foreach edge {rise fall} {
    set slew [expr { max($slew, [sta::time_sta_ui [$vertex slew $edge max]]) }]
  }
  if { $slew <= $slew_limit } {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver [[$net getFirstOutput] getInst]
  if { ![string match BUF* [[$driver getMaster] getName]] } {
    puts "Clock patch: [sta::get_full_name $pin] at $slew ps, driven by [[$driver getMaster] getName], left"
    continue
  }
  set name [$driver getName]
  if { ![dict exists $slow_drivers $name] || $slew > [dict get $slow_drivers $name] } {
    dict set slow_drivers $name $slew
  }
}
puts "Clock patch: [dict size $slow_drivers] clock buffers with loads over $slew_limit ps"

set misses [patch_misses $patch_target]
puts "Hold patch: [dict size $misses] endpoints under $patch_target ps before"
dict for {name slack} $misses {
  puts [format "  %-70s %7.1f ps" $name $slack]
}
if { [dict size $misses] > $patch_limit } {
  error "hold patch: [dict size $misses] endpoints under $patch_target ps, more than $patch_limit"
}

# Hold slack at one pin, the worse corner, in ps
proc patch_hold_slack {name} {
  set worst 1e9
  foreach corner {slow fast} {
    set path [lindex [find_timing_paths -path_delay min -scenes $corner -to [get_pins $name]] 0]
    if { $path != "" && [get_property $path slack] < $worst } {
      set worst [get_property $path slack]
    }
  }
  return $worst
}

# Estimates from global routes stop with EST-0104 once the netlist has been
# edited, so the passes measure only the listed endpoints, on placement
# parasitics plus each endpoint's difference between the two estimates, as
# the port trim does.
# Buffers left without loads: when the trim moves every register of a leaf
# up, the leaf buffer stays and drives a net of one pin, which has no route
# guide, and the router stops on it (DRT-0222 in R28's first detailed route).
set dangling {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match BUF* [[$inst getMaster] getName]] } {
    continue
  }
  # The tree's dummy loads (clkload*) have no output net and stay.
  set net [[$inst findITerm Y] getNet]
  if { $net == "NULL" } {
    continue
  }
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "INPUT" } {
      incr loads
    }
  }
  if { !$loads } {
    lappend dangling [$inst getName]
  }
}
puts "Buffer patch: [llength $dangling] buffers without loads"

set sizes {BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
if { [dict size $misses] || [dict size $slow_drivers] || [llength $dangling] } {
  global_route -start_incremental
  estimate_parasitics -placement
  set bias [dict create]
  dict for {name slack} $misses {
    dict set bias $name [expr { $slack - [patch_hold_slack $name] }]
  }
  dict for {name slew} $slow_drivers {
    set inst [[ord::get_db_block] findInst $name]
    set master [[$inst getMaster] getName]
    set loads [llength [[[$inst findITerm Y] getNet] getITerms]]
    set index [lsearch $sizes $master]
    set next [expr { $loads > 40 || $index < 0 ? "BUFx24_ASAP7_75t_R" : [lindex $sizes [expr { min($index + 1, 3) }]] }]
    $inst swapMaster [[ord::get_db] findMaster $next]
    puts [format "Clock patch: %-50s %-20s to %-20s %3d loads, %6.1f ps" $name $master $next $loads $slew]
  }
}

if { [dict size $slow_drivers] } {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  dict for {name slew} $slow_drivers {
    set net [[[[ord::get_db_block] findInst $name] findITerm Y] getNet]
    set worst 0.0
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] ne "INPUT" } {
        continue
      }
      set vertex [lindex [[sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] vertices] 0]
      foreach edge {rise fall} {
        set worst [expr { max($worst, [sta::time_sta_ui [$vertex slew $edge max]]) }]
      }
    }
    puts [format "Clock patch: %-50s worst load slew %6.1f ps after, placement estimate" $name $worst]
  }
}

if { [dict size $misses] } {
  estimate_parasitics -placement
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set inserted 0
  set pending $misses
  for {set pass 1} {$pass <= $patch_passes && [dict size $pending]} {incr pass} {
    dict for {name slack} $pending {
      # Ports and pins with too little setup slack for a buffer are left
      # to sign-off and listed.
      if { [string first / $name] < 0 || [patch_setup_slack $name] < 60.0 } {
        puts "Hold patch: $name left, a port or under 60 ps of setup slack"
        dict unset pending $name
        continue
      }
      set pin [sta::find_pin $name]
      set inst [sta::sta_to_db_inst [$pin instance]]
      set box [$inst getBBox]
      insert_buffer -buffer_cell $patch_cell -load_pins [list $pin] \
        -location [list [expr { [$box xMin] / double($micron) }] [expr { [$box yMin] / double($micron) }]] \
        -buffer_name hold_patch
      incr inserted
    }
    estimate_parasitics -placement
    set next [dict create]
    dict for {name slack} $pending {
      set now [expr { [patch_hold_slack $name] + [dict get $bias $name] }]
      puts [format "  pass %d %-64s %7.1f ps" $pass $name $now]
      if { $now < $patch_target } {
        dict set next $name $now
      }
    }
    set pending $next
    puts "Hold patch pass $pass: $inserted buffers so far, [dict size $pending] endpoints under $patch_target ps"
  }
  puts "Hold patch: $inserted buffers, [dict size $pending] listed endpoints under $patch_target ps after"
}

if { [dict size $misses] || [dict size $slow_drivers] || [llength $dangling] } {
  # Removed last, after every estimate of this stage
  foreach name $dangling {
    set inst [[ord::get_db_block] findInst $name]
    set net [[$inst findITerm Y] getNet]
    puts "Buffer patch: $name removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  check_placement
  global_route -end_incremental
}
