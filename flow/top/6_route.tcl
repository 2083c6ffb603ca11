# Engine routing

source flow/top/setup.tcl

# The stage runs as two sessions: global routing with its repair, judged on
# overflow, band use and timing, then detailed routing on a fresh read.
set route_step detail
if {[info exists ::env(ROUTE_STEP)]} {
  set route_step $::env(ROUTE_STEP)
}
puts "route: $design, step $route_step"

# Layers
# M1 carries only the cells' pins and rails, and M8 and M9 the power mesh.
# Clock nets stay on M4 and above, where the tree was estimated.
set min_route_layer M2
set max_route_layer M7
set min_clock_layer M4
set route_slew_margin 30
set route_setup_margin 20
# Hold is repaired again on the tree stage's placement estimates, where this
# stage's own repair has taken slack under the margin (on release 1.1
# nowhere: 0 cells). From those estimates to extraction the slack moved by
# -10.1 ps at FF at the 0.1% tail, so an endpoint left at 10 ps stays at or
# above 0 ps, and the hold ECO lifts any that falls under its 3 ps on
# extraction. At 17 ps, after a tree stage at 17 ps, it added 25 cells and
# setup read -10.5 ps on rec_tready's path into the skid buffer (record Scan
# chains by clock leaf).
set route_hold_margin 10

