# Engine stage setup

source flow/common/platform.tcl
set_thread_count 4

set design fcm_engine
set build_dir build/fcm_engine
if {[info exists ::env(TOP_BUILD_DIR)]} {
  set build_dir $::env(TOP_BUILD_DIR)
}
set report_dir $build_dir/reports
file mkdir $report_dir

# The slice's views come from its own flow unless a trial names others.
set slice_views build/fcm_slice/views
if {[info exists ::env(SLICE_VIEWS)]} {
  set slice_views $::env(SLICE_VIEWS)
}

# Read the kit and slice abstracts
proc read_physical_views {} {
  read_lef $::tech_lef
  foreach vt $::vt_flavours {
    read_lef [cell_lef $vt]
  }
  read_lef $::slice_views/fcm_slice.lef
}

# Find the flavours to time
# SLVT cells come in only at the timing ECO, which swaps cells on failing
# paths to their SLVT twins, so its Liberty is read once the database holds
# the SLVT masters.
proc timing_flavours {} {
  set flavours $::vt_flavours
  if {[ord::db_has_tech] && [[ord::get_db] findMaster INVx1_ASAP7_75t_SL] ne "NULL"} {
    lappend flavours SLVT
  }
  return $flavours
}

# Read the Liberty of the cells and the slice
# With more than one corner named, each becomes a timing corner of its own.
proc read_timing_views {{corners ss}} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set corner_args {}
    if {[llength $corners] > 1} {
      set corner_args [list -corner $corner]
    }
    foreach vt [timing_flavours] {
      foreach lib [cell_libs $corner $vt] {
        read_liberty {*}$corner_args $lib
      }
    }
    read_liberty {*}$corner_args $::slice_views/fcm_slice_$corner.lib
  }
}

# Read the slice's clock latency from its views
# The model gives the earliest and latest clock arrival at the slice's own
# registers as min and max clock_tree_path arcs on clk. The insertion delay
# that the top's tree allows for is the mean latency at those registers,
# which the slice's view stage writes beside the model. On the slice closed
# to version 2 of the port budgets, the midpoint of the two arcs lay 23.5 ps
# after that mean at SS, and a top balanced to the midpoint clocked the
# slices' registers about that much before its own. A model whose every clock-to-output arc
# is shorter than its clock tree was written with an ideal clock and carries
# no usable latency.
proc slice_insertion {corner} {
  set channel [open $::slice_views/fcm_slice_$corner.lib]
  set text [read $channel]
  close $channel
  set tree {}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "slice_insertion: fcm_slice_$corner.lib has no ${side}_clock_tree_path on clk"
    }
    dict set tree $side $value
  }
  set earliest_output 1e9
  foreach {match value} [regexp -all -inline {timing_type : rising_edge;\s*cell_rise\(template_\d+\) \{\s*index_1\([^)]*\);\s*values\("([0-9.]+)} $text] {
    set earliest_output [expr {min($earliest_output, $value)}]
  }
  if {$earliest_output <= [dict get $tree max]} {
    error [format "slice_insertion: fcm_slice_%s.lib has clock-to-output arcs from %.1f ps under its %.1f ps clock tree, so it was written with an ideal clock" \
      $corner $earliest_output [dict get $tree max]]
  }
  set latency_file $::slice_views/fcm_slice_$corner.latency
  if {![file exists $latency_file]} {
    error "slice_insertion: no $latency_file (the slice's view stage writes it)"
  }
  set channel [open $latency_file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set insertion ""
  foreach line $lines {
    if {[string match "#*" $line]} {
      continue
    }
    if {![regexp {^core_clk ([0-9]+\.[0-9]+)$} $line -> insertion]} {
      error "slice_insertion: unparsed line in $latency_file: $line"
    }
  }
  if {$insertion eq ""} {
    error "slice_insertion: no core_clk latency in $latency_file"
  }
  if {$insertion < [dict get $tree min] || $insertion > [dict get $tree max]} {
    error [format "slice_insertion: mean register latency %.1f ps in %s lies outside the model's clock tree, %.1f to %.1f ps" \
      $insertion $latency_file [dict get $tree min] [dict get $tree max]]
  }
  return [list $insertion [dict get $tree min] [dict get $tree max] $earliest_output]
}

# Place the pins by edge
# The floorplan places them once for a start, and global placement places
# them again where the placed logic wants them, within the same regions.
# test_mode joins the APB pins above the west end, where the reset control
# is. The request and result pins stand on the west edge beside the center
# channel, so that the west end's logic gathers where it meets the stations.
# The scan pins stand above the west end too: placed along the whole edge,
# their wires crossed the first north slice on M7 under the supply straps.
proc place_edge_pins {west_width channel_middle} {
  set west_low [expr {$channel_middle - 40.0}]
  set west_high [expr {$channel_middle + 40.0}]
  set_io_pin_constraint -pin_names [get_ports {req_* res_*}] -region left:$west_low-$west_high
  set_io_pin_constraint -pin_names [get_ports {rec_*}] -region right:*
  set_io_pin_constraint -pin_names [get_ports {apb_* test_mode}] -region top:0-$west_width
  set_io_pin_constraint -pin_names [get_ports {scan_in* scan_out*}] -region top:0-$west_width
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
}

# Fence new buffers with the region they land in
# Move new cells off the slices
# Repair and clock buffers are put down on the straight line of their net,
# often over a slice, and the detailed placer then carried them up to 80 um
# along the row. Each goes to the nearest edge of the slice instead, which
# for most is the center channel at the same x. The edge that faces the
# die's boundary is left out: a buffer put there, in the edge margin, sat on
# the far side of the slice from the rest of its net, whose wire then
# crossed the slice on M7 through gcells that the straps leave without a
# track (four scan_in nets into slice 0 and a wire-station net over slice 3
# on release 1.0, 96 congested gcells each). The channel and the gaps beside
# the slice join the rest of the top without crossing one.
proc move_off_slices {stage} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend slices [$inst getBBox]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    # Take every cell that overlaps a slice, not only those centered on one.
    # A buffer hanging 60 nm over a slice's edge stayed out of the station
    # fence beside it, and the detailed placer carried it 85 um to the die's
    # edge. A cell that overlaps a side edge goes out sideways if that is
    # the shorter move.
    set box [$inst getBBox]
    foreach slice $slices {
      if {[$box xMax] <= [$slice xMin] || [$box xMin] >= [$slice xMax] ||
          [$box yMax] <= [$slice yMin] || [$box yMin] >= [$slice yMax]} {
        continue
      }
      set moves [list \
        [list [expr {[$box xMax] - [$slice xMin]}] [expr {[$slice xMin] - [$box getDX]}] [$box yMin]] \
        [list [expr {[$slice xMax] - [$box xMin]}] [$slice xMax] [$box yMin]]]
      if {([$slice yMin] + [$slice yMax]) / 2 > $die_middle} {
        lappend moves [list [expr {[$box yMax] - [$slice yMin]}] [$box xMin] [expr {[$slice yMin] - [$box getDY]}]]
      } else {
        lappend moves [list [expr {[$slice yMax] - [$box yMin]}] [$box xMin] [$slice yMax]]
      }
      set best [lindex [lsort -integer -index 0 $moves] 0]
      $inst setLocation [lindex $best 1] [lindex $best 2]
      incr moved
      break
    }
  }
  puts "$stage: $moved new cells moved off the slices"
}

