# ============================================================================
# eco_check.tcl   design-rule check around the nets of an ECO pass
# ============================================================================

read_db $::env(ECO_RESTORED_DB)
set block [ord::get_db_block]

# The checker writes one report a call, so the boxes' reports are joined,
# each after a line that gives its box
set boxes [open $::env(ECO_CHECK_BOXES)]
set joined [open $::env(ECO_CHECK_REPORT) w]
set count 0
set markers 0
foreach line [split [read $boxes] "\n"] {
  if { [llength $line] == 0 } {
    continue
  }
  if { [llength $line] != 4 } {
    error "ECO check: bad box line '$line'"
  }
  incr count
  set part $::env(ECO_CHECK_REPORT).$count
  file delete $part
  drt::check_drc -box $line -output_file $part -marker_name eco_check$count
  if { ![file exists $part] } {
    error "ECO check: the checker wrote no report for box $count"
  }
  set file [open $part]
  puts $joined "box $line"
  puts -nonewline $joined [read $file]
  close $file
  file delete $part
  incr markers [[$block findMarkerCategory eco_check$count] getMarkerCount]
}
close $boxes
close $joined
if { $count == 0 } {
  error "ECO check: no box to check"
}
puts "ECO check: $markers violations in $count boxes"
