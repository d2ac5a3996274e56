# ============================================================================
# port_clock_trim.tcl   port registers clocked near the mean arrival
# ============================================================================

# The port budgets count from the mean register arrival, and sign-off holds
# the registers on port paths close to it at every corner. The tree leaves
# them spread over about 70 ps either side. Early ones get a delay buffer on
# their clock pins, and late ones move one buffer up their own branch, never
# above a clock gate. Each pass measures again.

source [file join [file dirname [info script]] port_arrivals.tcl]

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# A delay buffer adds about 20 ps and a move up takes 40 to 60 ps away, so
# a register moves up only when it is well past the mean. The buffer is x4,
# because a BUFx2 with 12 to 16 registers gave about 70 ps of clock slew at
# the slow corner in R21.
set trim_early -15.0
set trim_late   25.0
set trim_cell   BUFx4_ASAP7_75t_R

# Offset of each port register pin from the mean, at the worse corner
proc trim_offsets {} {
  lassign [::clock_arrival::measure core_clk] clock_name register_pins means
  set offsets [dict create]
  foreach name [port_register_pins] {
    set pin [sta::find_pin $name]
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if { $edge == "" } {
      continue
    }
    set times [::clock_arrival::at_vertex $vertex $edge]
    if { ![dict exists $times core_clk] } {
      continue
    }
    set worst 0.0
    dict for {corner seconds} [dict get $times core_clk] {
      set offset [expr { ($seconds - [dict get $means $corner]) * 1e12 }]
      if { abs($offset) > abs($worst) } {
        set worst $offset
      }
    }
    dict set offsets $name $worst
  }
  return $offsets
}

proc trim_iterm {name} {
  set slash [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr { $slash - 1 }]]]
  return [$inst findITerm [string range $name [expr { $slash + 1 }] end]]
}

proc trim_report {label offsets} {
  set values [dict values $offsets]
  set outside 0
  foreach value $values {
    if { abs($value) > 30.0 } {
      incr outside
    }
  }
  puts [format "%s: %d port registers, %.1f to %.1f ps from the mean, %d beyond 30 ps" \
    $label [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $outside]
}

# Placement parasitics put the tree up to 50 ps away from the extracted one
# at some port registers, and global-route parasitics follow it far better.
# An estimate from global routes after the netlist has been edited stops with
# EST-0104, however the routes are brought up to date, so the routes are
# made once, before any edit. Each register's difference between the two
# estimates is kept as its bias, and every pass measures on placement
# parasitics plus that bias. The stage routes again from scratch afterwards.
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
set routed_offsets [trim_offsets]
estimate_parasitics -placement
set placed_offsets [trim_offsets]
set bias [dict create]
dict for {name offset} $routed_offsets {
  if { [dict exists $placed_offsets $name] } {
    dict set bias $name [expr { $offset - [dict get $placed_offsets $name] }]
  }
}

proc biased_offsets {bias} {
  set offsets [trim_offsets]
  dict for {name offset} $offsets {
    if { [dict exists $bias $name] } {
      dict set offsets $name [expr { $offset + [dict get $bias $name] }]
    }
  }
  return $offsets
}

trim_report "Port clock trim, placement estimate" $placed_offsets
set offsets [biased_offsets $bias]
trim_report "Port clock trim before, global-route estimate" $offsets

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

for {set pass 1} {$pass <= 4} {incr pass} {
  set early [dict create]
  set moved 0
  dict for {name offset} $offsets {
    if { $offset >= $trim_early && $offset <= $trim_late } {
      continue
    }
    set iterm [trim_iterm $name]
    set net [$iterm getNet]
    if { $offset < 0 } {
      dict lappend early [$net getName] [list $iterm $offset]
      continue
    }

    # Late: one level up, if the leaf net is driven by a tree buffer
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    set master [[$driver getInst] getMaster]
    if { ![string match BUF* [$master getName]] } {
      continue
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    if { $upper == "NULL" } {
      continue
    }
    # Never onto a clock gate's own output: in R26 the output-stage gates
    # drove their leaf buffers directly, and 294 registers moved onto them
    # made those gates slow and their registers up to 119 ps late.
    set upper_driver [$upper getFirstOutput]
    if { $upper_driver == "NULL" || ![string match BUF* [[[$upper_driver getInst] getMaster] getName]] } {
      continue
    }
    $iterm disconnect
    $iterm connect $upper
    incr moved
  }

  # The estimate must see the moves before insert_buffer edits the same
  # nets, or the next estimate stops on an inconsistent state (EST-0104).
  estimate_parasitics -placement

  # Early: one delay buffer for each leaf net's early group, a step at a time
  set inserted 0
  dict for {net_name members} $early {
    set pins {}
    set x 0
    set y 0
    foreach member $members {
      lassign $member iterm offset
      set box [[$iterm getInst] getBBox]
      set x [expr { $x + ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { $y + ([$box yMin] + [$box yMax]) / 2 }]
      lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set count [llength $pins]
    insert_buffer -buffer_cell $trim_cell -load_pins $pins \
      -location [list [expr { $x / $count / double($micron) }] [expr { $y / $count / double($micron) }]] \
      -buffer_name port_clock
    set new_net [[lindex [lindex $members 0] 0] getNet]
    $new_net setSigType CLOCK
    incr inserted
  }
  puts "Port clock trim pass $pass: $moved moved up, $inserted delay buffers"
  if { !$moved && !$inserted } {
    break
  }
  estimate_parasitics -placement
  set offsets [biased_offsets $bias]
  trim_report "Port clock trim after pass $pass" $offsets
}
detailed_placement
check_placement

# The stage's own repair_design must reach the scan_en tree, so the case
# analysis is lifted until the POST hook sets it again.
source [file join [file dirname [info script]] scan_enable_free.tcl]