# Repair and clock buffers join no group, and the detailed placer keeps a
# cell without a group out of every region, the inclusive west and east ends
# too, where it moved clock buffers 100 um to the die's corners. Each new cell
# is handed to the region that holds it.
# buffer_ports puts each port buffer on its port, outside the core and so
# outside every region: on release 1.0 the detailed placer then carried the
# 64 req_data input buffers from the west edge 85 um south to the first
# free site past the west end's corner. A cell outside the core is first
# brought to the nearest point inside it.
proc join_fences {stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set brought 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$box getDX])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$box getDY])}]
    if {$x != [$box xMin] || $y != [$box yMin]} {
      $inst setLocation $x $y
      incr brought
    }
  }
  puts "$stage: $brought new cells brought inside the core"
  move_off_slices $stage
  set joined 0
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
          continue
        }
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr joined
        }
      }
    }
  }
  puts "$stage: $joined new cells joined the regions that hold them"
}

# Summarize slack per clock at one corner
# Each line gives WNS, TNS and the failing endpoints of one clock.
proc clock_slack {stage corner path_delay} {
  set lines {}
  set check [expr {$path_delay eq "max" ? "setup" : "hold"}]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst [find_timing_paths -path_group $name -path_delay $path_delay -scenes $corner -group_path_count 1]
    if {![llength $worst]} {
      lappend lines [format "%-3s %-5s %-8s no paths" $corner $check $name]
      continue
    }
    set wns [get_property [lindex $worst 0] slack]
    set tns 0.0
    set failing 0
    foreach path [find_timing_paths -path_group $name -path_delay $path_delay -scenes $corner -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1] {
      set tns [expr {$tns + [get_property $path slack]}]
      incr failing
    }
    lappend lines [format "%-3s %-5s %-8s WNS %8.1f ps  TNS %10.1f ps  %5d failing" $corner $check $name $wns $tns $failing]
  }
  foreach line $lines {
    puts "$stage: $line"
  }
  return $lines
}

# Read an SDC, failing on any name that matches nothing
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -line {STA-\d+.*not found} $messages]
  if {$unmatched} {
    error "$sdc: $unmatched constraint names match nothing"
  }
  puts "read $sdc"
}

