# Stage checks

# Read an SDC and stop on any warning, such as a name that matches nothing
#
# The flow frees scan_en, which the functional constraints hold at 0, so that
# hold repair also sees the shift paths. Setup repair holds it again.
proc read_constraints {sdc_file} {
    utl::teeStringBegin
    read_sdc $sdc_file
    set messages [utl::teeStringEnd]
    if {[regexp {WARNING|ERROR} $messages]} {
        error "$sdc_file does not read cleanly"
    }
    if {[llength [get_ports -quiet scan_en]]} {
        unset_case_analysis [get_ports scan_en]
    }
}

# Stop on unconstrained endpoints, unclocked registers and loops
# Before stitching, the open SI pins of scan flops are the only endpoints
# that may lack a constraint.
proc check_timing_setup {report_file {allow_open_scan_inputs 0}} {
    check_setup -verbose > $report_file
    set channel [open $report_file]
    set lines [split [read $channel] \n]
    close $channel
    set problems {}
    foreach line $lines {
        set text [string trim $line]
        if {$text eq ""} continue
        if {$allow_open_scan_inputs && ([string match */SI $text] || [string match {*unconstrained endpoints*} $text])} continue
        lappend problems $text
    }
    if {[llength $problems]} {
        puts [join [lrange $problems 0 20] \n]
        error "check_setup found [llength $problems] problems, listed in $report_file"
    }
    puts "check: check_setup clean"
}

# Stop on a macro that is unplaced, outside the core, off the grid or overlapping
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is not fixed"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            error "macro $name is off the manufacturing grid"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                error "macro $name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set count [expr {[llength $boxes] / 2}]
    puts "check: $count macros fixed, inside the core and apart"
    return $count
}

# Stop on an unconnected supply pin or a broken supply net
# Before legalization only the grid itself is traced, since cells are off rows.
proc check_supply {{grid_only 0}} {
    set unconnected 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr unconnected
                puts "check: unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {$unconnected} {
        error "$unconnected supply pins are unconnected"
    }
    foreach net {VDD VSS} {
        if {$grid_only} {
            check_power_grid -net $net -floorplanning
        } else {
            check_power_grid -net $net
        }
    }
    puts "check: supply pins connected, VDD and VSS grids whole"
}

# Summarize setup or hold slack of each clock at one corner
proc slack_summary {corner path_delay} {
    set lines {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set worst [find_timing_paths -path_group $name -path_delay $path_delay -scenes $corner -group_path_count 1]
        if {![llength $worst]} {
            lappend lines [format "%-4s %-5s %-10s no paths" $corner $path_delay $name]
            continue
        }
        # Take the slack now, because the next search frees the path
        set wns [get_property $worst slack]
        set tns 0.0
        set failing 0
        foreach path [find_timing_paths -path_group $name -path_delay $path_delay -scenes $corner -slack_max 0 \
                          -group_path_count 100000 -endpoint_path_count 1] {
            set tns [expr {$tns + [get_property $path slack]}]
            incr failing
        }
        lappend lines [format "%-4s %-5s %-10s WNS %8.1f ps  TNS %10.1f ps  %d failing endpoints" \
            $corner [expr {$path_delay eq "max" ? "setup" : "hold"}] $name $wns $tns $failing]
    }
    return $lines
}
