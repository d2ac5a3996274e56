# ============================================================================
# output_gate_clocks.tcl   later clock for the output stage's clock gates
# ============================================================================

# A clock gate's enable is checked at the gate's own clock pin, which the
# tree puts about 110 ps (150 where the port trim added a level) ahead of its
# registers: the gate itself and the two levels the tree builds below it. The
# enables of the 32 output-stage gates come from client_ready, with about
# 170 ps of the period left after its input delay, and in R22 and R23 they
# were the only setup misses (-38.0 ps at global route).
#
# Each of those gates therefore gets delay buffers on its clock pin, which
# move the gate and its registers later: two for the skid gates, whose
# registers feed only the output registers (622 ps of setup slack there in
# R22), one for the output gates. Port registers (the output registers, and
# a scan chain's first register) must stay near the mean arrival, so a gate
# with port registers below it takes only as many buffers as keep its latest
# port register within port_limit of the mean at the placement estimate.
#
# R26 removed each branch's root buffer, so that the gate drove the leaves
# itself: on global-route parasitics the output registers of two positions
# then read 51 ps late, and the port trim, moving registers onto the gates'
# own outputs, left them 119 ps late. A gate put in the root's place as an
# x4 gate (a probe on R22's tree) moved its registers only 4 ps, so the roots
# stay, and the trim keeps a buffer to move a late register up to.

source [file join [file dirname [info script]] port_arrivals.tcl]

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set db     [ord::get_db]

# Delay steps, largest first, with their delay at the slow corner as
# placed next to the gate; a gate takes the largest step that its kind
# allows and its port registers leave room for.
set delay_steps {
  {56.0 {BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_R}}
  {28.0 {BUFx4_ASAP7_75t_R}}
  {18.0 {BUFx2_ASAP7_75t_R}}
  {0.0  {}}
}
set port_limit 27.0
set output_delay_max $::env(OUTPUT_GATE_DELAY_MAX)
set skid_delay_max   $::env(SKID_GATE_DELAY_MAX)

proc gate_slow_arrival {pin} {
  return [dict get [pin_clock_arrival $pin core_clk] slow]
}

# Clock pins below a net, through clock buffers
proc gate_sinks {net} {
  set sinks {}
  if { $net == "NULL" } {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] ne "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      lappend sinks {*}[gate_sinks [[$inst findITerm Y] getNet]]
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

# Latest offset from the mean, at the worse corner, of the port registers
# among the given clock pins; "" if there are none
proc gate_latest_port {pins ports means} {
  set latest ""
  foreach name $pins {
    if { ![dict exists $ports $name] } {
      continue
    }
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if { $edge == "" } {
      continue
    }
    set times [::clock_arrival::at_vertex $vertex $edge]
    dict for {corner seconds} [dict get $times core_clk] {
      set offset [expr { ($seconds - [dict get $means $corner]) * 1e12 }]
      if { $latest == "" || $offset > $latest } {
        set latest $offset
      }
    }
  }
  return $latest
}

set gates {}
foreach inst [$block getInsts] {
  if { [string match u_output.* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}
if { [llength $gates] != 32 } {
  error "output stage: expected 32 clock gates, found [llength $gates]"
}

estimate_parasitics -placement
set ports [dict create]
foreach name [port_register_pins] {
  dict set ports $name 1
}
set before [dict create]
foreach gate $gates {
  dict set before [$gate getName] [gate_slow_arrival "[$gate getName]/CLK"]
}

# ----------------------------------------------------------------------------
# Delay buffers on the gates' clock pins
# ----------------------------------------------------------------------------
set means [lindex [::clock_arrival::measure core_clk] 2]
set buffers 0
set plan [dict create]
foreach gate $gates {
  set name [$gate getName]
  set most [expr { [string match *u_skid_gate* $name] ? $skid_delay_max : $output_delay_max }]
  set latest [gate_latest_port [gate_sinks [[$gate findITerm GCLK] getNet]] $ports $means]
  foreach step $delay_steps {
    lassign $step delay cells
    if { $delay > $most } {
      continue
    }
    if { $latest == "" || $latest + $delay <= $port_limit } {
      break
    }
  }
  dict set plan $name [list $delay $latest $cells]
}
dict for {name entry} $plan {
  set gate [$block findInst $name]
  set box [$gate getBBox]
  set location [list [expr { [$box xMin] / double($micron) }] [expr { [$box yMin] / double($micron) }]]
  foreach cell [lindex $entry 2] {
    insert_buffer -buffer_cell $cell -load_pins [list [sta::find_pin "$name/CLK"]] \
      -location $location -buffer_name output_gate_clock
    [[$gate findITerm CLK] getNet] setSigType CLOCK
    incr buffers
  }
}
estimate_parasitics -placement

set means [lindex [::clock_arrival::measure core_clk] 2]
puts "Output-stage gates: $buffers delay buffers"
puts [format "  %-48s %8s %8s %7s %14s %14s" gate before after step "port reg before" "port reg after"]
foreach gate $gates {
  set name [$gate getName]
  lassign [dict get $plan $name] delay latest
  set after [gate_latest_port [gate_sinks [[$gate findITerm GCLK] getNet]] $ports $means]
  puts [format "  %-48s %8.1f %8.1f %7.0f %14s %14s" [string map {\\ {}} $name] [dict get $before $name] \
    [gate_slow_arrival "$name/CLK"] $delay \
    [expr { $latest == "" ? "-" : [format %.1f $latest] }] [expr { $after == "" ? "-" : [format %.1f $after] }]]
}
