# Timing of a patched slice

source flow/common/platform.tcl
source flow/slice/settings.tcl
source flow/common/checks.tcl
set db_file $::env(ECO_TIMING_DB)
set mode $::env(ECO_TIMING_MODE)
set spef_file [file rootname $db_file].spef
set report_file [file rootname $db_file].$mode.timing.rpt
set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 2}]
puts "eco timing: $db_file in $mode mode"

# Read the layout at SS and FF
read_db $db_file
define_corners ss ff
read_corner_libraries ss ss
read_corner_libraries ff ff
source $layer_rc_tcl

# Extract once and share the SPEF between modes
# The kit's rules hold one process corner, which serves both timing corners.
if {![file exists $spef_file] || [file mtime $spef_file] < [file mtime $db_file]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef_file
}
foreach corner {ss ff} {
    read_spef -corner $corner $spef_file
}

# Read the mode's constraints
# read_constraints frees scan_en for the flow's repair, so functional mode
# holds it at 0 again, as sign-off does. Shift mode times it free.
set ::clock_tree_built 1
read_constraints constraints/$design/$mode.sdc
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# Report the worst paths and the slack summary
set summary [concat [slack_summary ss max] [slack_summary ss min] [slack_summary ff min]]
report_checks -path_delay max -scenes ss -group_path_count 5 -digits 1 > [file rootname $db_file].$mode.setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 > [file rootname $db_file].$mode.hold.rpt
set channel [open $report_file w]
foreach line $summary {
    puts $channel $line
    puts "eco timing: $line"
}
close $channel
