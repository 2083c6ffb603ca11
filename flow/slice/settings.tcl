# Slice settings

set design fcm_slice
set build_dir build/$design
if {[info exists ::env(SLICE_BUILD_DIR)]} {
    set build_dir $::env(SLICE_BUILD_DIR)
}
set report_dir $build_dir/reports
set func_sdc constraints/$design/func.sdc

# Floorplan
# The height is an odd multiple of 4.32 um and the width a multiple of
# 0.432 um, so that a flipped copy stays on the top's M6 and row grid.
set die_width 164.16
set die_height 82.08
set core_margin_x 0.432
set core_margin_y 0.54
set m6_band_height [expr {$die_height / 3.0}]
set macro_halo_x 1.08
set macro_halo_y 0.54
set tap_distance 25
set port_layer M5
set port_pitch 0.432
set min_route_layer M2
set max_route_layer M6

# Timing views
# The largest edge, in ps, that the top may bring to a data input. The top's
# functional inputs reach the slices at up to 64 ps (trial t17) and meet flat
# timing; there the input hold cell is 23 ps slower than at an ideal edge
# (the kit's SS table), which the slices' flat margins cover.
set slice_input_max_transition 80.0

# Power grid
# M5 alone carries the supply through the band, so its straps take the
# kit's 0.312 um width step to keep the band's drop under the slice's share.
set m5_strap_width 0.312
set m5_strap_spacing 0.072
set m5_strap_pitch 4.32
set m5_strap_offset 2.016
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.12

# Placement
set place_density 0.62
set scan_chain_count 4
set spare_lower_rows 3
set spare_island_count 25
set spare_island_reach 20.0

# Macro write masks
# Every mask pin is tied high. One tie cell takes up to 16 pins of one
# macro, which keeps its net along a quarter of the macro's pin column.
set mask_tie_fanout 16

# Clock tree
set cts_root_buffer BUFx12_ASAP7_75t_R
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set slew_margin 15

# Routing
# Clock nets keep to M4 and above, where the tree's wires were estimated.
set min_clock_layer M4
set route_layer_adjustment 0.15

# Repair margins after global routing
# The hold margin covers the move of hold slack from this stage's estimate
# to sign-off's extraction, measured on release 1.1 (record Scan chains by
# clock leaf): at the 8,026 endpoints at FF and 920 at SS that the global
# routes put under 60 ps it moved by -0.8 and -1.5 ps at the median and
# -13.9 ps at worst at both corners; at those within 10 ps above the margin,
# by -9.4 ps at the 0.1% tail at FF and -4.7 ps at the 5% tail at SS. So
# 14 ps keeps every endpoint measured above 0 ps, and leaves about one in
# twenty near the margin under the ECO's 10 ps. (The second pass had read
# -12.5 ps at the 0.1% tail and -24.2 ps at worst, and set 15 ps.)
# Hold cells keep 20 ps of setup slack clear, and setup repair works to
# 10 ps, so that neither is undone by the routes that follow. Routed long
# nets reached 0.4265 ns where slew repair had held them under 0.272 ns, so
# slew repair here keeps a margin of 30%.
set route_hold_margin 14
set route_hold_setup_margin 20
set route_setup_margin 10
set route_slew_margin 30

set cts_macro_buffer BUFx12_ASAP7_75t_R
set cts_trunk_buffer BUFx12_ASAP7_75t_R
set macro_branch_skip 3

# Hold repair
# The platform's dont-use list bars every *xp* cell, the kit's hold cells
# among them. Hold repair alone may use them: the repair picks HB4xp67,
# about 43 ps at FF, and on the same tree and margin needed 1,927 cells
# where BUFx2 needed 2,920.
# scan_en is left free, with the functional constraints' input delay, so
# that the repair sees its paths to the SE pins and clock gate test enables,
# which sign-off's shift mode times; a hold check does not depend on the
# period, so these are the shift mode's hold checks. The shift paths into SI
# are timed either way.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc repair_hold {margin max_percent setup_margin} {
    set block [ord::get_db_block]
    set before [llength [$block getInsts]]
    unset_dont_use $::hold_cells
    repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -max_buffer_percent $max_percent
    set_dont_use $::hold_cells
    return [expr {[llength [$block getInsts]] - $before}]
}

# ECO on the routed slice
# The ECO times the layout on sign-off's own extraction, so its hold margin
# covers no estimate: it covers the gap to flat timing, in which hold inside
# slices 2 and 6 read 5.4 ps less than the slice alone in release 1.1 (+3.8
# against +9.2 ps at FF).
set eco_hold_margin 10
