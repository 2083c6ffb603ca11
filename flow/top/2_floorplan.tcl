# Engine floorplan

source flow/top/setup.tcl
puts "floorplan: $design"

# Read the netlist and constraints
read_physical_views
read_timing_views
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints constraints/$design/func.sdc

# Measure the slice abstract
set slice_master [[ord::get_db] findMaster fcm_slice]
set unit [[ord::get_db_block] getDbUnitsPerMicron]
set slice_width [expr {[$slice_master getWidth] / double($unit)}]
set slice_height [expr {[$slice_master getHeight] / double($unit)}]
puts [format "floorplan: slice %.3f x %.3f um" $slice_width $slice_height]

# Grid of the flipped row
# A slice at x on 0.432 um and y on 8.64 um keeps its M5 and M6 tracks and its
# rows on the top's grid in both orientations.
set grid_x 0.432
set grid_y 8.64
set plain_channel 11.664

# Center channel width
# At 12.96 um the stations filled 39 to 44% of the channel and global routing
# overflowed along it beside the second and third columns, where every bus
# from both ends passes the stations' own wiring. The next step of the grid
# rule, 21.6 um, gives the channel two thirds more tracks below M6.
set center_channel 21.6
set edge_margin 8.64
set die_height [expr {2 * $slice_height + $center_channel + 2 * $edge_margin}]

# Swap flops for scan flops
# Swapped flops are rebuilt, so this comes before any fence takes them.
set scan_enable_port scan_en
set scan_exclude {*_sync*}
source flow/scan/swap_scan_flops.tcl

# Sum cell area by end
# Stations go in the center channel, the record path east and the rest west.
set east_pattern {^u_(record_builder|skid_buffer)/}
set station_pattern {^u_station(\d+)/}
set wire_pattern {^u_wire_station_(\d)(\d)_(north|south)/}
set west_area 0.0
set east_area 0.0
set station_area 0.0
set wire_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($unit * $unit)}]
  set name [$inst getName]
  if {[regexp $station_pattern $name]} {
    set station_area [expr {$station_area + $area}]
  } elseif {[regexp $wire_pattern $name]} {
    set wire_area [expr {$wire_area + $area}]
  } elseif {[regexp $east_pattern $name]} {
    set east_area [expr {$east_area + $area}]
  } else {
    set west_area [expr {$west_area + $area}]
  }
}
puts [format "floorplan: cell area west %.1f, stations %.1f, wire stations %.1f, east %.1f um2" $west_area \
  $station_area $wire_area $east_area]

# Size each end for half utilization
# Half of the area stays free for repair buffers and hold cells. An end never
# drops below 10.368 um (24 grid steps), because a thinner strip stretches its
# logic over the whole height and leaves no room for the buses' buffers.
#
# The west end also takes the APB and test_mode pins on its north edge and
# every vertical wire between them, the west-edge ports and the center
# channel. Over the slices only M7 runs north and south, and a 10.368 um
# end overflowed global routing with those wires, so the west end is held to
# 21.6 um (50 grid steps).
set end_utilization 0.5
set minimum_end 10.368
set minimum_west_end 21.6
set west_width [expr {max($minimum_west_end, ceil($west_area / $end_utilization / $die_height / $grid_x) * $grid_x)}]
set east_width [expr {max($minimum_end, ceil($east_area / $end_utilization / $die_height / $grid_x) * $grid_x)}]
set row_span [expr {4 * $slice_width + 3 * $plain_channel}]
set die_width [expr {$west_width + $row_span + $east_width}]
puts [format "floorplan: west end %.3f um, slices %.3f um, east end %.3f um" $west_width $row_span $east_width]
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]

# Record the geometry
set geometry [open $report_dir/2_floorplan.geometry.rpt w]
puts $geometry [format "slice            %8.3f x %.3f um" $slice_width $slice_height]
puts $geometry [format "west end         %8.3f um for %.1f um2 of cells" $west_width $west_area]
puts $geometry [format "east end         %8.3f um for %.1f um2 of cells" $east_width $east_area]
puts $geometry [format "stations         %8.1f um2 of cells" $station_area]
puts $geometry [format "wire stations    %8.1f um2 of cells" $wire_area]
puts $geometry [format "plain channel    %8.3f um" $plain_channel]
puts $geometry [format "center channel   %8.3f um" $center_channel]
puts $geometry [format "edge margin      %8.3f um" $edge_margin]
puts $geometry [format "die              %8.3f x %.3f um" $die_width $die_height]
close $geometry

# Create the die and rows
# The rows stop 1.08 um (four rows) inside the die, so the grid's stripes end
# clear of the pins on the edges.
set core_inset 1.08
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset $core_inset [expr {$die_width - $core_inset}] [expr {$die_height - $core_inset}]] \
  -site $place_site
source $tracks_tcl

# Place the slices
# u_slice0..3 face south in the north row, u_slice4..7 are flipped to face north.
set south_y $edge_margin
set north_y [expr {$edge_margin + $slice_height + $center_channel}]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  regexp {(\d+)$} [$inst getName] -> index
  set column [expr {$index % 4}]
  set x [expr {$west_width + $column * ($slice_width + $plain_channel)}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at %.3f %.3f [$inst getOrient]" [$inst getName] $x [expr {$index < 4 ? $north_y : $south_y}]]
}
check_slices floorplan

