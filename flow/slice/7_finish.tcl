# Slice finish

source flow/common/platform.tcl
source flow/slice/settings.tcl
source flow/common/checks.tcl
set_thread_count 4
puts "finish: $design"

# Read the patched slice at all three corners
read_db $build_dir/6_3_eco.odb
define_corners ss tt ff
foreach corner {ss tt ff} {
    read_corner_libraries $corner $corner
}
source $layer_rc_tcl
set block [ord::get_db_block]

# Fill every row
# Taps stay where they are. Decaps go in first, plain fillers close the gaps.
set fill_before [llength [$block getInsts]]
filler_placement $filler_masters
puts "finish: placed [expr {[llength [$block getInsts]] - $fill_before}] filler and decap cells"
check_placement -verbose
global_connect
check_supply
check_macros

# Write the database, DEF and netlist
# These come before extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
set physical_only [concat $tap_master $filler_masters]
write_verilog -remove_cells $physical_only $build_dir/final.v
puts "finish: wrote final.odb, final.def and final.v"

# Extract parasitics
# The kit's rules hold one process corner, so every timing corner gets the
# same extraction under its own name.
define_process_corner -ext_model_index 0 X
set start [clock seconds]
extract_parasitics -ext_model_file $rcx_rules
puts "finish: extraction took [expr {[clock seconds] - $start}] s"
write_spef $build_dir/final.spef
foreach corner {ss tt ff} {
    file copy -force $build_dir/final.spef $build_dir/final_$corner.spef
    read_spef -corner $corner $build_dir/final_$corner.spef
}

# Time the extracted slice
set ::clock_tree_built 1
read_constraints $func_sdc
# Hold scan_en at 0 again, as sign-off's functional mode does
set_case_analysis 0 [get_ports scan_en]
check_timing_setup $report_dir/7_final.check_setup.rpt
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 \
    > $report_dir/7_final.paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -digits 1 > $report_dir/7_final.hold.rpt
report_clock_skew -setup -digits 1 > $report_dir/7_final.skew.rpt
report_clock_skew -hold -digits 1 >> $report_dir/7_final.skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $report_dir/7_final.electrical.rpt
set summary [concat [slack_summary ss max] [slack_summary tt max] [slack_summary ss min] [slack_summary tt min] \
    [slack_summary ff min]]
foreach corner {ss tt ff} {
    lappend summary [format "mean clock arrival at %s %.1f ps" $corner [mean_clock_arrival core_clk $corner]]
}

# Report cells, area and utilization
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] in $filler_masters} {
        set fill_area [expr {$fill_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
lappend summary [format "cells      %d with taps (%.1f um2), SLVT %.1f %%" $cells $cell_area [expr {100.0 * $slvt / $cells}]]
lappend summary [format "utilization %.1f %% of the core with macros, %.1f %% filled" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {100.0 * ($cell_area + $macro_area + $fill_area) / $core_area}]]

set report [open $report_dir/7_final.timing.rpt w]
foreach line $summary {
    puts $report $line
    puts "finish: $line"
}
close $report
