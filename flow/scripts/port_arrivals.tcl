# ============================================================================
# port_arrivals.tcl   clock arrival of port registers against the mean
# ============================================================================

# Sign-off holds the registers on port paths close to the mean register
# arrival, so the tree stages print how far each group lies from it.
source [file join [file dirname [info script]] clock_arrivals.tcl]

# Flip-flops reached from the ports through at most a few combinational
# cells, found on the database
proc port_flop_is {inst} {
  return [string match *DF* [[$inst getMaster] getName]]
}

proc port_walk {net direction depth found_name} {
  upvar 1 $found_name found
  if { $net == "NULL" || $depth > 6 || [$net getSigType] in {POWER GROUND CLOCK} } {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set io [$iterm getIoType]
    if { $direction eq "forward" && $io eq "INPUT" } {
      if { [port_flop_is $inst] } {
        dict set found [$inst getName] 1
      } else {
        foreach out [$inst getITerms] {
          if { [$out getIoType] eq "OUTPUT" } {
            port_walk [$out getNet] forward [expr { $depth + 1 }] found
          }
        }
      }
    } elseif { $direction eq "backward" && $io eq "OUTPUT" } {
      if { [port_flop_is $inst] } {
        dict set found [$inst getName] 1
      } else {
        foreach in [$inst getITerms] {
          if { [$in getIoType] eq "INPUT" && ![$in isClocked] } {
            port_walk [$in getNet] backward [expr { $depth + 1 }] found
          }
        }
      }
    }
  }
}

proc port_register_pins {} {
  set found [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {core_clk ring_clk} } {
      continue
    }
    set direction [expr { [$bterm getIoType] eq "INPUT" ? "forward" : "backward" }]
    port_walk [$bterm getNet] $direction 0 found
  }
  return [lmap name [dict keys $found] { string cat $name /CLK }]
}

lassign [::clock_arrival::measure core_clk] clock_name register_pins means
set spread [dict create]
foreach name [port_register_pins] {
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if { $edge == "" } {
    continue
  }
  set times [::clock_arrival::at_vertex $vertex $edge]
  if { ![dict exists $times core_clk] } {
    continue
  }
  regexp {^([^.]+(\.[^.]+)?)\.} $name -> unit
  dict for {corner seconds} [dict get $times core_clk] {
    set offset [expr { ($seconds - [dict get $means $corner]) * 1e12 }]
    dict lappend spread "$unit $corner" $offset
  }
}

puts "core_clk port registers against the mean register arrival (ps)"
dict for {corner mean} $means {
  puts [format "  mean at %-5s %7.1f" $corner [expr { $mean * 1e12 }]]
}
puts [format "  %-40s %-5s %6s %8s %8s" unit corner count earliest latest]
foreach key [lsort [dict keys $spread]] {
  set offsets [dict get $spread $key]
  puts [format "  %-40s %-5s %6d %8.1f %8.1f" {*}$key [llength $offsets] \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}
