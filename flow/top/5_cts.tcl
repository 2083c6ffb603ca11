# Engine clock tree

source flow/top/setup.tcl
puts "cts: $design"

# Read the placement at SS and FF
read_db $build_dir/4_place.odb
read_timing_views {ss ff}
set_dont_use $dont_use_cells
source $layer_rc_tcl
read_constraints constraints/$design/func.sdc

# Estimate clock wires on M5
# The platform's clock figure (51 ohm/um) is far above M5, where the trunks
# along the center channel are routed.
set_wire_rc -clock -layer M5

# Read the slice's insertion delay
foreach corner {ss ff} {
  lassign [slice_insertion $corner] insertion earliest latest first_output
  dict set slice_latency $corner $insertion
  puts [format "cts: slice model at %s, clock tree %.1f to %.1f ps, insertion %.1f ps, first clock-to-output %.1f ps" \
    $corner $earliest $latest $insertion $first_output]
}

# Take the slice clock pins off the clock net
# The builder would put them on a macro tree with the clock gates, balanced
# apart from the registers, so they are hung on the built tree instead.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set slice_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend slice_pins $iterm
  }
}
foreach iterm $slice_pins {
  $iterm disconnect
}
puts "cts: took [llength $slice_pins] slice clock pins off [$clock_net getName]"

# Build the register trees
set cts_root_buffer BUFx12_ASAP7_75t_R
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set cells_before [llength [$block getInsts]]
set start [clock seconds]
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
puts "cts: clock_tree_synthesis took [expr {[clock seconds] - $start}] s, [expr {[llength [$block getInsts]] - $cells_before}] cells"
join_fences cts
detailed_placement -max_displacement {2000 400}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the core clock's rising arrival at a pin, midway between early and late
# The worst-slack search brings the arrivals up to date first.
proc clock_arrival_at {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $times core_clk $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times core_clk $corner]]
}

# Hang each slice on the tree
# A slice's registers must see the clock with the top's registers, so its pin
# is fed that much earlier than their mean arrival. Each slice gets a buffer
# beside its pin, fed from the tree buffer nearby whose arrival comes closest
# once the new stage is added. The stage is taken as 40 ps plus 0.5 ps per um
# of wire at SS, and a second pass corrects by what the first one missed.
set unit [$block getDbUnitsPerMicron]
set reach 200.0
set tree_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
    lappend tree_buffers $inst
  }
}
set mean [mean_clock_arrival core_clk ss]
set target [expr {$mean - [dict get $slice_latency ss]}]
puts [format "cts: register mean arrival at ss %.1f ps, slice pins wanted at %.1f ps" $mean $target]
set candidates {}
foreach inst $tree_buffers {
  set arrival [clock_arrival_at [$inst getName]/Y ss]
  if {$arrival ne ""} {
    lassign [[$inst findITerm Y] getAvgXY] found x y
    lappend candidates [list $inst $x $y $arrival]
  }
}
set master [[ord::get_db] findMaster $cts_root_buffer]
set correction [dict create]
foreach pass {1 2} {
  foreach iterm $slice_pins {
    set slice [[$iterm getInst] getName]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set wanted [expr {$target - ([dict exists $correction $slice] ? [dict get $correction $slice] : 0.0)}]
    set best ""
    set best_error 1e9
    foreach candidate $candidates {
      lassign $candidate inst x y arrival
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($unit)}]
      if {$distance > $reach} {
        continue
      }
      set error [expr {abs($arrival + 40.0 + 0.5 * $distance - $wanted)}]
      if {$error < $best_error} {
        set best $inst
        set best_error $error
      }
    }
    if {$best eq ""} {
      error "cts: no tree buffer within $reach um of $slice/clk"
    }
    set name ${slice}_clock_buffer
    set buffer [$block findInst $name]
    if {$buffer eq "NULL"} {
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${slice}_clock]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      $iterm connect $net
    } else {
      [$buffer findITerm A] disconnect
    }
    [$buffer findITerm A] connect [[$best findITerm Y] getNet]

    # Place the buffer in the channel in front of the pin
    set step [expr {round(1.0 * $unit)}]
    set buffer_y [expr {[[$iterm getInst] getOrient] eq "MX" ? $pin_y + $step : $pin_y - $step - [$master getHeight]}]
    $buffer setLocation [expr {$pin_x - [$master getWidth] / 2}] $buffer_y
    $buffer setPlacementStatus PLACED
  }
  join_fences cts
  detailed_placement -max_displacement {2000 400}
  estimate_parasitics -placement
  foreach iterm $slice_pins {
    set slice [[$iterm getInst] getName]
    set offset [expr {[clock_arrival_at $slice/clk ss] - $target}]
    dict set correction $slice [expr {([dict exists $correction $slice] ? [dict get $correction $slice] : 0.0) + $offset}]
    puts [format "cts: pass %d, %s fed from %s, %+.1f ps from its target" $pass $slice \
      [[[[$block findInst ${slice}_clock_buffer] findITerm A] getNet] getName] $offset]
  }
}

