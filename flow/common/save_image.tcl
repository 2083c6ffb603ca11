# Layout picture

read_db $::env(DESIGN_DB)

# Save the picture at 0.1 um a pixel
save_image -resolution 0.1 $::env(IMAGE)
puts "image: wrote $::env(IMAGE)"
