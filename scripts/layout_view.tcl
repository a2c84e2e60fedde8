gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical*" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.5}] $::env(IMAGE)
