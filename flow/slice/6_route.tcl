# Slice routing

source flow/common/platform.tcl
source flow/slice/settings.tcl
source flow/common/checks.tcl

# The stage runs as two sessions: global routing with its repair, judged
# on overflow and timing, then detailed routing on a fresh read.
set route_step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "detail"}]
puts "route: $design, step $route_step"

# Guide length of every clock net, in database units
proc clock_guide_lengths {} {
    set lengths [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
        set length 0
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            incr length [expr {max([$box dx], [$box dy])}]
        }
        dict set lengths [$net getName] $length
    }
    return $lengths
}

# Clock nets whose guides are more than a fifth longer than in a snapshot
proc grown_clock_nets {before} {
    set grown {}
    dict for {name length} [clock_guide_lengths] {
        if {[dict exists $before $name] && $length > 1.2 * [dict get $before $name] + 2000} {
            lappend grown $name
        }
    }
    return $grown
}

if {$route_step eq "global"} {
    set_thread_count 4

    # Read the clock tree at SS and FF
    read_db $build_dir/5_cts.odb
    define_corners ss ff
    read_corner_libraries ss ss
    read_corner_libraries ff ff
    set_dont_use $dont_use_cells
    source $layer_rc_tcl
    set ::clock_tree_built 1
    read_constraints $func_sdc
    set_propagated_clock [all_clocks]

    # Set the layers
    set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
    set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_layer_adjustment

    # Route globally
    # global_route stops with an error on any overflow left after its
    # congestion iterations.
    set start [clock seconds]
    pin_access
    global_route -congestion_report_file $report_dir/6_1_global.congestion.rpt -verbose
    puts "route: global route took [expr {[clock seconds] - $start}] s"

    # Repair on routed wires
    # Setup is judged and repaired with scan_en at its functional value, as
    # sign-off's functional mode holds it at 0; hold repair leaves it free
    # (settings), and slew repair sees its net.
    estimate_parasitics -global_routing
    set_case_analysis 0 [get_ports scan_en]
    set before [concat [slack_summary ss max] [slack_summary ss min] [slack_summary ff min]]
    unset_case_analysis [get_ports scan_en]
    foreach line $before {
        puts "route: before repair $line"
    }
    set block [ord::get_db_block]
    set cells_before [llength [$block getInsts]]
    repair_design -slew_margin $route_slew_margin
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -skip_last_gasp -setup_margin $route_setup_margin
    unset_case_analysis [get_ports scan_en]
    set hold_cells_added [repair_hold $route_hold_margin 20 $route_hold_setup_margin]
    puts "route: hold repair added $hold_cells_added cells"
    detailed_placement

    # Route again in full
    # An incremental route after repair stopped on congestion that a full
    # route, with its rip-up passes, clears.
    global_route -congestion_report_file $report_dir/6_1_global.congestion_repair.rpt -verbose

    # Repair what the new routes moved
    # Legalization and the full route moved FF hold by up to -20 ps on a few
    # endpoints, so a second, incremental round follows.
    estimate_parasitics -global_routing
    set_case_analysis 0 [get_ports scan_en]
    set moved [concat [slack_summary ss max] [slack_summary ff min]]
    unset_case_analysis [get_ports scan_en]
    foreach line $moved {
        puts "route: after the full route $line"
    }
    set clock_guides [clock_guide_lengths]
    global_route -start_incremental
    repair_design -slew_margin $route_slew_margin
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -skip_last_gasp -setup_margin $route_setup_margin
    unset_case_analysis [get_ports scan_en]
    set second_hold_cells [repair_hold $route_hold_margin 5 $route_hold_setup_margin]
    puts "route: second hold repair added $second_hold_cells cells"
    incr hold_cells_added $second_hold_cells
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/6_1_global.congestion_incremental.rpt
    puts "route: repair added [expr {[llength [$block getInsts]] - $cells_before}] cells, $hold_cells_added for hold"

    # Check the clock nets' routes after the incremental round
    # On a rebuild with version 2 of the port budgets the incremental router
    # ripped up the west macro trunk for congestion near the macro row and
    # took it round the row (265 um of guides against 166 um), which put one
    # macro's clock 200 ps late. When a clock net's guides grew by more than
    # a fifth in the round, the whole design is routed globally once more,
    # as after the first round, and the check is repeated.
    set grown [grown_clock_nets $clock_guides]
    if {[llength $grown]} {
        puts "route: [llength $grown] clock nets grew in the incremental round ([join [lrange $grown 0 4] {, }]), routing again in full"
        global_route -congestion_report_file $report_dir/6_1_global.congestion_final.rpt -verbose
        set grown [grown_clock_nets $clock_guides]
        if {[llength $grown]} {
            puts "route: WARNING [llength $grown] clock nets still longer than after the first full route: [join [lrange $grown 0 4] {, }]"
        }
    }

    # Report timing at global route
    estimate_parasitics -global_routing
    check_placement -verbose
    global_connect
    check_supply
    check_timing_setup $report_dir/6_1_global.check_setup.rpt
    set report [open $report_dir/6_1_global.timing.rpt w]
    set_case_analysis 0 [get_ports scan_en]
    report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 \
        > $report_dir/6_1_global.paths.rpt
    set summary [concat [slack_summary ss max] [slack_summary ss min] [slack_summary ff min]]
    unset_case_analysis [get_ports scan_en]
    foreach line $summary {
        puts $report $line
        puts "route: $line"
    }
    close $report

    write_db $build_dir/6_1_global.odb
    puts "route: wrote $build_dir/6_1_global.odb"
    exit
}

# Read the global routes
set_thread_count $route_threads
read_db $build_dir/6_1_global.odb
read_corner_libraries ss
set_dont_use $dont_use_cells
source $layer_rc_tcl

# Route in detail
# The layers set before global routing are kept in the database.
set start [clock seconds]
# The router stops after 30 passes, since markers that survive the first
# stubborn passes have not cleared in later ones.
detailed_route -output_drc $report_dir/6_route.drc.rpt -output_maze $build_dir/6_route.maze.log -droute_end_iter 30 -verbose 1
puts "route: detailed route took [expr {[clock seconds] - $start}] s"

# Count the markers left by the router
set markers 0
if {[file exists $report_dir/6_route.drc.rpt]} {
    set channel [open $report_dir/6_route.drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "route: $markers DRC markers"
if {$markers} {
    write_db $build_dir/6_route.failed.odb
    error "route: the router left $markers DRC markers, listed in $report_dir/6_route.drc.rpt"
}

write_db $build_dir/6_route.odb
puts "route: wrote $build_dir/6_route.odb"