if {$route_step eq "global"} {

  # Read the clock tree at SS and FF
  read_db $build_dir/5_cts.odb
  read_timing_views {ss ff}
  set_dont_use $dont_use_cells
  source $layer_rc_tcl
  set_wire_rc -clock -layer M5
  set ::clock_tree_built 1
  read_constraints constraints/$design/func.sdc
  set_propagated_clock [all_clocks]

  # Set the layers
  set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
  set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.15

  # Route globally
  # Overflow left after the congestion passes is counted and reported, and
  # the layout goes on to detailed routing, whose markers sign-off judges.
  # With ten passes a round the router had not finished after 30 minutes,
  # and two gave the same map in six.
  proc count_overflow {report_file} {
    if {![file exists $report_file]} {
      return 0
    }
    set channel [open $report_file]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
  }
  set start [clock seconds]
  global_route -congestion_report_file $report_dir/6_1_global.congestion.rpt -congestion_iterations 2 \
    -allow_congestion -verbose
  puts "route: global route took [expr {[clock seconds] - $start}] s"
  set overflow [count_overflow $report_dir/6_1_global.congestion.rpt]
  if {$overflow} {
    puts "route: WARNING $overflow congested gcells after global routing"
  }

  # Repair on routed wires
  # Setup is repaired with scan_en at its functional value, hold with it free.
  estimate_parasitics -global_routing
  set_case_analysis 0 [get_ports scan_en]
  clock_slack route ss max
  unset_case_analysis [get_ports scan_en]
  clock_slack route ss min
  clock_slack route ff min
  # Repair on the global routes' parasitics, then route again in full
  # Incremental routing rerouted the congested nets after every buffer, and
  # repair_design had not finished its first pass after ten minutes.
  # TOP_ROUTE_REPAIR=0 leaves the repair out, for a layout whose hold
  # buffers would crowd the routing more than they mend.
  set block [ord::get_db_block]
  set cells_before [llength [$block getInsts]]
  set route_repair [expr {![info exists ::env(TOP_ROUTE_REPAIR)] || $::env(TOP_ROUTE_REPAIR) ne "0"}]
  if {!$route_repair} {
    puts "route: WARNING repair after global routing is off"
  } else {
  # Margins from the routed wire-station top (trial t12): setup moved from
  # +4.6 ps at global route to -15.8 ps once extracted, and 488 pins that
  # global routing had estimated under the slew limit went over it.
  repair_design -slew_margin $route_slew_margin
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -skip_last_gasp -repair_tns 100 -setup_margin $route_setup_margin
  unset_case_analysis [get_ports scan_en]
  # Hold is repaired on placement estimates: on the global routes' parasitics
  # its first pass had not ended after ten minutes.
  estimate_parasitics -placement
  if {[catch {repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent 5} message]} {
    puts "route: hold repair stopped early, $message"
  }
  join_fences route
  detailed_placement -max_displacement {2000 400}
  global_route -congestion_report_file $report_dir/6_1_global.congestion_repair.rpt -congestion_iterations 2 \
    -allow_congestion
  set overflow [count_overflow $report_dir/6_1_global.congestion_repair.rpt]
  if {$overflow} {
    puts "route: WARNING $overflow congested gcells after repair"
  }
  }
  puts "route: repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"

  # Count the top's wires over each row's M6 band
  # The band is the third of each slice beside its ports. Every M6 guide that
  # crosses a cut through the band takes one of its tracks, and the busiest
  # cut of a row is held to 60% of the band's tracks.
  write_guides $build_dir/6_1_global.guide
  set unit [$block getDbUnitsPerMicron]
  set m6_pitch [[[ord::get_db_tech] findLayer M6] getPitch]
  set band_height [expr {round([$block getDbUnitsPerMicron] * 27.36)}]
  set band_tracks [expr {$band_height / $m6_pitch}]
  set band_limit [expr {int(0.6 * $band_tracks)}]
  set bands {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
      dict set bands [$inst getName] [list [$box xMin] [expr {[$box yMax] - $band_height}] [$box xMax] [$box yMax]]
    } else {
      dict set bands [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $band_height}]]
    }
  }
  set guides {}
  set channel [open $build_dir/6_1_global.guide]
  set net ""
  while {[gets $channel line] >= 0} {
    if {[llength $line] == 1 && $line ni {( )}} {
      set net $line
    } elseif {[llength $line] == 5 && [lindex $line 4] eq "M6"} {
      lappend guides [list $net {*}[lrange $line 0 3]]
    }
  }
  close $channel
  set band_report [open $report_dir/6_1_global.bands.rpt w]
  puts $band_report "slice      busiest cut   tracks used of $band_tracks  limit $band_limit"
  set over 0
  dict for {slice band} $bands {
    lassign $band x0 y0 x1 y1
    set busiest 0
    set busiest_x $x0
    for {set cut [expr {$x0 + $unit}]} {$cut < $x1} {incr cut [expr {2 * $unit}]} {
      set crossing {}
      foreach guide $guides {
        lassign $guide net gx0 gy0 gx1 gy1
        if {$gx0 <= $cut && $cut < $gx1 && $gy0 < $y1 && $y0 < $gy1} {
          dict set crossing $net 1
        }
      }
      if {[dict size $crossing] > $busiest} {
        set busiest [dict size $crossing]
        set busiest_x $cut
      }
    }
    set line [format "%-10s x %8.3f um  %4d (%4.1f%%)" $slice [expr {$busiest_x / double($unit)}] $busiest \
      [expr {100.0 * $busiest / $band_tracks}]]
    puts $band_report $line
    puts "route: band $line"
    if {$busiest > $band_limit} {
      incr over
    }
  }
  close $band_report
  if {$over} {
    error "route: $over slice bands carry more than $band_limit of their $band_tracks M6 tracks"
  }

  # Check and report at global route
  estimate_parasitics -global_routing
  check_placement -verbose
  global_connect
  check_supply_pins route
  check_slices route
  check_constraints route
  set_case_analysis 0 [get_ports scan_en]
  set summary [clock_slack route ss max]
  report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $report_dir/6_1_global.paths.rpt
  unset_case_analysis [get_ports scan_en]
  set summary [concat $summary [clock_slack route ss min] [clock_slack route ff min]]
  set report [open $report_dir/6_1_global.timing.rpt w]
  puts $report [join $summary \n]
  close $report
  report_cell_areas route $report_dir/6_1_global.cells.rpt

  write_db $build_dir/6_1_global.odb
  puts "route: wrote $build_dir/6_1_global.odb"
  exit
}

# Read the global routes
read_db $build_dir/6_1_global.odb

# Route in detail
# The router stops after 30 passes, since markers that survive the first
# stubborn passes have not cleared in later ones. TOP_ROUTE_PASSES sets
# fewer for a run that must end by a given time.
set route_passes 30
if {[info exists ::env(TOP_ROUTE_PASSES)]} {
  set route_passes $::env(TOP_ROUTE_PASSES)
}
set_thread_count $route_threads
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set start [clock seconds]
detailed_route -output_drc $report_dir/6_route.drc.rpt -output_maze $build_dir/6_route.maze.log \
  -droute_end_iter $route_passes -verbose 1
puts "route: detailed route took [expr {[clock seconds] - $start}] s"

# Count the markers left by the router
set markers 0
if {[file exists $report_dir/6_route.drc.rpt]} {
  set channel [open $report_dir/6_route.drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
# A layout with markers is still written, so that sign-off can report on
# it, and the count stands in the stage's summary line.
puts "route: $markers DRC markers"
if {$markers} {
  puts "route: WARNING the router left $markers DRC markers, listed in $report_dir/6_route.drc.rpt"
}

write_db $build_dir/6_route.odb
puts "route: wrote $build_dir/6_route.odb"
