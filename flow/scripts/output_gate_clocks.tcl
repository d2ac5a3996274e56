# ============================================================================
# output_gate_clocks.tcl   later clock for the output stage's clock gates
# ============================================================================

# A clock gate's enable is checked at the gate's own clock pin, which the
# tree puts about 110 ps (150 where the port trim added a level) ahead of its
# registers: the gate itself and the two levels the tree builds below it. The
# enables of the 32 output-stage gates come from client_ready, with about
# 170 ps of the period left after its input delay, and in R22 and R23 they
# were the only setup misses (-38.0 ps at global route). Here each of those
# gates loses the root buffer of its gated branch, so that it drives the leaf
# buffers itself (as an x2 gate), and gets delay buffers on its clock pin in
# its place. The output registers, which are port registers and must stay
# near the mean arrival, keep about the same arrival with one buffer; the
# skid registers, which are not port registers and feed only the output
# registers, get two, which moves them and their gate later.

source [file join [file dirname [info script]] clock_arrivals.tcl]

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set db     [ord::get_db]

set gate_master  [$db findMaster ICGx2_ASAP7_75t_R]
set delay_cell   BUFx4_ASAP7_75t_R
set output_delay_buffers 1
set skid_delay_buffers   2

proc gate_slow_arrival {pin} {
  return [dict get [pin_clock_arrival $pin core_clk] slow]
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
set before [dict create]
foreach gate $gates {
  dict set before [$gate getName] [gate_slow_arrival "[$gate getName]/CLK"]
}

set roots 0
set buffers 0
foreach gate $gates {
  set name [$gate getName]
  set gated [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if { [$iterm getIoType] eq "INPUT" } {
      lappend loads $iterm
    }
  }

  # Root buffer of the gated branch: the resizer removes it, so that its
  # loads move up to the gate and the parasitics stay consistent (edits of
  # the database itself leave EST-0104 at the next estimate). remove_buffers
  # with no matching name would strip every buffer, so the name is checked.
  if { [llength $loads] == 1 } {
    set root [[lindex $loads 0] getInst]
    set root_name [$root getName]
    if { [string match BUF* [[$root getMaster] getName]] && [llength [get_cells -quiet $root_name]] == 1 } {
      remove_buffers [get_cells $root_name]
      incr roots
    }
  }
  replace_cell [get_cells $name] [$gate_master getName]

  # Delay buffers on the gate's clock pin, next to the gate
  set count [expr { [string match *u_skid_gate* $name] ? $skid_delay_buffers : $output_delay_buffers }]
  set box [$gate getBBox]
  set location [list [expr { [$box xMin] / double($micron) }] [expr { [$box yMin] / double($micron) }]]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $delay_cell -load_pins [list [sta::find_pin "$name/CLK"]] \
      -location $location -buffer_name output_gate_clock
    [[$gate findITerm CLK] getNet] setSigType CLOCK
    incr buffers
  }
}
estimate_parasitics -placement

puts "Output-stage gates: $roots branch roots removed, $buffers delay buffers"
puts [format "  %-48s %8s %8s" gate before after]
foreach gate $gates {
  set name [$gate getName]
  puts [format "  %-48s %8.1f %8.1f" [string map {\\ {}} $name] [dict get $before $name] \
    [gate_slow_arrival "$name/CLK"]]
}