# Time the built tree
# The port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints constraints/$design/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
check_constraints cts
clock_slack cts ss max
clock_slack cts ss min
clock_slack cts ff min

# Repair setup with scan_en at its functional value
# Sign-off holds scan_en low in func and times shift at 10 ns, so the shift
# enable's own paths are left out of setup repair. Hold repair below sees
# them again.
set_case_analysis 0 [get_ports scan_en]
set start [clock seconds]
repair_timing -setup -skip_last_gasp -repair_tns 100
puts "cts: setup repair took [expr {[clock seconds] - $start}] s"
unset_case_analysis [get_ports scan_en]

# Repair hold at both corners
# The margin covers the gap between estimated and extracted wires.
set hold_margin 15
set cells_before [llength [$block getInsts]]
set start [clock seconds]
# A repair that runs out of its buffer allowance leaves the rest of the
# misses in the report below rather than stopping the stage.
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 4} message]} {
  puts "cts: hold repair stopped early, $message"
}
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]
puts "cts: hold repair took [expr {[clock seconds] - $start}] s, $hold_buffers buffers"

# Legalize with the station fences kept
join_fences cts
detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Connect new cells to the supplies
global_connect
check_supply_pins cts
check_slices cts
check_constraints cts

# Report skew and the slices' alignment
report_clock_skew -setup -digits 1 > $report_dir/5_cts.skew.rpt
report_clock_skew -hold -digits 1 >> $report_dir/5_cts.skew.rpt
report_clock_skew -setup -include_internal_latency -digits 1 >> $report_dir/5_cts.skew.rpt
report_clock_latency -digits 1 > $report_dir/5_cts.latency.rpt
set alignment [open $report_dir/5_cts.slices.rpt w]
puts $alignment "corner  slice      pin arrival  insertion  registers at  register mean  offset"
foreach corner {ss ff} {
  set mean [mean_clock_arrival core_clk $corner]
  foreach iterm $slice_pins {
    set slice [[$iterm getInst] getName]
    set arrival [clock_arrival_at $slice/clk $corner]
    set inside [expr {$arrival + [dict get $slice_latency $corner]}]
    set line [format "%-7s %-10s %8.1f ps %8.1f ps %9.1f ps %10.1f ps %+7.1f ps" $corner $slice $arrival \
      [dict get $slice_latency $corner] $inside $mean [expr {$inside - $mean}]]
    puts $alignment $line
    puts "cts: $line"
  }
}
close $alignment

# Report timing
set_case_analysis 0 [get_ports scan_en]
set summary [clock_slack cts ss max]
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -format end > $report_dir/5_cts.paths.rpt
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $report_dir/5_cts.paths.rpt
unset_case_analysis [get_ports scan_en]
set summary [concat $summary [clock_slack cts ss min] [clock_slack cts ff min]]
report_checks -path_delay min -scenes ff -group_path_count 20 -digits 1 > $report_dir/5_cts.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_cts.drv.rpt
lappend summary "hold buffers $hold_buffers"
lappend summary "cells [llength [$block getInsts]]"
set report [open $report_dir/5_cts.timing.rpt w]
puts $report [join $summary \n]
close $report
report_cell_areas cts $report_dir/5_cts.cells.rpt

write_db $build_dir/5_cts.odb
puts "cts: wrote $build_dir/5_cts.odb"
