# Placed netlist and parasitics

source flow/common/platform.tcl
set database $::env(DATABASE)
set netlist $::env(NETLIST)
set spef $::env(SPEF)
puts "placed views: $database"

# Read the placed design
read_db $database
read_corner_libraries ss
source $layer_rc_tcl

# Write the netlist and estimated wires
# Taps and other cells without signal pins have no Liberty and stay out.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach pin [$master getMTerms] {
            incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $netlist
puts "placed views: wrote $netlist"
estimate_parasitics -placement -spef_file $spef
puts "placed views: wrote $spef"
