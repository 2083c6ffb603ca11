# Slice power grid

source flow/common/platform.tcl
source flow/slice/settings.tcl
source flow/common/checks.tcl
set_thread_count 4
puts "pdn: $design"

# Read the floorplan
read_db $build_dir/2_floorplan.odb
read_corner_libraries ss

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the core grid
# The M6 straps are the slice's supply pins. They start above the M6 band,
# which belongs to the top, and M5 carries the supply down through the band.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset $m5_strap_offset

# Start the M6 straps 1 um above the band
set m6_offset [expr {$m6_band_height - $core_margin_y + 1.0}]
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $m6_strap_pitch -offset $m6_offset

# Connect the layers
add_pdn_connect -grid core -layers {M1 M2}
# Keep each rail's via stack to two cuts across the wide M5 strap. A stack
# as wide as the strap blocks a dozen M3 tracks at every rail, and the
# router left 36 shorts and spacing faults on M3 around them.
add_pdn_connect -grid core -layers {M2 M5} -max_columns 2 -max_rows 2
add_pdn_connect -grid core -layers {M5 M6}

# Define the macro grid
# The macros' supply pins are M4 rails, reached by the core's M5 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_master \
    -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid macros -layers {M4 M5}

# Build the grid
pdngen

# Check the supply and the macros
check_supply
check_macros

write_db $build_dir/3_pdn.odb
puts "pdn: wrote $build_dir/3_pdn.odb"
