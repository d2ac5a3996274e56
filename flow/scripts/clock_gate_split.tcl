# ============================================================================
# clock_gate_split.tcl   core_clk clock gates cloned per register cluster
# ============================================================================

# A clock gate with a few hundred registers sits two or three tree levels
# above them, so its enable is checked 200 to 380 ps before the registers
# launch, and those enable paths set the worst slack after the tree. Each
# large gate is therefore split into clones that drive one placed cluster of
# at most GATE_SPLIT_SIZE registers each, with the same enable, test enable
# and clock. The clones sit at their cluster's centre, so the tree ends at
# them and their enable is checked close to the registers' own arrival.

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set split_size $::env(GATE_SPLIT_SIZE)

# Clock sinks of a gated net, with their centres
proc split_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] ne "INPUT" } {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend sinks [list $iterm [expr { ([$box xMin] + [$box xMax]) / 2 }] \
      [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  return $sinks
}

# Recursive bisection along the wider side, into clusters of at most size
proc split_clusters {sinks size} {
  if { [llength $sinks] <= $size } {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width  [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set index [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_clusters [lrange $sorted 0 [expr { $half - 1 }]] $size] \
                 [split_clusters [lrange $sorted $half end] $size]]
}

# ----------------------------------------------------------------------------
# Gates on core_clk
# ----------------------------------------------------------------------------
# The ring_clk gates are left alone, because ring paths have nanoseconds of
# slack. The output stage's gates are left alone too, because client_ready
# enables all 32 of them with a budget of about 170 ps after its input
# delay, and three times as many clones on that net cost 30 ps more there.
set gates {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  if { [string match u_ring_node* [$inst getName]] || [string match u_output.* [$inst getName]] } {
    continue
  }
  lappend gates $inst
}

set split 0
set clones 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks [split_sinks $gated_net]
  if { [llength $sinks] <= $split_size } {
    continue
  }
  set clusters [split_clusters $sinks $split_size]
  set master [$gate getMaster]
  set inputs [dict create]
  foreach pin {CLK ENA SE} {
    dict set inputs $pin [[$gate findITerm $pin] getNet]
  }

  # The first cluster stays on the original gate, which moves to its centre
  set index 0
  foreach cluster $clusters {
    set xs [lmap sink $cluster { lindex $sink 1 }]
    set ys [lmap sink $cluster { lindex $sink 2 }]
    set x [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
    set y [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
    if { $index == 0 } {
      set inst $gate
    } else {
      set name "[$gate getName]_split$index"
      set inst [odb::dbInst_create $block $master $name]
      dict for {pin net} $inputs {
        [$inst findITerm $pin] connect $net
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_split$index"]
      $net setSigType CLOCK
      [$inst findITerm GCLK] connect $net
      foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
    $inst setPlacementStatus PLACED
    incr index
  }
  incr split
}
puts "Clock gates split: $split of [llength $gates] core_clk gates outside the output stage, $clones clones, at most $split_size registers each"
