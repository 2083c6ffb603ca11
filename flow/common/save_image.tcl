# Layout picture

read_db $::env(DESIGN_DB)

# Hide the supply nets on request
# On a routed block the power grid covers the cells and macros.
set display_args {}
if {[info exists ::env(HIDE_SUPPLY)] && $::env(HIDE_SUPPLY)} {
    set display_args [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
}

# Save the picture at 0.1 um a pixel
save_image -resolution 0.1 {*}$display_args $::env(IMAGE)
puts "image: wrote $::env(IMAGE)"
