# Hold cell census

source flow/common/platform.tcl
set level $::env(LEVEL)
set out $::env(OUT)
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "none"}]
file mkdir [file dirname $out]

if {$level eq "top"} {
    source flow/top/setup.tcl
    set_thread_count 4
    read_db $::env(DESIGN_DB)
    if {$parasitics ne "none"} {
        read_timing_views {ss ff}
    }
    set sdc constraints/fcm_engine/func.sdc
    set chain_count 5
} else {
    source flow/slice/settings.tcl
    source flow/common/checks.tcl
    set_thread_count 4
    read_db $::env(DESIGN_DB)
    if {$parasitics ne "none"} {
        define_corners ss ff
        read_corner_libraries ss ss
        read_corner_libraries ff ff
    }
    set sdc $func_sdc
    set chain_count $scan_chain_count
}
set block [ord::get_db_block]

proc is_hold_cell {inst} {
    return [regexp {(^|/)hold\d+$} [$inst getName]]
}
proc is_buffer {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match BUF* $name] || [string match HB* $name] || [string match INV* $name]}]
}

# The kind of endpoint that a load pin is
proc load_kind {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return [expr {[string match fakeregfile* [$master getName]] ? "macro" : "slice"}]
    }
    set name [$master getName]
    if {[string match SDF* $name] || [string match DFF* $name]} {
        switch -- $pin {
            SI { return SI }
            D { return D }
            SE { return SE }
            default { return "flop_$pin" }
        }
    }
    if {[string match ICG* $name]} {
        return "gate_$pin"
    }
    return logic
}

# Loads reached from a net through hold cells, as kinds
# A hold cell in front of logic counts by the endpoints that the logic
# reaches within a few gates, as "D via logic" and so on.
proc hold_loads {net {depth 0}} {
    set kinds {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set kind [load_kind $iterm]
        if {$kind eq "logic" && [is_buffer $inst]} {
            set kind buffer
        }
        if {[is_hold_cell $inst] || $kind eq "buffer" || ($kind eq "logic" && $depth < 6)} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set next [expr {$kind eq "logic" ? $depth + 1 : $depth}]
                    foreach found [hold_loads [$output getNet] $next] {
                        lappend kinds [expr {$kind eq "logic" && ![string match "* via logic" $found] ? "$found via logic" : $found}]
                    }
                }
            }
        } else {
            lappend kinds $kind
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend kinds port
        }
    }
    return $kinds
}

# Count hold cells by kind and by master
set census [dict create]
set masters [dict create]
set hold_insts {}
set cells [open $out.cells.tsv w]
puts $cells "cell\tmaster\tclass\tloads"
foreach inst [$block getInsts] {
    if {![is_hold_cell $inst]} continue
    lappend hold_insts $inst
    dict incr masters [[$inst getMaster] getName]
    set output [$inst findITerm Y]
    set kinds [lsort -unique [hold_loads [$output getNet]]]
    set plain [lsort -unique [lmap kind $kinds {string map {" via logic" ""} $kind}]]
    # One class a cell: shift paths first, then SRAM and slice inputs, ports
    # and functional D pins
    if {$plain eq "SI"} {
        set kind "SI (shift)"
    } elseif {"SI" in $plain} {
        set kind "SI and functional"
    } elseif {"macro" in $plain} {
        set kind "SRAM input"
    } elseif {"slice" in $plain} {
        set kind "slice input"
    } elseif {"port" in $plain} {
        set kind "output port"
    } elseif {$plain eq "D"} {
        set kind "functional D"
    } else {
        set kind "other ([join $plain +])"
    }
    dict incr census $kind
    puts $cells [join [list [$inst getName] [[$inst getMaster] getName] $kind [join $kinds +]] \t]
}
close $cells
set report [open $out.census.txt w]
puts $report "database [file normalize $::env(DESIGN_DB)]"
puts $report "hold cells [llength $hold_insts]"
foreach {kind count} [lsort -stride 2 -integer -index 1 -decreasing $census] {
    puts $report [format "kind %-24s %6d" $kind $count]
}
foreach {master count} $masters {
    puts $report [format "master %-22s %6d" $master $count]
}

