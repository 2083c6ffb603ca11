# Slice abstract and timing views

source flow/common/platform.tcl
source flow/slice/settings.tcl
source flow/common/checks.tcl
set_thread_count 4
set view $::env(VIEW)
set view_stage final
if {[info exists ::env(VIEW_STAGE)]} {
    set view_stage $::env(VIEW_STAGE)
}
set view_dir $build_dir/views
if {$view_stage ne "final"} {
    set view_dir $build_dir/views_$view_stage
}
file mkdir $view_dir
puts "views: $design, $view from $view_stage"

# Read the slice at the chosen stage
# CI writes early views from the placed database, with ideal clocks and
# estimated wires, so that the top can be checked without the back end.
read_db $build_dir/$view_stage.odb

# Write the abstract
# write_abstract_lef covers every used layer whole, M6 included, so the M6
# obstruction is cut back to the rows above the band that the top routes in.
if {$view eq "lef"} {
    set full_lef $view_dir/fcm_slice.full.lef
    write_abstract_lef -bloat_occupied_layers $full_lef
    set band_top [format "%.3f" $m6_band_height]
    set channel [open $full_lef]
    set lines [split [read $channel] \n]
    close $channel
    set output {}
    set layer ""
    set in_obstruction 0
    set cut 0
    foreach line $lines {
        regexp {^\s*LAYER\s+(\S+)} $line -> layer
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        }
        if {$in_obstruction && $layer eq "M6" &&
            [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
            if {$y2 <= $band_top} {
                incr cut
                continue
            }
            if {$y1 < $band_top} {
                set line "$indent$x1 $band_top $x2 $y2 ;"
                incr cut
            }
        }
        if {[regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
        }
        lappend output $line

        # Allow the flipped copies of the south row
        if {[regexp {^\s*SIZE\s} $line]} {
            lappend output "  SYMMETRY X Y ;"
        }
    }
    if {$cut == 0} {
        error "views: found no M6 obstruction over the band in $full_lef"
    }
    set channel [open $view_dir/fcm_slice.lef w]
    puts -nonewline $channel [join $output \n]
    close $channel
    file delete $full_lef
    puts "views: wrote $view_dir/fcm_slice.lef, M6 open below $band_top um ($cut shapes cut)"
    exit
}

# Read one corner only
# With several corners loaded the fast model takes the slow clock-to-output.
read_corner_libraries $view
source $layer_rc_tcl
if {$view_stage eq "final"} {
    read_spef $build_dir/final_$view.spef
} else {
    estimate_parasitics -placement
}

# Read the constraints, for the built tree when there is one
# The model leaves out the port driving cell, which would add its delay to
# every arc.
set ::clock_tree_built [expr {$view_stage eq "final"}]
set ::sdc_for_models 1
read_constraints $func_sdc

# Write the timing model
write_timing_model -library_name fcm_slice_$view -cell_name $design $view_dir/fcm_slice_$view.lib

# Measure each input's setup and hold with the derates in force
# write_timing_model sets the derates aside, so its setup and hold values at
# an input leave out 5% of the slice's own clock and data paths, while the
# top derates only its own cells. In release 1.2 the top's sign-off read
# u_slice4/upd_valid +7.6 ps at FF on the model and flat timing -3.6 ps on
# the same path; the model's hold value was 124.3 ps against 134.9 ps
# derated. Each value is measured again here from an input delay of zero at
# the clock's ideal edge, with no uncertainty, since the top adds its own.
set period [get_property [get_clocks core_clk] period]
set_clock_uncertainty -setup 0 [get_clocks core_clk]
set_clock_uncertainty -hold 0 [get_clocks core_clk]
set data_inputs {}
foreach port [all_inputs] {
    set terminal [[ord::get_db_block] findBTerm [get_full_name $port]]
    if {[get_full_name $port] eq "clk" || $terminal eq "NULL" || [$terminal getSigType] ne "SIGNAL"} {
        continue
    }
    lappend data_inputs [get_full_name $port]
    set_input_delay 0 -clock core_clk $port
}
set derated [dict create]
foreach port_name $data_inputs {
    foreach edge {rise fall} {
        foreach side {min max} {
            set worst ""
            foreach path_end [find_timing_paths -${edge}_from [get_ports $port_name] -path_delay $side \
                                  -group_path_count 1000 -endpoint_path_count 1] {
                if {[[get_property $path_end endpoint] is_top_level_port]} {
                    continue
                }
                set slack [get_property $path_end slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            if {$worst ne ""} {
                set check [expr {$side eq "min" ? "hold" : "setup"}]
                set value [expr {$side eq "min" ? -$worst : $period - $worst}]
                dict set derated $port_name $check $edge $value
            }
        }
    }
}
puts "views: measured the derated setup and hold of [dict size $derated] data inputs"

# Bound the edge at every data input
# The model's setup and hold constraints are single values, written at the
# ideal edge that this session puts on the ports, while the first cell behind
# a pin slows with its input edge (the input hold cells by up to 150 ps at
# 500 ps). A max_transition on each data input makes the top's repair and
# its sign-off's slew check keep every input edge within the range where the
# model holds. The clock input is left to the top's clock tree, and the
# supply pins carry no signal.
set model_file $view_dir/fcm_slice_$view.lib
set channel [open $model_file]
set lines [split [read $channel] \n]
close $channel
set output {}
set group ""
set pin_name ""
set bounded 0
set check ""
set edge ""
set replaced 0
set largest_change 0.0
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]

    # Put the derated value in place of each setup and hold value
    if {[regexp {^\s*timing\(\)} $line]} {
        set check ""
    }
    regexp {^\s*timing_type : (setup|hold)_rising;} $line -> check
    regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge
    if {$check ne "" && [regexp {^(\s*)values\("([-0-9.eE+]+)"\);} $line -> indent model_value]} {
        if {![dict exists $derated $pin_name $check $edge]} {
            error "views: no derated $check value for a $edge edge at $pin_name"
        }
        set value [dict get $derated $pin_name $check $edge]
        if {$value < $model_value - 0.01} {
            error "views: derated $check value $value ps at $pin_name ($edge) is below the model's $model_value ps"
        }
        if {$value - $model_value > $largest_change} {
            set largest_change [expr {$value - $model_value}]
            set largest_at "$pin_name $check $edge"
        }
        set line [format {%svalues("%.5f");} $indent $value]
        incr replaced
    }

    lappend output $line
    if {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> group pin_name]} {
        continue
    }
    set terminal [[ord::get_db_block] findBTerm $pin_name]
    if {$group eq "pin" && $terminal ne "NULL" && [$terminal getSigType] eq "SIGNAL"
        && [regexp {^(\s*)direction : input;} $line -> indent]
        && ![regexp {clock : true;} [lindex $lines [expr {$index + 1}]]]} {
        lappend output [format "%smax_transition : %.1f;" $indent $slice_input_max_transition]
        incr bounded
    }
}
if {$bounded == 0} {
    error "views: found no data input in $model_file"
}
set measured 0
dict for {port_name checks} $derated {
    dict for {check edges} $checks {
        incr measured [dict size $edges]
    }
}
if {$replaced != $measured} {
    error "views: $measured derated setup and hold values measured, $replaced found in $model_file"
}
puts [format "views: %d setup and hold values derated, the largest by +%.1f ps (%s)" $replaced $largest_change $largest_at]
set channel [open $model_file w]
puts -nonewline $channel [join $output \n]
close $channel
puts [format "views: bounded the edge at %d data inputs to %.1f ps" $bounded $slice_input_max_transition]
set mean [mean_clock_arrival core_clk]
puts [format "views: wrote %s/fcm_slice_%s.lib, mean clock arrival %.1f ps" $view_dir $view $mean]

# Write the mean clock latency at the registers
# The model's clock-tree arcs give only the earliest and latest register;
# the top balances the slice's registers against its own by their mean.
set latency_file $view_dir/fcm_slice_$view.latency
set channel [open $latency_file w]
puts $channel "# Mean core_clk latency from clk to the clock pins of the slice's registers, in ps, at $view"
puts $channel "# Written by flow/slice/8_views.tcl from the $view_stage database with the functional constraints."
puts $channel [format "core_clk %.1f" $mean]
close $channel
puts [format "views: wrote %s, core_clk mean register latency %.1f ps" $latency_file $mean]
