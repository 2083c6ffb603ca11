# Engine power grid

source flow/top/setup.tcl
puts "pdn: $design"

read_physical_views
read_timing_views
read_db $build_dir/2_floorplan.odb
read_constraints constraints/$design/func.sdc

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Block the slices' M6 band while the grid is built
# The band is the part of each slice between its M6 supply pins and its port
# edge, and it belongs to the top's signal buses. The blockage reaches 0.864 um
# past each side because pdngen ends a strap slightly inside a blockage.
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set band_blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set lowest [$master getHeight]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] eq $m6} {
          set lowest [expr {min($lowest, [$shape yMin])}]
        }
      }
    }
  }
  set box [$inst getBBox]
  set reach [expr {round(0.864 * [$block getDbUnitsPerMicron])}]
  set west [expr {[$box xMin] - $reach}]
  set east [expr {[$box xMax] + $reach}]
  if {[$inst getOrient] eq "MX"} {
    set band [list $west [expr {[$box yMax] - $lowest}] $east [$box yMax]]
  } else {
    set band [list $west [$box yMin] $east [expr {[$box yMin] + $lowest}]]
  }
  lappend band_blocks [odb::dbObstruction_create $block $m6 {*}$band]
}

# Find the slice rows, the channel and the outer strips
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_south [expr {[$core yMin] / double($unit)}]
set core_north [expr {[$core yMax] / double($unit)}]
set south_row_bottom $core_north
set south_row_top $core_south
set north_row_bottom $core_north
set north_row_top $core_south
set slices_east 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set bottom [expr {[$box yMin] / double($unit)}]
  set top [expr {[$box yMax] / double($unit)}]
  if {[$inst getOrient] eq "MX"} {
    set south_row_bottom [expr {min($south_row_bottom, $bottom)}]
    set south_row_top [expr {max($south_row_top, $top)}]
  } else {
    set north_row_bottom [expr {min($north_row_bottom, $bottom)}]
    set north_row_top [expr {max($north_row_top, $top)}]
  }
  set slices_east [expr {max($slices_east, [$box xMax] / double($unit))}]
}
set centre_line [expr {($south_row_top + $north_row_bottom) / 2}]
puts [format "pdn: channel %.2f to %.2f um, centre line %.2f um" $south_row_top $north_row_bottom $centre_line]

# Cell rails and local straps
# M5 and M6 straps serve the top's own cells and stop at the slices, so the
# slices' M6 band stays free for the top's signals.
set m5_pitch 10.8
set m5_offset 1.5
set m6_pitch 10.8
set m6_offset 1.5
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset

# Halve the M5 pitch east of the last slice column
# The record stream's output buffers stand in the corners beside the east
# end, about 15 uA on each um of rail. The M1 and M2 rails then drop
# r i L^2 / 8 between M5 straps, 8 mV at 10.8 um and 2 mV at 5.4 um.
set core_west [expr {[$core xMin] / double($unit)}]
set core_east [expr {[$core xMax] / double($unit)}]
set m5_start [expr {$m5_offset + $m5_pitch / 2}]
while {$core_west + $m5_start < $slices_east - 1.5 * $m5_pitch} {
  set m5_start [expr {$m5_start + $m5_pitch}]
}
set m5_pair [expr {2 * 0.12 + 0.072}]
set m5_count [expr {int(($core_east - $m5_pair - $core_west - $m5_start) / $m5_pitch) + 1}]
puts [format "pdn: %d more M5 pairs from %.2f um" $m5_count [expr {$core_west + $m5_start}]]
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_start \
  -number_of_straps $m5_count

# Add M6 pairs where a strip's rows hang from one pair
# An M5 run fed from one end drops r i L^2 / 2, and a run between two pairs
# r i L^2 / 8. Where the run from a strip's edge to its nearest M6 pair is
# longer than half the pitch, it drops more than a run between pairs, so a
# pair is added a third of the way from that edge to the nearest pair, where
# both new runs drop alike. A strip with no pair takes one in its middle.
# With one pair 3.9 um below the channel's north edge, the channel's south
# half dropped 7 mV down its M5 straps.
foreach {low high} [list $core_south $south_row_bottom $south_row_top $north_row_bottom $north_row_top $core_north] {
  set pairs {}
  for {set centre [expr {$core_south + $m6_offset}]} {$centre < $high} {set centre [expr {$centre + $m6_pitch}]} {
    if {$centre > $low} {
      lappend pairs $centre
    }
  }
  set added {}
  if {![llength $pairs]} {
    lappend added [expr {($low + $high) / 2}]
  } else {
    set nearest_low [lindex $pairs 0]
    set nearest_high [lindex $pairs end]
    if {$nearest_low - $low > $m6_pitch / 2} {
      lappend added [expr {(2 * $low + $nearest_low) / 3}]
    }
    if {$high - $nearest_high > $m6_pitch / 2} {
      lappend added [expr {(2 * $high + $nearest_high) / 3}]
    }
  }
  if {![llength $added]} {
    set added_text none
  } else {
    set added_text [join [lmap y $added {format %.2f $y}] " "]
  }
  puts [format "pdn: %.2f to %.2f um, M6 pairs at %s, added at %s" $low $high \
    [join [lmap y $pairs {format %.2f $y}] " "] $added_text]
  foreach y $added {
    add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch \
      -offset [format %.3f [expr {$y - $core_south}]] -number_of_straps 1
  }
}

# Mesh over everything
# M8 and M9 carry about 0.35 ohm a square, so each rail covers 30% of them.
# The south row is the north row flipped about x. M8 straps therefore sit at
# multiples of 2.7 um from the channel's centre line, so that each rail's M8
# is its own mirror image and the flipped slices meet the same mesh as the
# others. M7 crosses the slices and gives each a via array wherever it
# crosses one of the slice's M6 straps.
set mesh_pitch 5.4
set m8_offset [expr {fmod($centre_line - $core_south, $mesh_pitch / 2)}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.448 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch $mesh_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch $mesh_pitch -offset 10.8

# Vias between layers
# The cut pitches keep V6 and V8 arrays at the deck's spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Slice straps to M7
define_pdn_grid -name slice -voltage_domains CORE -macro -cells fcm_slice -halo {0 0 0 0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# Free the band again
foreach obstruction $band_blocks {
  odb::dbObstruction_destroy $obstruction
}

# Check every supply pin reaches the grid
check_supply_pins pdn
foreach net {VDD VSS} {
  check_power_grid -net $net
  puts "pdn: $net grid connected"
}

check_slices pdn
check_constraints pdn
write_db $build_dir/3_pdn.odb
puts "pdn: wrote $build_dir/3_pdn.odb"
