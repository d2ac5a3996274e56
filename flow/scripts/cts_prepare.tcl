# ============================================================================
# cts_prepare.tcl   scan stitch and SRAM clocks before the tree
# ============================================================================

# The platform estimates clock wires at 51 ohm/um, and the tree is routed on
# M5 at about 19, so the tree is built against M5.
set_wire_rc -clock -layer M5

source [file join [file dirname [info script]] scan_stitch.tcl]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would put all 16 SRAMs on a macro tree of their own. Their
# pins are taken off here and hung on the register tree after it is built.
set detached 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    [$inst findITerm clk] disconnect
    incr detached
  }
}
puts "SRAM clock pins taken off the tree: $detached"

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
if { $::env(GATE_SPLIT_SIZE) > 0 } {
  source [file join [file dirname [info script]] clock_gate_split.tcl]
  global_connect
}

# ----------------------------------------------------------------------------
# Output-stage enables
# ----------------------------------------------------------------------------
if { $::env(GATE_ENABLE_GROUP) > 0 } {
  source [file join [file dirname [info script]] output_gate_enables.tcl]
  global_connect
}

# ----------------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] reset_tree.tcl]

# ----------------------------------------------------------------------------
# Legalize
# ----------------------------------------------------------------------------
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement
