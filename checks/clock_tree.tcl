# Slice clock tree check

source flow/common/platform.tcl
source flow/slice/settings.tcl
source flow/common/checks.tcl
set_thread_count 4

# Slew limit at clock pins, ASAP7 sign-off's figure at TT in ps
set clock_pin_slew_limit 60.0
set modes [dict create func $func_sdc shift constraints/$design/shift.sdc]
set failures 0

proc fail {message} {
    global failures
    puts "clock: FAIL $message"
    incr failures
}

read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
puts "clock: $::env(DESIGN_DB)"

# Collect the pins of the clock tree
# The walk runs from the clock port through buffers, inverters and the
# clock input of each clock gate. Every pin that it meets is a tree pin, and
# the clock pins of flops and macros are its sinks.
set clock_net [[$block findBTerm clk] getNet]
set tree_pins {}
set sink_pins {}
set nets [list $clock_net]
set seen [dict create]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        lappend tree_pins $pin_name
        if {![$iterm isInputSignal]} continue
        if {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
            lappend nets [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master]} {
            lappend nets [[$inst findITerm GCLK] getNet]
        } else {
            lappend sink_pins $pin_name
        }
    }
}
puts "clock: [llength $tree_pins] tree pins, [llength $sink_pins] sink pins"
if {[llength $sink_pins] < 1000} {
    fail "only [llength $sink_pins] clock sinks found"
}

# Read every corner with its parasitics
define_corners ss tt ff
foreach corner {ss tt ff} {
    read_corner_libraries $corner $corner
}
source $layer_rc_tcl
foreach corner {ss tt ff} {
    read_spef -corner $corner $::env(SPEF_PREFIX)_$corner.spef
}

# Check each mode at each corner
set ::clock_tree_built 1
dict for {mode sdc_file} $modes {
    read_constraints $sdc_file

    # Find a clock-path slew limit in the SDC
    set channel [open $sdc_file]
    set sdc_text [read $channel]
    close $channel
    set sdc_limit ""
    if {[regexp -line {^\s*set_max_transition\s.*-clock_path.*$} $sdc_text line]} {
        regexp {\s([0-9.]+)(\s|$)} $line -> sdc_limit
    }

    foreach corner {ss tt ff} {
        # Insertion delay at register and macro clock pins
        set register_latencies {}
        set macro_latencies {}
        foreach pin_name $sink_pins {
            set pin [get_pins $pin_name]
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || $arrival eq "INF"} {
                fail "$mode $corner: $pin_name has no clock arrival"
                continue
            }
            if {[string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} {
                lappend macro_latencies $arrival
            } else {
                lappend register_latencies $arrival
            }
        }
        foreach {kind latencies} [list registers $register_latencies macros $macro_latencies] {
            if {![llength $latencies]} continue
            set sorted [lsort -real $latencies]
            set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
            puts [format "clock: %-5s %s %-9s insertion min %6.1f mean %6.1f max %6.1f ps, skew %5.1f ps" \
                $mode $corner $kind [lindex $sorted 0] $mean [lindex $sorted end] \
                [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
        }


        # Slew at every tree pin
        set worst_slew 0.0
        set worst_pin ""
        set worst_sink_slew 0.0
        set worst_sink ""
        foreach pin_name $tree_pins {
            set pin [get_pins $pin_name]
            set slew [get_property -scenes $corner $pin slew_max]
            if {$slew eq ""} continue
            if {$slew > $worst_slew} {
                set worst_slew $slew
                set worst_pin $pin_name
            }
            if {$pin_name in $sink_pins && $slew > $worst_sink_slew} {
                set worst_sink_slew $slew
                set worst_sink $pin_name
            }
            if {$sdc_limit ne "" && $slew > $sdc_limit} {
                fail [format "%s %s: slew %.1f ps at %s over the SDC's %.1f ps" $mode $corner $slew $pin_name $sdc_limit]
            }
        }
        puts [format "clock: %-5s %s worst slew %.1f ps at %s, at a clock pin %.1f ps at %s" \
            $mode $corner $worst_slew $worst_pin $worst_sink_slew $worst_sink]
        if {$sdc_limit eq "" && $corner eq "tt" && $worst_sink_slew > $clock_pin_slew_limit} {
            fail [format "%s tt: clock-pin slew %.1f ps at %s over %.1f ps" $mode $worst_sink_slew $worst_sink \
                $clock_pin_slew_limit]
        }
    }
}

if {$failures} {
    puts "clock: $failures failures"
    exit 1
}
puts "clock: clock tree within its limits"
