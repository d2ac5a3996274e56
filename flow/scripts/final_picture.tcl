# ============================================================================
# final_picture.tcl   picture of the routed layout
# ============================================================================

# A failed picture leaves the final database as it is, with a warning
if { [catch { gui::show "source [file join [file dirname [info script]] final_image.tcl]" false } message] } {
  utl::warn FLW 952 "Final picture not written: $message"
}
