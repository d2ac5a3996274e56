# ============================================================================
# final_image.tcl   routed layout picture for the record
# ============================================================================

set die_height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
set resolution [expr { $die_height / 900.0 }]

gui::clear_highlights -1
gui::clear_selections
gui::fit

# Cells, macros and the signal layers M2 to M7, without fill or supply
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -resolution $resolution $::env(ROUTE_IMAGE_DIR)/6_final_layout.png
