# Engine hold and slew ECO

source flow/top/setup.tcl
puts "hold: $design"

# The threshold-swap ECO changes no wire, so a hold miss that no slower twin
# mends, and a slew miss whose driver could not take its fast twin, are left
# to this stage. It repairs the slew misses, puts the kit's hold cells in
# front of the failing endpoints, legalizes the new cells among the held
# ones, takes the wires off the nets whose pins changed and routes those
# again. It runs as two
# sessions, because extraction drops the router's patches from the database
# in memory: the first writes the SPEF, the second reads the routed database
# afresh. A layout with no hold miss passes on untouched.
set hold_step patch
if {[info exists ::env(HOLD_STEP)]} {
  set hold_step $::env(HOLD_STEP)
}
set_thread_count $route_threads

# Extract the routed wires after the swaps
if {$hold_step eq "extract"} {
  read_db $build_dir/6_3_eco.odb
  define_process_corner -ext_model_index 0 rc
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $build_dir/6_4_hold.before.spef
  puts "hold: wrote $build_dir/6_4_hold.before.spef"
  exit
}

# Read the patched top at SS and FF
read_db $build_dir/6_3_eco.odb
read_timing_views {ss ff}
set_dont_use $dont_use_cells
source $layer_rc_tcl
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/6_4_hold.before.spef
}
set ::clock_tree_built 1
read_constraints constraints/$design/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Judge setup with scan_en at its functional value, as sign-off's
# functional mode holds it at 0, and hold with it free, so that the hold
# summary also holds the scan_en paths that sign-off's shift mode times (a
# hold check does not depend on the period).
proc timing_summary {} {
  set_case_analysis 0 [get_ports scan_en]
  set lines [clock_slack hold ss max]
  unset_case_analysis [get_ports scan_en]
  set lines [concat $lines [clock_slack hold ss min] [clock_slack hold ff min]]
  set misses [sta::endpoint_violation_count min]
  return [list $lines $misses]
}
lassign [timing_summary] before hold_misses
set slew_misses [sta::max_slew_violation_count]
puts "hold: before, $hold_misses hold and $slew_misses slew misses"

# Load pins over the slew limit on the extracted wires
proc slew_miss_loads {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}
proc load_driver {pin_name} {
  set block [ord::get_db_block]
  set inst [$block findInst [file dirname $pin_name]]
  if {$inst eq "NULL"} {
    return ""
  }
  set iterm [$inst findITerm [file tail $pin_name]]
  if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    return ""
  }
  set drivers {}
  foreach term [[$iterm getNet] getITerms] {
    if {[$term isOutputSignal]} {
      lappend drivers $term
    }
  }
  if {[llength $drivers] != 1 || [llength [[$iterm getNet] getBTerms]]} {
    return ""
  }
  return [list $iterm [lindex $drivers 0]]
}
set extracted_slew_pins {}
foreach pin_name [slew_miss_loads] {
  set pair [load_driver $pin_name]
  if {$pair eq ""} {
    puts "hold: slew miss at $pin_name is not a load with one cell driver, left to repair_design"
    continue
  }
  dict set extracted_slew_pins $pin_name [[[lindex $pair 1] getInst] getName]
}
if {!$hold_misses && !$slew_misses} {
  file copy -force $build_dir/6_3_eco.odb $build_dir/6_4_hold.odb
  file delete $build_dir/6_4_hold.before.spef
  puts "hold: no hold or slew miss, wrote $build_dir/6_4_hold.odb unpatched"
  exit
}

# Record every net's pins and where they sit
source flow/common/eco_wires.tcl
set pins_before [net_pins $block]

# Hold every placed cell where it is
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# Repair hold with the kit's hold cells
# The platform bars every *xp* cell; the repair alone may use the HB cells.
# The margin is small because the layout is extracted: it only covers the
# rounding between the flow's two-corner session and sign-off's one corner.
# Setup keeps 10 ps, as in the swap ECO.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.15
global_route -start_incremental
est::set_parasitics_src placement
set cells_before [llength [$block getInsts]]
repair_design

