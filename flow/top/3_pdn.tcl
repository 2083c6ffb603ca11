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

# Cell rails and local straps
# M5 and M6 straps serve the top's own cells and stop at the slices, so the
# slices' M6 band stays free for the top's signals.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5

# Mesh over everything
# M8 and M9 carry about 0.35 ohm a square, so each rail covers 30% of them,
# at the widest strap and spacing that the deck allows at this pitch. The
# denser M7 gives each slice twice the vias onto its M6 straps.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.448 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 5.4
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 10.8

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