# Fail on unconstrained endpoints and missing delays
# An asynchronous input has no input delay, so a port or endpoint that a
# set_max_delay times counts as constrained. Scan inputs that have no net yet
# wait for stitching.
proc check_constraints {stage} {
  set faults {}
  set unstitched 0
  foreach finding [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set message [lindex $finding 0]
    set open {}
    foreach name [lrange $finding 1 end] {
      set term [[ord::get_db_block] findITerm $name]
      if {$term ne "NULL" && [[$term getMTerm] getName] eq "SI" && [$term getNet] eq "NULL"} {
        incr unstitched
        continue
      }
      if {[regexp {input ports missing} $message]} {
        set bounded [llength [find_timing_paths -from [get_ports $name]]]
      } elseif {[regexp {unconstrained endpoints} $message]} {
        set endpoint [get_pins -quiet $name]
        if {![llength $endpoint]} {
          set endpoint [get_ports -quiet $name]
        }
        set bounded [expr {[llength $endpoint] && [llength [find_timing_paths -to $endpoint -path_delay min_max]]}]
      } else {
        set bounded 0
      }
      if {!$bounded} {
        lappend open $name
      }
    }
    if {[llength $open]} {
      puts "$message"
      puts "  [join [lrange $open 0 19] "\n  "]"
      lappend faults "[llength $open] from '$message'"
    }
  }
  if {$unstitched} {
    puts "$stage: $unstitched scan inputs not stitched yet"
  }
  if {[llength $faults]} {
    error "$stage: check_setup found [join $faults {, }]"
  }
  puts "$stage: check_setup clean"
}

# Fail on slices off the grid, outside the core or overlapping
proc check_slices {stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set unit [$block getDbUnitsPerMicron]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend slices $inst
    }
  }
  set faults {}
  foreach inst $slices {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % round(0.432 * $unit) || [$box yMin] % round(8.64 * $unit)} {
      lappend faults "$name at ([$box xMin] [$box yMin]) is off the 0.432 x 8.64 um grid"
    }
    foreach other $slices {
      if {$other == $inst} {
        continue
      }
      set far [$other getBBox]
      if {[$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $slices] != 8} {
    lappend faults "found [llength $slices] slices, not 8"
  }
  if {[llength $faults]} {
    error "$stage: [join $faults {; }]"
  }
  puts "$stage: [llength $slices] slices placed legally"
}

# Fail on any supply pin left off VDD and VSS
proc check_supply_pins {stage} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$term getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "$stage: [llength $open] supply pins unconnected, first [lrange $open 0 4]"
  }
  puts "$stage: every supply pin connected"
}

# Report cells and utilization by area of the floorplan
# Filler cells are left out, so the figures stay those of the logic.
proc report_cell_areas {stage report_file} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set west [$core xMax]
  set east [$core xMin]
  set channel_bottom [$core yMin]
  set channel_top [$core yMax]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set slice_area 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set slice_area [expr {$slice_area + double([$box getDX]) * [$box getDY]}]
    set west [expr {min($west, [$box xMin])}]
    set east [expr {max($east, [$box xMax])}]
    if {[$box yMax] <= $middle} {
      set channel_bottom [expr {max($channel_bottom, [$box yMax])}]
    } else {
      set channel_top [expr {min($channel_top, [$box yMin])}]
    }
  }
  set areas [dict create \
    west_end [list [$core xMin] [$core yMin] $west [$core yMax]] \
    center_channel [list $west $channel_bottom $east $channel_top] \
    east_end [list $east [$core yMin] [$core xMax] [$core yMax]]]
  set used [dict create west_end 0 center_channel 0 east_end 0 elsewhere 0]
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]]} {
      continue
    }
    incr cells
    lassign [$inst getLocation] x y
    set area [expr {[$master getWidth] * [$master getHeight]}]
    set where elsewhere
    dict for {name box} $areas {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set where $name
      }
    }
    dict incr used $where $area
  }
  set total 0.0
  dict for {name area} $used {
    set total [expr {$total + $area}]
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set cell_report [open $report_file w]
  set lines [list [format "%-16s %8d" "placed cells" $cells]]
  dict for {name box} $areas {
    lassign $box x0 y0 x1 y1
    set region_area [expr {double($x1 - $x0) * ($y1 - $y0)}]
    lappend lines [format "%-16s %8.1f um2 of %9.1f um2  %5.1f%%" $name \
      [expr {[dict get $used $name] / double($unit * $unit)}] [expr {$region_area / ($unit * $unit)}] \
      [expr {100.0 * [dict get $used $name] / $region_area}]]
  }
  lappend lines [format "%-16s %8.1f um2" elsewhere [expr {[dict get $used elsewhere] / double($unit * $unit)}]]
  lappend lines [format "%-16s %8.1f um2, %.1f%% of the core with the slices" "cell area" \
    [expr {$total / ($unit * $unit)}] [expr {100.0 * ($total + $slice_area) / $core_area}]]
  foreach line $lines {
    puts $cell_report $line
    puts "$stage: $line"
  }
  close $cell_report
}
