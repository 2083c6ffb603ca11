# Routed layout picture

read_db $::env(DESIGN_DB)

# Hide the supply nets so the signal routing shows
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# Save the picture at 0.1 um a pixel
save_image -resolution 0.1 $::env(IMAGE)
puts "image: wrote $::env(IMAGE)"