# Walk the chains
# From each scan input the chain passes buffers, hold cells and inverters
# to one SI pin, then from that flop's QN to the next.
proc scan_next {net cells_var} {
    upvar $cells_var cells
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [list flop $inst]
        }
        if {[is_buffer $inst] && ![[$inst getMaster] isBlock]} {
            set output [$inst findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            set before $cells
            if {[is_hold_cell $inst]} {
                incr cells
            }
            set found [scan_next [$output getNet] cells]
            if {$found ne ""} {
                return $found
            }
            set cells $before
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return [list port $bterm]
        }
    }
    # A slice's scan input at the top
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]
            && [string match scan_in* [[$iterm getMTerm] getName]]} {
            return [list slice $iterm]
        }
    }
    return ""
}
proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set pairs [open $out.pairs.tsv w]
puts $pairs "chain\tindex\tlaunch\tcapture\tsame_leaf\tdistance_um\thold_cells\tlaunch_leaf\tcapture_leaf"
set chain_summary {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} continue
    set net [$port getNet]
    set previous ""
    set index 0
    set flops 0
    set same 0
    set length 0.0
    while 1 {
        set cells 0
        set found [scan_next $net cells]
        if {$found eq ""} {
            puts "census: chain $chain stops after $flops flops"
            break
        }
        lassign $found type object
        if {$type eq "flop"} {
            set leaf [[$object findITerm CLK] getNet]
            set leaf_name [expr {$leaf eq "NULL" ? "-" : [$leaf getName]}]
            if {$previous ne ""} {
                set previous_leaf [[$previous findITerm CLK] getNet]
                set shared [expr {$previous_leaf eq $leaf}]
                lassign [location $previous] x0 y0
                lassign [location $object] x1 y1
                set distance [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
                puts $pairs [join [list $chain $index [$previous getName] [$object getName] $shared \
                    [format %.2f $distance] $cells [$previous_leaf getName] $leaf_name] \t]
                incr same $shared
                set length [expr {$length + $distance}]
            } else {
                puts $pairs [join [list $chain $index scan_in\[$chain\] [$object getName] - - $cells - $leaf_name] \t]
            }
            incr index
            incr flops
            set previous $object
            set net [[$object findITerm QN] getNet]
        } elseif {$type eq "slice"} {
            # At the top, the chain goes on from the slice's scan output
            set slice [$object getInst]
            set bit [string map {scan_in scan_out} [[$object getMTerm] getName]]
            puts $pairs [join [list $chain $index [expr {$previous eq "" ? "scan_in\[$chain\]" : [$previous getName]}] \
                "[$slice getName]/[[$object getMTerm] getName]" - - $cells - -] \t]
            set net [[$slice findITerm $bit] getNet]
            set previous ""
        } else {
            puts $pairs [join [list $chain $index [expr {$previous eq "" ? "-" : [$previous getName]}] \
                [$object getName] - - $cells - -] \t]
            break
        }
    }
    lappend chain_summary [format "chain %d  %5d flops  %5d pairs on one leaf  %.0f um" $chain $flops $same $length]
}
close $pairs
foreach line $chain_summary {
    puts $report $line
    puts "census: $line"
}
close $report
foreach line [split [string trim [exec cat $out.census.txt]] \n] {
    puts "census: $line"
}

if {$parasitics eq "none"} {
    exit
}

# Time the design as the flow does, scan_en at 0 as in sign-off's func mode
if {[info exists ::env(REMOVE_HOLD)] && $::env(REMOVE_HOLD) eq "1"} {
    remove_buffers {*}[lmap inst $hold_insts {$inst getName}]
    puts "census: took out [llength $hold_insts] hold cells"
}
set_dont_use $dont_use_cells
source $layer_rc_tcl
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
switch -- $parasitics {
    placement {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
    global {
        if {$level eq "top"} {
            set_routing_layers -signal M2-M7 -clock M4-M7
            set_global_routing_layer_adjustment M2-M7 0.15
        } else {
            set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
            set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_layer_adjustment
        }
        pin_access
        global_route -allow_congestion
        estimate_parasitics -global_routing
    }
    spef {
        foreach corner {ss ff} {
            read_spef -corner $corner $::env(SPEF)
        }
    }
    default {
        error "census: PARASITICS is none, placement, global or spef, not $parasitics"
    }
}
set_case_analysis 0 [get_ports scan_en]
if {$level eq "top"} {
    set_case_analysis 0 [get_ports test_mode]
}

# Hold slack of every endpoint at both corners, with the startpoint
set slack [dict create]
foreach corner {ss ff} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 10000000 -endpoint_path_count 1] {
        set end [get_property $path endpoint]
        set pin [get_full_name $end]
        dict set slack $pin $corner [get_property $path slack]
        dict set slack $pin start [get_full_name [get_property $path startpoint]]
        if {![dict exists $slack $pin kind]} {
            if {[$end is_top_level_port]} {
                set kind port
            } else {
                set inst [sta::sta_to_db_inst [$end instance]]
                set kind [load_kind [$inst findITerm [$end port_name]]]
            }
            dict set slack $pin kind $kind
        }
    }
}
set table [open $out.slack.tsv w]
puts $table "endpoint\tkind\tss\tff\tstartpoint"
dict for {pin values} $slack {
    set ss [expr {[dict exists $values ss] ? [format %.2f [dict get $values ss]] : "-"}]
    set ff [expr {[dict exists $values ff] ? [format %.2f [dict get $values ff]] : "-"}]
    puts $table [join [list $pin [dict get $values kind] $ss $ff [dict get $values start]] \t]
}
close $table
puts "census: [dict size $slack] endpoints timed with $parasitics parasitics"
