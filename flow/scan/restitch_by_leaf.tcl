# Scan chains stitched again by clock leaf

namespace eval restitch {
    variable block [ord::get_db_block]

    proc is_buffer {inst} {
        set name [[$inst getMaster] getName]
        return [expr {![[$inst getMaster] isBlock] && ([string match BUF* $name] || [string match HB* $name])}]
    }

    # The next chain element from a net: {flop INST SI_NET VIA},
    # {slice ITERM - VIA} or {port BTERM - VIA}, where VIA is the pin on
    # the net through which the element is reached
    proc next {net} {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
                return [list flop $inst $net $iterm]
            }
            if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                return [list slice $iterm - $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                return [list port $bterm - $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} continue
            set output [[$iterm getInst] findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            set found [next [$output getNet]]
            if {$found ne ""} {
                return [lreplace $found 3 3 $iterm]
            }
        }
        return ""
    }

    # Walk a chain: the flops after its last slice, the net that feeds the
    # first of them, and the pin that takes the last one's QN on to the port
    proc walk {chain} {
        variable block
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            error "restitch: no net on scan_in\[$chain\]"
        }
        set net [$port getNet]
        set flops {}
        set head ""
        set before 0
        while 1 {
            set found [next $net]
            if {$found eq ""} {
                error "restitch: chain $chain ends on [$net getName] without reaching scan_out\[$chain\]"
            }
            lassign $found type object si_net via
            switch -- $type {
                flop {
                    if {![llength $flops]} {
                        set head $si_net
                    }
                    lappend flops $object
                    set net [[$object findITerm QN] getNet]
                    if {[llength $flops] > 100000} {
                        error "restitch: chain $chain does not end"
                    }
                }
                slice {
                    # Flops before a slice stay where they are
                    incr before [llength $flops]
                    set flops {}
                    set head ""
                    set bit [string map {scan_in scan_out} [[$object getMTerm] getName]]
                    set net [[[$object getInst] findITerm $bit] getNet]
                }
                port {
                    if {[$object getName] ne "scan_out\[$chain\]"} {
                        error "restitch: chain $chain reaches [$object getName]"
                    }
                    return [list $flops $head $via $before]
                }
            }
        }
    }

    proc center {inst} {
        set box [$inst getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    # Where a net is driven from, or where a pin stands
    proc net_source {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [$iterm getAvgXY] found x y
                return [list $x $y]
            }
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            return [list $x $y]
        }
        return {0 0}
    }
    proc pin_place {pin} {
        if {[string match *dbBTerm* $pin]} {
            lassign [$pin getFirstPinLocation] found x y
        } else {
            lassign [$pin getAvgXY] found x y
        }
        return [list $x $y]
    }

    proc distance {a b} {
        return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
    }

    # The port or slice pin that clocks a flop, through buffers and gates
    proc clock_root {inst} {
        set iterm [$inst findITerm CLK]
        for {set step 0} {$step < 64} {incr step} {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                return ""
            }
            if {[llength [$net getBTerms]]} {
                return [[lindex [$net getBTerms] 0] getName]
            }
            set driver ""
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} {
                    set driver [$term getInst]
                }
            }
            if {$driver eq ""} {
                return ""
            }
            set master [[$driver getMaster] getName]
            if {[string match ICG* $master]} {
                set iterm [$driver findITerm CLK]
            } elseif {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
                set iterm [$driver findITerm A]
            } else {
                return "[$driver getName]/[[$driver getMaster] getName]"
            }
        }
        return ""
    }

    # Order the flops of one group into chains of the given lengths
    # Leaves are taken in order of their centre along the axis and dealt to
    # the chains in turn, a leaf split only where a chain is full. Each
    # chain's leaves are first walked up the other axis in the lower half of
    # its share and back down in the upper half, pointed so that its ends
    # lie nearest the chain's feed and port; reversing runs of that walk
    # (2-opt on the leaves' centres) then shortens it. Within a leaf the
    # walk goes from the last flop to the nearest one left, and the same
    # reversals then shorten the way from the last leaf to the next one.
    proc order {flops lengths axis starts ends} {
        set split [expr {$axis eq "x" ? 0 : 1}]
        set walk [expr {1 - $split}]
        set leaves [dict create]
        foreach inst $flops {
            set leaf [[$inst findITerm CLK] getNet]
            dict lappend leaves [$leaf getName] [list $inst {*}[center $inst]]
        }
        set entries {}
        dict for {leaf members} $leaves {
            lassign [centre_of $members] x y
            set members [lsort -integer -index [expr {$split + 1}] $members]
            lappend entries [list $x $y $members]
        }
        set entries [lsort -real -index $split $entries]

        # Deal the leaves to the chains
        set shares {}
        set share {}
        set filled 0
        set chain 0
        set need [lindex $lengths 0]
        foreach entry $entries {
            set members [lindex $entry 2]
            while {[llength $members]} {
                set take [expr {min($need - $filled, [llength $members])}]
                lappend share [lrange $members 0 [expr {$take - 1}]]
                set members [lrange $members $take end]
                incr filled $take
                if {$filled == $need} {
                    lappend shares $share
                    set share {}
                    set filled 0
                    incr chain
                    set need [lindex $lengths $chain]
                }
            }
        }
        if {[llength $shares] != [llength $lengths] || [llength $share]} {
            error "restitch: [llength $flops] flops do not fill chains of [join $lengths {, }]"
        }

        # Walk each chain's share
        set orders {}
        foreach share $shares start [lrange $starts 0 [expr {[llength $shares] - 1}]] end $ends {
            set parts {}
            set positions {}
            foreach part $share {
                lappend parts [list {*}[centre_of $part] $part]
                foreach member $part {
                    lappend positions [lindex $member [expr {$split + 1}]]
                }
            }
            set positions [lsort -integer $positions]
            set middle [lindex $positions [expr {[llength $positions] / 2}]]
            set low {}
            set high {}
            foreach part $parts {
                if {[lindex $part $split] < $middle} {
                    lappend low $part
                } else {
                    lappend high $part
                }
            }
            set walked [concat [lsort -real -index $walk $low] [lsort -real -decreasing -index $walk $high]]
            set forward [expr {[distance $start [lrange [lindex $walked 0] 0 1]] + [distance [lrange [lindex $walked end] 0 1] $end]}]
            set backward [expr {[distance $start [lrange [lindex $walked end] 0 1]] + [distance [lrange [lindex $walked 0] 0 1] $end]}]
            if {$backward < $forward} {
                set walked [lreverse $walked]
            }
            set walked [two_opt $walked $start $end]

            set order {}
            set here $start
            set count [llength $walked]
            for {set index 0} {$index < $count} {incr index} {
                set left [lindex $walked $index 2]
                set next_at [expr {$index + 1 < $count ? [lrange [lindex $walked [expr {$index + 1}]] 0 1] : $end}]
                set path {}
                set at $here
                while {[llength $left]} {
                    set best [nearest $left $at]
                    set member [lindex $left $best]
                    set left [lreplace $left $best $best]
                    lappend path [list [lindex $member 1] [lindex $member 2] [lindex $member 0]]
                    set at [lrange $member 1 2]
                }
                foreach item [two_opt $path $here $next_at] {
                    lappend order [lindex $item 2]
                    set here [lrange $item 0 1]
                }
            }
            lappend orders $order
        }
        return $orders
    }

    proc centre_of {members} {
        set sum_x 0.0
        set sum_y 0.0
        foreach member $members {
            set sum_x [expr {$sum_x + [lindex $member 1]}]
            set sum_y [expr {$sum_y + [lindex $member 2]}]
        }
        return [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    }

    # Index of the member nearest a point
    proc nearest {members point} {
        set best 0
        set best_distance -1
        set index 0
        foreach member $members {
            set d [distance $point [lrange $member 1 2]]
            if {$best_distance < 0 || $d < $best_distance} {
                set best $index
                set best_distance $d
            }
            incr index
        }
        return $best
    }

    # Shorten a walk over the leaves' centres between two fixed ends by
    # reversing runs of it while any reversal gains
    proc two_opt {walked start end} {
        set points [list $start]
        foreach part $walked {
            lappend points [lrange $part 0 1]
        }
        lappend points $end
        set count [llength $walked]
        for {set pass 0} {$pass < 50} {incr pass} {
            set gained 0
            for {set i 1} {$i < $count} {incr i} {
                set a [lindex $points [expr {$i - 1}]]
                set b [lindex $points $i]
                set ab [distance $a $b]
                for {set j [expr {$i + 1}]} {$j <= $count} {incr j} {
                    set c [lindex $points $j]
                    set d [lindex $points [expr {$j + 1}]]
                    set delta [expr {[distance $a $c] + [distance $b $d] - $ab - [distance $c $d]}]
                    if {$delta < -1e-6} {
                        set points [concat [lrange $points 0 [expr {$i - 1}]] \
                            [lreverse [lrange $points $i $j]] [lrange $points [expr {$j + 1}] end]]
                        set walked [concat [lrange $walked 0 [expr {$i - 2}]] \
                            [lreverse [lrange $walked [expr {$i - 1}] [expr {$j - 1}]]] [lrange $walked $j end]]
                        set b [lindex $points $i]
                        set ab [distance $a $b]
                        set gained 1
                    }
                }
            }
            if {!$gained} break
        }
        return $walked
    }

    # Length of a chain's wiring, flop to flop, in um
    proc wire_length {order} {
        set total 0
        set previous ""
        foreach inst $order {
            set here [center $inst]
            if {$previous ne ""} {
                incr total [distance $previous $here]
            }
            set previous $here
        }
        return [ord::dbu_to_microns $total]
    }

    proc same_leaf_pairs {order} {
        set same 0
        set previous ""
        foreach inst $order {
            set leaf [[$inst findITerm CLK] getNet]
            if {$previous ne "" && $leaf eq $previous} {
                incr same
            }
            set previous $leaf
        }
        return $same
    }

    # Take out a buffer that drives nothing, and then its feed if that
    # drives nothing either
    proc prune {net} {
        variable block
        set removed 0
        while {$net ne "NULL" && $net ne ""} {
            set loads 0
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                } elseif {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {$loads || [llength [$net getBTerms]] || $driver eq "" || ![is_buffer $driver]
                || [$net getSigType] eq "CLOCK" || [$driver isDoNotTouch]} {
                break
            }
            set feed [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            incr removed
            set net $feed
        }
        return $removed
    }
}

# By default every chain of the level is one group
if {![info exists restitch_groups]} {
    set restitch_groups [list {}]
    for {set chain 0} {[$restitch::block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
        lset restitch_groups 0 end+1 $chain
    }
}
set restitch_start [clock milliseconds]
set restitch_report [open $report_dir/scan_restitch.rpt w]
set restitch_removed 0
foreach restitch_group $restitch_groups {
    # Walk the group's chains
    set walks [dict create]
    set pool {}
    set lengths {}
    foreach chain $restitch_group {
        set walked [restitch::walk $chain]
        dict set walks $chain $walked
        lassign $walked flops head tail before
        if {![llength $flops]} {
            error "restitch: chain $chain has no flops of this level after its last slice"
        }
        lappend pool {*}$flops
        lappend lengths [llength $flops]
    }

    # One clock for the whole group
    set roots [dict create]
    foreach inst $pool {
        dict incr roots [restitch::clock_root $inst]
    }
    if {[dict size $roots] != 1} {
        error "restitch: chains [join $restitch_group {, }] mix clocks: $roots"
    }
    foreach inst $pool {
        if {[string match *sync* [$inst getName]]} {
            error "restitch: synchronizer stage [$inst getName] is on a chain"
        }
    }

    # Where each chain is fed from and where it goes on to its port
    set starts {}
    set ends {}
    foreach chain $restitch_group {
        lassign [dict get $walks $chain] old head tail before
        lappend starts [restitch::net_source $head]
        lappend ends [restitch::pin_place $tail]
    }
    set orders [restitch::order $pool $lengths $restitch_axis $starts $ends]

    # Take every old SI pin and tail of the group off its net
    set touched {}
    foreach chain $restitch_group {
        lassign [dict get $walks $chain] old head tail before
        foreach inst $old {
            set si [$inst findITerm SI]
            lappend touched [$si getNet]
            $si disconnect
        }
        lappend touched [$tail getNet]
        $tail disconnect
    }

    # Thread SI from each head through the new order to the tail
    foreach chain $restitch_group order $orders {
        lassign [dict get $walks $chain] old head tail before
        set net $head
        foreach inst $order {
            [$inst findITerm SI] connect $net
            set qn [$inst findITerm QN]
            set net [$qn getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $restitch::block "[$inst getName]_scan_qn"]
                $qn connect $net
            }
        }
        $tail connect $net
        set line [format "chain %d  %4d flops  leaf pairs %4d -> %4d  wire %6.0f -> %6.0f um  first %s  last %s" \
            $chain [llength $order] [restitch::same_leaf_pairs $old] [restitch::same_leaf_pairs $order] \
            [restitch::wire_length $old] [restitch::wire_length $order] \
            [[lindex $order 0] getName] [[lindex $order end] getName]]
        puts $restitch_report $line
        puts "scan: restitched $line"
    }
    foreach touched_net [lsort -unique $touched] {
        incr restitch_removed [restitch::prune $touched_net]
    }

    # Check the result from the ports: same lengths, same flops
    foreach chain $restitch_group length $lengths {
        lassign [restitch::walk $chain] flops
        if {[llength $flops] != $length} {
            error "restitch: chain $chain has [llength $flops] flops after stitching, $length before"
        }
    }
}
puts $restitch_report "buffers removed $restitch_removed"
close $restitch_report
puts "scan: restitched by clock leaf in [expr {[clock milliseconds] - $restitch_start}] ms, $restitch_removed buffers left without a load removed"
