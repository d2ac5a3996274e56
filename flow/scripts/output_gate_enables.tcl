# ============================================================================
# output_gate_enables.tcl   enable cells near the output-stage gates
# ============================================================================

# client_ready reaches the 32 clock gates of the output stage through one
# enable cell for each gate kind (a NAND2 for the output gates, an AO21 for
# the skid gates), placed near the port, whose buffers then drive gates up
# to 120 um away. In R22 the farthest enable pin saw a slew of 146 ps, which
# raised the gate's setup time from about 65 to 87 ps, and the buffer tree
# that repair built put one more level in front of some gates than others
# (slack from -22 to +28 ps at gates side by side). Here the last logic cell
# of each kind is copied once for every GATE_ENABLE_GROUP gates along the
# edge and placed at their centre, so that the long wires carry the copies'
# inputs and every enable pin is driven from a few um away. The logic is
# unchanged: each copy has the same inputs as its original.
#
# A copy for every gate (32 copies) was tried on R22's placement first:
# repair_design strung the 32-load input into a chain of five buffers.

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc enable_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# The logic cell behind a gate's enable, through buffers only
proc enable_source {iterm} {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return "NULL"
    }
    set inst [$driver getInst]
    if { ![enable_is_buffer $inst] } {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}

# Remove buffers (and the nets they drive) that are left without loads
proc enable_sweep {net} {
  while { $net != "NULL" } {
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] eq "INPUT" } {
        incr loads
      }
    }
    if { $loads || [llength [$net getBTerms]] } {
      return 0
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      odb::dbNet_destroy $net
      return 0
    }
    set inst [$driver getInst]
    if { ![enable_is_buffer $inst] } {
      return 0
    }
    set upper [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upper
  }
  return 0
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

set group_size $::env(GATE_ENABLE_GROUP)

# Gates by source cell, then in groups along x
set by_source [dict create]
foreach gate $gates {
  set source [enable_source [$gate findITerm ENA]]
  if { $source == "NULL" } {
    error "no logic cell behind [$gate getName]/ENA"
  }
  set box [$gate getBBox]
  dict lappend by_source [$source getName] [list $gate [expr { ([$box xMin] + [$box xMax]) / 2 }] \
    [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set index 0
set old_nets {}
set sources [dict create]
dict for {source_name members} $by_source {
  set source [$block findInst $source_name]
  dict set sources $source_name [llength $members]
  set members [lsort -integer -index 1 $members]
  for {set first 0} {$first < [llength $members]} {incr first $group_size} {
    set group [lrange $members $first [expr { $first + $group_size - 1 }]]
    set copy [odb::dbInst_create $block [$source getMaster] "output_enable_$index"]
    foreach iterm [$source getITerms] {
      set net [$iterm getNet]
      if { [$iterm getIoType] ne "INPUT" || $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      [$copy findITerm [[$iterm getMTerm] getName]] connect $net
    }
    set local [odb::dbNet_create $block "output_enable_net_$index"]
    foreach iterm [$copy getITerms] {
      if { [$iterm getIoType] eq "OUTPUT" } {
        $iterm connect $local
      }
    }
    set x 0
    set y 0
    foreach member $group {
      lassign $member gate gx gy
      set ena [$gate findITerm ENA]
      lappend old_nets [[$ena getNet] getName]
      $ena disconnect
      $ena connect $local
      incr x $gx
      incr y $gy
    }
    $copy setLocation [expr { $x / [llength $group] }] [expr { $y / [llength $group] }]
    $copy setPlacementStatus PLACED
    incr index
  }
}

# Buffers, and original cells, left without loads
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if { $net != "NULL" } {
    enable_sweep $net
  }
}
set removed 0
dict for {name count} $sources {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" && [$iterm getNet] != "NULL" } {
      foreach load [[$iterm getNet] getITerms] {
        if { [$load getIoType] eq "INPUT" } {
          incr loads
        }
      }
    }
  }
  if { !$loads } {
    foreach iterm [$inst getITerms] {
      if { [$iterm getIoType] eq "OUTPUT" && [$iterm getNet] != "NULL" } {
        set net [$iterm getNet]
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "Output-stage enables: $index copies in groups of $group_size from [dict size $sources] cells ([join [dict keys $sources] {, }]), $removed originals removed"
