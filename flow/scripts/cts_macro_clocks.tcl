# ============================================================================
# cts_macro_clocks.tcl   SRAM clocks hung early on the register tree
# ============================================================================

source [file join [file dirname [info script]] clock_arrivals.tcl]

set db     [ord::get_db]
set block  [ord::get_db_block]
set buffer [$db findMaster BUFx6f_ASAP7_75t_R]

set offset_min 40.0
set offset_max 80.0

# ----------------------------------------------------------------------------
# Taps on the ungated core_clk tree
# ----------------------------------------------------------------------------
# Every net from the port through tree buffers, before any clock gate, with
# the slow-corner arrival and position of its driver.
set taps  {}
set queue [list [[$block findBTerm core_clk] getNet]]
while { [llength $queue] } {
  set net   [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set arrival 0.0
  } else {
    set box [[$driver getInst] getBBox]
    set arrival [dict get [pin_clock_arrival \
      "[[$driver getInst] getName]/[[$driver getMTerm] getName]" core_clk] slow]
  }
  lappend taps [list $net $arrival \
    [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      set output [$inst findITerm Y]
      if { [$output getNet] != "NULL" } {
        lappend queue [$output getNet]
      }
    }
  }
}
puts "core_clk tree taps before any clock gate: [llength $taps]"

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Delays at the fast corner are a fraction of those at the slow one, so the
# slow-corner target sits where both corners fall inside the window.
set staging [lane_staging_arrivals core_clk]

proc macro_target {staging lane offset_min offset_max} {
  set ratio [expr { [dict get $staging $lane fast] / [dict get $staging $lane slow] }]
  set lowest [expr { max($offset_min, $offset_min / $ratio) }]
  set offset [expr { $lowest > $offset_max ? $offset_max : ($lowest + $offset_max) / 2 }]
  return [expr { [dict get $staging $lane slow] - $offset }]
}

# Estimated arrival through a new buffer at the SRAM: the tap's arrival, the
# buffer and the extra wire on M5. Taps are ranked by how far that estimate
# misses the target, with a small charge for wire length.
proc macro_taps {taps x y target bias} {
  set ranked {}
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    set length [expr { (abs($tap_x - $x) + abs($tap_y - $y)) / 1000.0 }]
    set estimate [expr { $arrival + 18 + 0.1 * $length + 0.0017 * $length * $length + $bias }]
    lappend ranked [list [expr { abs($estimate - $target) + 0.05 * $length }] $net $estimate]
  }
  return [lrange [lsort -real -index 0 $ranked] 0 11]
}

# How far the lead misses the window at the worse corner, 0 inside it
proc macro_miss {staging lane arrival offset_min offset_max} {
  set miss 0.0
  foreach corner {slow fast} {
    set lead [expr { [dict get $staging $lane $corner] - [dict get $arrival $corner] }]
    set miss [expr { max($miss, $offset_min - $lead, $lead - $offset_max) }]
  }
  return $miss
}

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------
set macros [dict create]
set index 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] || [[$inst findITerm clk] getNet] != "NULL" } {
    continue
  }
  set name [$inst getName]
  regexp {g_lane\\?\[([0-9]+)\\?\]} $name -> lane
  set pin_box [[$inst findITerm clk] getBBox]
  set macro_box [$inst getBBox]

  # Beside the pin, outside the macro's halo, on the edge that holds the pin
  set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  if { $x - [$macro_box xMin] < [$macro_box xMax] - $x } {
    set place_x [expr { [$macro_box xMin] - 4000 }]
  } else {
    set place_x [expr { [$macro_box xMax] + 3000 }]
  }

  set clock_buffer [odb::dbInst_create $block $buffer "macro_clock_buffer_$index"]
  $clock_buffer setLocation $place_x $y
  $clock_buffer setPlacementStatus PLACED
  set clock_net [odb::dbNet_create $block "macro_clock_$index"]
  $clock_net setSigType CLOCK
  [$clock_buffer findITerm Y] connect $clock_net
  [$inst findITerm clk] connect $clock_net

  set target [macro_target $staging $lane $offset_min $offset_max]
  set candidates [macro_taps $taps $place_x $y $target 0]
  [$clock_buffer findITerm A] connect [lindex $candidates 0 1]
  dict set macros $name [dict create buffer $clock_buffer lane $lane target $target \
    x $place_x y $y candidates $candidates tried 0 best "" best_miss inf]
  incr index
}
puts "SRAM clock buffers: $index"