# Cut rows around the slices
cut_rows -endcap_master $tap_master -halo_width_x 0.864 -halo_width_y 0.54

set block [ord::get_db_block]

# Fence each station beside its slice's ports
# The fence takes the half of the center channel next to the slice, across
# the slice's full width. Fenced to the span of its pins alone, the station
# packed 1,870 cells into 114 um and pushed its own wires and the buses from
# the west end onto the band's M6 (about 10,000 gcells of overflow beside
# the first column). The plain channels between fences stay free for buffers.
set channel_bottom [expr {$edge_margin + $slice_height}]
set channel_middle [expr {$channel_bottom + $center_channel / 2}]
set channel_top [expr {$channel_bottom + $center_channel}]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  regexp {(\d+)$} [$inst getName] -> index
  set box [$inst getBBox]
  set low_x [expr {[$box xMin] / double($unit)}]
  set high_x [expr {[$box xMax] / double($unit)}]
  if {$index < 4} {
    set fence [list $low_x $channel_middle $high_x $channel_top]
  } else {
    set fence [list $low_x $channel_bottom $high_x $channel_middle]
  }
  set region [odb::dbRegion_create $block station$index]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $fence {expr {round($value * $unit)}}]
  set group [odb::dbGroup_create $region station$index]
  set members 0
  foreach cell [$block getInsts] {
    if {[regexp $station_pattern [$cell getName] -> owner] && $owner == $index} {
      $group addInst $cell
      incr members
    }
  }
  puts [format "floorplan: station%d fence %.3f %.3f %.3f %.3f, %d cells" $index {*}$fence $members]
}

# Fence each wire station at its junction
# A wire station sits where the plain channel between its two columns meets
# its row's half of the center channel, and reaches 21.6 um up the plain
# channel, so that it lies between the station fences. The region is
# inclusive, so repair buffers may use it too. Its reach is a whole number of
# rows, since an end cap across a region's edge fails legalization.
set reach 21.6
foreach row {north south} {
  for {set column 0} {$column < 3} {incr column} {
    set west_slice [$block findInst u_slice[expr {$row eq "north" ? $column : $column + 4}]]
    set east_slice [$block findInst u_slice[expr {$row eq "north" ? $column + 1 : $column + 5}]]
    set low_x [expr {[[$west_slice getBBox] xMax] / double($unit)}]
    set high_x [expr {[[$east_slice getBBox] xMin] / double($unit)}]
    if {$row eq "north"} {
      set fence [list $low_x $channel_middle $high_x [expr {$channel_top + $reach}]]
    } else {
      set fence [list $low_x [expr {$channel_bottom - $reach}] $high_x $channel_middle]
    }
    set name wire_station_$column[expr {$column + 1}]_$row
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $fence {expr {round($value * $unit)}}]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach cell [$block getInsts] {
      if {[string match "u_$name/*" [$cell getName]]} {
        $group addInst $cell
        incr members
      }
    }
    if {$members == 0} {
      error "floorplan: no cells found for u_$name"
    }
    puts [format "floorplan: %s fence %.3f %.3f %.3f %.3f, %d cells" $name {*}$fence $members]
  }
}

# Keep each end's blocks in its end
# The regions are inclusive, so repair buffers may still use the ends.
set core [$block getCoreArea]
set west_box [list [$core xMin] [$core yMin] [expr {round($west_width * $unit)}] [$core yMax]]
set east_box [list [expr {round(($west_width + $row_span) * $unit)}] [$core yMin] [$core xMax] [$core yMax]]
foreach {name box pattern} [list west_end $west_box {^u_(?!station|wire_station|record_builder|skid_buffer)[a-z_]+/} \
    east_end $east_box $east_pattern] {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach cell [$block getInsts] {
    if {[regexp $pattern [$cell getName]]} {
      $group addInst $cell
      incr members
    }
  }
  puts "floorplan: $name region, $members cells"
}

# Place clock and reset at the center channel
set clock_y [expr {round(($channel_middle) / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk -layer M4 -location [list 0 $clock_y] -pin_size {0.024 0.024} -force_to_die_boundary
place_pin -pin_name rst_n -layer M4 -location [list 0 [expr {$clock_y + 1.92}]] -pin_size {0.024 0.024} -force_to_die_boundary

# Place scan_en mid-way along the north edge, since it reaches every flop
# and every slice
set middle_x [expr {round($die_width / 2 / 0.048) * 0.048 + 0.012}]
place_pin -pin_name scan_en -layer M5 -location [list $middle_x $die_height] -pin_size {0.024 0.024} -force_to_die_boundary

# Place the other pins by edge
place_edge_pins $west_width $channel_middle

# Insert taps
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supply_pins floorplan

# Check and save
check_constraints floorplan
report_design_area
write_db $build_dir/2_floorplan.odb
puts "floorplan: wrote $build_dir/2_floorplan.odb"
