# ============================================================================
# hold_patch.tcl   hold misses that repair_timing leaves, before detailed route
# ============================================================================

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
if { [dict size $misses] } {
  global_route -start_incremental
  estimate_parasitics -placement
  set bias [dict create]
  dict for {name slack} $misses {
    dict set bias $name [expr { $slack - [patch_hold_slack $name] }]
  }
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
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  check_placement
  global_route -end_incremental
  puts "Hold patch: $inserted buffers, [dict size $pending] listed endpoints under $patch_target ps after"
}
