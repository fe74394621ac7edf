gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Heat Maps/$heat_map" visible true
gui::fit
save_image -width 1000 -area $picture_area $picture