# ----------------------------------------------------------------------------
# Trim
# ----------------------------------------------------------------------------
# Each pass measures every SRAM at both corners. One outside the window moves
# to its next candidate tap, and the best tap seen is kept at the end. After
# the first measurement the candidates are ranked again with the error of the
# estimate carried as a bias.
for {set pass 1} {$pass <= 8} {incr pass} {
  estimate_parasitics -placement
  set moved 0
  dict for {name macro} $macros {
    set input   [[dict get $macro buffer] findITerm A]
    set lane    [dict get $macro lane]
    set arrival [pin_clock_arrival "$name/clk" core_clk]
    set miss    [macro_miss $staging $lane $arrival $offset_min $offset_max]
    if { $miss < [dict get $macro best_miss] } {
      dict set macro best_miss $miss
      dict set macro best [$input getNet]
    }
    if { $miss <= 0 } {
      dict set macros $name $macro
      continue
    }
    set tried [expr { [dict get $macro tried] + 1 }]
    if { $tried == 1 } {
      set bias [expr { [dict get $arrival slow] - [lindex [dict get $macro candidates] 0 2] }]
      set candidates [macro_taps $taps [dict get $macro x] [dict get $macro y] \
        [dict get $macro target] $bias]
      set candidates [lsearch -all -inline -not -index 1 $candidates [$input getNet]]
      dict set macro candidates [linsert $candidates 0 {}]
    }
    dict set macro tried $tried
    if { $tried < [llength [dict get $macro candidates]] } {
      $input disconnect
      $input connect [lindex [dict get $macro candidates] $tried 1]
      incr moved
    }
    dict set macros $name $macro
  }
  puts "SRAM clock trim pass $pass: $moved moved"
  if { !$moved } {
    break
  }
}

dict for {name macro} $macros {
  set input [[dict get $macro buffer] findITerm A]
  if { [$input getNet] != [dict get $macro best] } {
    $input disconnect
    $input connect [dict get $macro best]
  }
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Buffer size
# ----------------------------------------------------------------------------
# The taps step by 20 ps or more, and the window holds at both corners over
# only a few ps of slow-corner lead. Every SRAM still outside it tries each
# buffer size on its best tap, a few ps apart, and keeps the size that misses
# the window least at the worse corner.
# BUFx2 and BUFx3 left the SRAM clock pins at 102 to 103 ps of slew at the
# slow corner (R21, against 60 ps at typical), and the 12 SRAMs left on BUFx4
# in R22 read about 82 ps, so every SRAM starts on BUFx6f and sizes up only.
set sizes {BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set sizing {}
dict for {name macro} $macros {
  if { [dict get $macro best_miss] > 0 } {
    lappend sizing $name
    dict set macros $name best_size BUFx6f_ASAP7_75t_R
  }
}
puts "SRAM clock buffers to size: [llength $sizing]"

foreach size $sizes {
  if { ![llength $sizing] } {
    break
  }
  set master [$db findMaster $size]
  foreach name $sizing {
    [dict get $macros $name buffer] swapMaster $master
  }
  estimate_parasitics -placement
  foreach name $sizing {
    set macro   [dict get $macros $name]
    set arrival [pin_clock_arrival "$name/clk" core_clk]
    set miss    [macro_miss $staging [dict get $macro lane] $arrival $offset_min $offset_max]
    if { $miss < [dict get $macro best_miss] } {
      dict set macros $name best_miss $miss
      dict set macros $name best_size $size
    }
  }
  puts "SRAM clock size $size measured"
}

foreach name $sizing {
  [dict get $macros $name buffer] swapMaster [$db findMaster [dict get $macros $name best_size]]
  puts [format "  %-44s %-20s miss %5.1f ps" [string map {\\ {}} $name] \
    [dict get $macros $name best_size] [dict get $macros $name best_miss]]
}
estimate_parasitics -placement