# Split the routed wires that still break the slew limit
# repair_design judges wires from placement, and a routed net that runs
# along two sides of its box on low metal can break the limit although its
# estimate passes: in the first build of this stage, scan_in[3]'s feed into
# u_slice0 ran 190 um from the west end through the center channel, with
# 31.2 fF of wire behind a BUFx16f, and read 326.9 ps at SS against 320 ps.
# Each load pin that the extracted wires put over the limit, and whose net
# repair_design left alone, gets a buffer halfway along the two-leg path
# from its driver. Of the two legs' orders, the one whose halfway point lies
# off every slice is taken; move_off_slices in join_fences handles the rest.
proc halfway_location {block x1 y1 x2 y2} {
  set half [expr {(abs($x2 - $x1) + abs($y2 - $y1)) / 2}]
  set options {}
  foreach first {vertical horizontal} {
    if {$first eq "vertical"} {
      set leg [expr {abs($y2 - $y1)}]
      if {$half <= $leg} {
        set point [list $x1 [expr {$y1 + ($y2 > $y1 ? $half : -$half)}]]
      } else {
        set point [list [expr {$x1 + ($x2 > $x1 ? $half - $leg : $leg - $half)}] $y2]
      }
    } else {
      set leg [expr {abs($x2 - $x1)}]
      if {$half <= $leg} {
        set point [list [expr {$x1 + ($x2 > $x1 ? $half : -$half)}] $y1]
      } else {
        set point [list $x2 [expr {$y1 + ($y2 > $y1 ? $half - $leg : $leg - $half)}]]
      }
    }
    lassign $point x y
    set inside 0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[[$inst getMaster] isBlock] && $x >= [$box xMin] && $x <= [$box xMax]
          && $y >= [$box yMin] && $y <= [$box yMax]} {
        set inside 1
      }
    }
    if {!$inside} {
      return $point
    }
    lappend options $point
  }
  return [lindex $options 0]
}
set split_loads 0
dict for {pin_name driver_name} $extracted_slew_pins {
  set pair [load_driver $pin_name]
  if {$pair eq "" || [[[lindex $pair 1] getInst] getName] ne $driver_name} {
    puts "hold: slew miss at $pin_name was on a net that repair_design changed"
    continue
  }
  lassign $pair iterm driver
  lassign [$driver getAvgXY] found x1 y1
  lassign [$iterm getAvgXY] found x2 y2
  set dbu [$block getDbUnitsPerMicron]
  lassign [halfway_location $block $x1 $y1 $x2 $y2] x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $pin_name] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name split_slew_$split_loads -net_name split_slew_net_$split_loads
  puts "hold: split the wire to $pin_name at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) um"
  incr split_loads
}
puts "hold: $split_loads routed wires split for slew"
set design_cells [expr {[llength [$block getInsts]] - $cells_before}]
set cells_before [llength [$block getInsts]]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 3 -setup_margin 10 -max_buffer_percent 1
set_dont_use $hold_cells
set added [expr {[llength [$block getInsts]] - $cells_before}]
puts "hold: slew repair added $design_cells cells, hold repair $added"

# Legalize the new cells among the held ones
join_fences hold
detailed_placement -max_displacement {2000 400}
foreach inst $held {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect

# Take the wires off every net whose pins changed or moved
set changed_nets [destroy_changed_wires $block $pins_before]
puts "hold: [llength $changed_nets] nets to route again"

# Route the changed nets among the held wires
global_route -end_incremental -congestion_report_file $report_dir/6_4_hold.congestion.rpt -allow_congestion
set start [clock seconds]
set routed [route_changed_nets $block $changed_nets $build_dir/6_4_hold.scratch $route_threads \
  $report_dir/6_4_hold.drc.rpt {-droute_end_iter 30 -verbose 1}]
puts "hold: $routed nets routed in [expr {[clock seconds] - $start}] s"
set channel [open $report_dir/6_4_hold.drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "hold: $markers DRC markers"
if {$markers} {
  write_db $build_dir/6_4_hold.failed.odb
  error "hold: the router left $markers DRC markers, listed in $report_dir/6_4_hold.drc.rpt"
}
write_db $build_dir/6_4_hold.odb
puts "hold: wrote $build_dir/6_4_hold.odb"

# Time the patched top on fresh parasitics
define_process_corner -ext_model_index 0 rc
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/6_4_hold.after.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/6_4_hold.after.spef
}
lassign [timing_summary] after hold_misses
set slew_misses [sta::max_slew_violation_count]
puts "hold: after, $hold_misses hold and $slew_misses slew misses"
if {$slew_misses} {
  report_check_types -max_slew -violators -digits 1
  file delete $build_dir/6_4_hold.before.spef $build_dir/6_4_hold.after.spef
  file rename -force $build_dir/6_4_hold.odb $build_dir/6_4_hold.failed.odb
  error "hold: $slew_misses pins over the slew limit on the extracted wires"
}

file delete $build_dir/6_4_hold.before.spef $build_dir/6_4_hold.after.spef
