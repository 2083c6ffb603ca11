# Slice timing ECO

source flow/common/platform.tcl
source flow/slice/settings.tcl
source flow/common/checks.tcl

# Take the thread count from ECO_THREADS when it is set
set eco_threads $route_threads
if {[info exists ::env(ECO_THREADS)]} {
    set eco_threads $::env(ECO_THREADS)
}
set_thread_count $eco_threads
puts "eco: $design"

# The stage runs as two sessions. Extraction rewrites the routed wires in
# memory and drops the router's patches, so the patch session reads the
# routed database afresh and takes the parasitics from the first session's
# SPEF.
set eco_step patch
if {[info exists ::env(ECO_STEP)]} {
    set eco_step $::env(ECO_STEP)
}

# Extract the routed wires
# The kit's rules hold one process corner, which serves both timing corners.
if {$eco_step eq "extract"} {
    read_db $build_dir/6_route.odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $build_dir/6_3_eco.before.spef
    puts "eco: wrote $build_dir/6_3_eco.before.spef"
    exit
}

# Read the routed slice at SS and FF
read_db $build_dir/6_route.odb
define_corners ss ff
read_corner_libraries ss ss
read_corner_libraries ff ff
set_dont_use $dont_use_cells
source $layer_rc_tcl
set block [ord::get_db_block]
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/6_3_eco.before.spef
}
set ::clock_tree_built 1
read_constraints $func_sdc

# Estimate the nets that the repair changes
# read_spef leaves the resizer without a parasitics source (EST-0027), so it
# timed each net that it changed with no wire at all and sized its buffers
# for that. With placement as the source, untouched nets keep their
# extracted values and changed nets get Steiner estimates. Their wire RC is
# raised by half because the slice's long routed nets run about 1.6 times
# their Steiner length.
est::set_parasitics_src placement
set_wire_rc -signal -resistance [expr {1.5 * 3.23151e-2}] -capacitance [expr {1.5 * 1.73323e-1}]

# Judge setup with scan_en at its functional value, as sign-off's
# functional mode holds it at 0, and hold with it free, so that the hold
# summary also holds the scan_en paths that sign-off's shift mode times.
proc timing_summary {} {
    set_case_analysis 0 [get_ports scan_en]
    set lines [slack_summary ss max]
    set setup_misses [sta::endpoint_violation_count max]
    unset_case_analysis [get_ports scan_en]
    set lines [concat $lines [slack_summary ss min] [slack_summary ff min]]
    set hold_misses [sta::endpoint_violation_count min]
    return [list $lines $setup_misses $hold_misses]
}
lassign [timing_summary] before setup_misses hold_misses
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $report_dir/6_3_eco.electrical_before.rpt
foreach line $before {
    puts "eco: before $line"
}

# Pass the database on untouched when nothing is left to patch
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
puts "eco: $slew_misses slew, $capacitance_misses capacitance, $setup_misses setup and $hold_misses hold misses"
# SLICE_ECO=0 turns the patch off and passes the misses on.
set patch_enabled [expr {![info exists ::env(SLICE_ECO)] || $::env(SLICE_ECO) ne "0"}]
if {!$patch_enabled} {
    puts "eco: WARNING patching is off (SLICE_ECO=0), the misses above stay"
}
if {!$patch_enabled || $slew_misses + $capacitance_misses + $setup_misses + $hold_misses == 0} {
    file copy -force $build_dir/6_route.odb $build_dir/6_3_eco.odb
    file copy -force $report_dir/6_3_eco.electrical_before.rpt $report_dir/6_3_eco.electrical.rpt
    set report [open $report_dir/6_3_eco.timing.rpt w]
    puts $report [join $before \n]
    puts $report [expr {$patch_enabled ? "no patch needed" : "patching off"}]
    close $report
    file delete $build_dir/6_3_eco.before.spef
    puts "eco: wrote $build_dir/6_3_eco.odb unpatched"
    exit
}

# Record every net's pins and where they sit
source flow/common/eco_wires.tcl
set pins_before [net_pins $block]

# Hold every placed cell where it is
# Only new and resized cells may move when the rows are legalized.
set held {}
set held_masters [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
        dict set held_masters [$inst getName] [[$inst getMaster] getName]
    }
}

# Repair slew, setup at SS, then hold at both corners
# The hold margin covers the few picoseconds by which hold inside the slice
# reads worse in flat timing with the top than it does alone.
global_route -start_incremental
set cells_before [llength [$block getInsts]]
repair_design -slew_margin $slew_margin
set design_cells [expr {[llength [$block getInsts]] - $cells_before}]
set cells_before [llength [$block getInsts]]
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_last_gasp
unset_case_analysis [get_ports scan_en]
set setup_cells [expr {[llength [$block getInsts]] - $cells_before}]
set hold_cells [repair_hold $eco_hold_margin 5 0]
puts "eco: repair_design added $design_cells cells, setup repair $setup_cells, hold repair $hold_cells"

# Legalize the new and resized cells among the held ones
set resized 0
foreach inst $held {
    if {[[$inst getMaster] getName] ne [dict get $held_masters [$inst getName]]} {
        $inst setPlacementStatus PLACED
        incr resized
    }
}
puts "eco: $resized cells resized"
detailed_placement
foreach inst $held {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
global_connect
check_supply

# Take the wires off every net whose pins changed or moved
set changed_nets [destroy_changed_wires $block $pins_before]
puts "eco: [llength $changed_nets] nets to route again"

# Route the changed nets among the held wires
# The slice routes on the whole die unless told otherwise. Its timing ECO
# touches nets all over the slice, so a scratch window spans 238 of its 288
# gcell columns and saves nothing, and the router does not check corner and
# end-of-line spacing against the wires that a scratch session holds as
# special nets (record ECO routing in scratch sessions).
if {![info exists ::env(ECO_ROUTE_MODE)]} {
    set ::env(ECO_ROUTE_MODE) full
}
global_route -end_incremental -congestion_report_file $report_dir/6_3_eco.congestion.rpt
set start [clock seconds]
set routed [route_changed_nets $block $changed_nets $build_dir/6_3_eco.scratch $eco_threads \
    $report_dir/6_3_eco.drc.rpt {-verbose 1}]
puts "eco: $routed nets routed in [expr {[clock seconds] - $start}] s"
set channel [open $report_dir/6_3_eco.drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "eco: $markers DRC markers"
if {$markers} {
    write_db $build_dir/6_3_eco.failed.odb
    error "eco: the router left $markers DRC markers, listed in $report_dir/6_3_eco.drc.rpt"
}
write_db $build_dir/6_3_eco.odb
puts "eco: wrote $build_dir/6_3_eco.odb"

# Time the patched slice on fresh parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/6_3_eco.after.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/6_3_eco.after.spef
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $report_dir/6_3_eco.electrical.rpt
puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses after"
set report [open $report_dir/6_3_eco.timing.rpt w]
lassign [timing_summary] after setup_misses hold_misses
foreach line $after {
    puts $report $line
    puts "eco: after $line"
}
puts $report "cells added: repair_design $design_cells, setup $setup_cells, hold $hold_cells"
close $report
file delete $build_dir/6_3_eco.before.spef $build_dir/6_3_eco.after.spef
