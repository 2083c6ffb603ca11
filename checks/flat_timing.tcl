# Flat timing across both levels

set mode $::env(MODE)
set corner $::env(CORNER)
set stage $::env(STAGE)
set result_file $::env(RESULT_FILE)
set report_dir $::env(REPORT_DIR)
set slice_count 8
puts "flat timing: $mode mode, corner $corner, $stage netlists"

# Exit non-zero on any error
proc fail {message} {
  puts "flat timing: FAIL $message"
  exit 1
}

# Print progress with the time
proc step {message} {
  puts "flat timing: $message ([clock format [clock seconds] -format %T])"
}

if {[catch {

  # Read every flavour of the corner and the macro
  # The clock-gate arcs come from a copy without their when condition, so
  # registers behind a gate with a constant enable are still timed.
  source flow/common/platform.tcl
  step "reading Liberty"
  foreach vt {RVT LVT SLVT} {
    foreach library [cell_libs [string tolower $corner] $vt] {
      set gate_copy $::env(GATE_LIBERTY_DIR)/[file tail $library]
      if {[file exists $gate_copy]} {
        set library $gate_copy
      }
      read_liberty $library
    }
  }
  read_liberty $macro_lib

  # Link the engine with real slices
  step "reading $::env(SLICE_NETLIST) and $::env(TOP_NETLIST)"
  read_verilog $::env(SLICE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design -no_black_boxes fcm_engine
  set slice_cells {}
  for {set n 0} {$n < $slice_count} {incr n} {
    set instance [get_cells -quiet u_slice$n]
    if {![llength $instance] || ![get_property $instance is_hierarchical]} {
      fail "u_slice$n is not a hierarchical instance of fcm_slice"
    }
    set cells [get_cells u_slice$n/*]
    if {![llength $cells]} {
      fail "u_slice$n holds no cells"
    }
    lappend slice_cells $cells
  }
  set top_cells {}
  foreach cell [get_cells *] {
    if {![get_property $cell is_hierarchical]} {
      lappend top_cells $cell
    }
  }
  puts "flat timing: [llength $top_cells] top cells, [llength [lindex $slice_cells 0]] cells in each slice"

  # Annotate the parasitics of both levels
  step "reading parasitics"
  read_spef $::env(TOP_SPEF)
  for {set n 0} {$n < $slice_count} {incr n} {
    read_spef -path u_slice$n $::env(SLICE_SPEF)
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers} \
          $annotation -> unannotated names partial]} {
    fail "could not read the parasitic annotation report:\n$annotation"
  }

  # Skip drivers of nets with no load
  set missing {}
  foreach name $names {
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $name]] -filter "direction == input"]
    if {[llength $loads]} {
      lappend missing $name
    }
  }
  puts "flat timing: [llength $missing] loaded and $partial partially annotated drivers without parasitics\
        ([expr {$unannotated - [llength $missing]}] drive no load)"
  if {[llength $missing] || $partial} {
    puts "flat timing: first drivers without parasitics: [lrange $missing 0 9]"
    fail "[expr {[llength $missing] + $partial}] loaded drivers lack parasitics"
  }

  # Read the engine constraints
  # Before the tree there is nothing to propagate, so placed netlists keep
  # ideal clocks.
  if {$stage eq "final"} {
    set ::clock_tree_built 1
  }
  step "reading $::env(TOP_SDC)"
  read_sdc $::env(TOP_SDC)
  if {$stage eq "final"} {
    set_propagated_clock [all_clocks]
  }

  # Report the registers that the port budgets count from
  set channel [open $::env(TOP_SDC)]
  set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $channel]]]
  close $channel
  if {$stage eq "final" && ![llength $references]} {
    fail "$::env(TOP_SDC) names no reference register for the port budgets"
  }
  foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> name
    set pin [get_pins $name]
    puts [format "flat timing: port budgets count from %s, clock at %.1f ps late, %.1f ps early" $name \
            [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }

  # Derate the macros as the slice does
  set register_file [get_lib_cells */$macro_master]
  set_timing_derate -early -cell_delay 0.90 $register_file
  set_timing_derate -late -cell_delay 1.10 $register_file

  # Time each context
  set checks [expr {$corner eq "SS" ? {setup hold} : {hold}}]
  set contexts {}
  for {set n 0} {$n < $slice_count} {incr n} {
    lappend contexts u_slice$n [list -from [lindex $slice_cells $n]] [list -to [lindex $slice_cells $n]]
  }
  lappend contexts top [list -from [concat $top_cells [all_inputs]] -to [concat $top_cells [all_outputs]]] {}
  set results [open $result_file w]
  foreach check $checks {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    foreach {context args_from args_to} $contexts {
      step "$check paths of $context"
      set worst {}
      set worst_report ""
      set endpoint_slack [dict create]
      set selections [list $args_from]
      if {$args_to ne ""} {
        lappend selections $args_to
      }

      # Path ends last only until the next search, so each is read at once.
      foreach selection $selections {
        set ends [find_timing_paths {*}$selection -path_delay $side -sort_by_slack \
                    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
        if {![llength $ends]} {
          set ends [find_timing_paths {*}$selection -path_delay $side -sort_by_slack \
                      -group_path_count 1 -endpoint_path_count 1]
        }
        foreach end $ends {
          set slack [get_property $end slack]
          if {![string is double -strict $slack] || abs($slack) > 1e20} {
            continue
          }
          set pin [get_full_name [get_property $end endpoint]]
          if {![dict exists $endpoint_slack $pin] || $slack < [dict get $endpoint_slack $pin]} {
            dict set endpoint_slack $pin $slack
          }
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
            sta::redirect_string_begin
            sta::report_path_end $end
            set worst_report [sta::redirect_string_end]
          }
        }
      }
      if {$worst eq ""} {
        fail "no constrained $check path in $context"
      }
      set total 0.0
      set failing 0
      dict for {pin slack} $endpoint_slack {
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr failing
        }
      }
      puts $results [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%d" $mode $corner $check $context $worst $total $failing]
      puts [format "flat timing: %-8s %-5s WNS %8.1f ps  TNS %10.1f ps  %d failing endpoints" \
              $context $check $worst $total $failing]

      # Keep the worst path
      set report [open $report_dir/${check}_$context.rpt w]
      puts $report $worst_report
      close $report
    }
  }
  close $results

  # Count the endpoints timed from scan_en in each context
  # Shift mode leaves scan_en free, so every SE pin and clock gate test enable
  # must have a constrained path from the port. The counts are written for
  # every context, zero included, and judged by the caller.
  if {$mode eq "shift"} {
    set scan_enable [get_ports -quiet scan_en]
    if {![llength $scan_enable]} {
      fail "the engine has no scan_en port"
    }
    set scan_results [open $::env(SCAN_RESULT_FILE) w]
    foreach check $checks {
      set side [expr {$check eq "setup" ? "max" : "min"}]
      step "$check paths from scan_en"
      set endpoint_slack [dict create]
      set worst {}
      set worst_report ""
      set ends [find_timing_paths -from $scan_enable -path_delay $side -sort_by_slack \
                  -group_path_count 1000000 -endpoint_path_count 1]
      foreach end $ends {
        set slack [get_property $end slack]
        if {![string is double -strict $slack] || abs($slack) > 1e20} {
          continue
        }
        set pin [get_full_name [get_property $end endpoint]]
        if {![dict exists $endpoint_slack $pin] || $slack < [dict get $endpoint_slack $pin]} {
          dict set endpoint_slack $pin $slack
        }
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          sta::redirect_string_begin
          sta::report_path_end $end
          set worst_report [sta::redirect_string_end]
        }
      }

      # Sort the endpoints into contexts
      set counts [dict create]
      set context_worst [dict create]
      foreach {context args_from args_to} $contexts {
        dict set counts $context 0
        dict set context_worst $context none
      }
      dict for {pin slack} $endpoint_slack {
        if {![regexp {^(u_slice[0-9]+)/} $pin -> context]} {
          set context top
        }
        if {![dict exists $counts $context]} {
          fail "scan_en endpoint $pin is in no context"
        }
        dict incr counts $context
        set least [dict get $context_worst $context]
        if {$least eq "none" || $slack < $least} {
          dict set context_worst $context $slack
        }
      }
      foreach {context args_from args_to} $contexts {
        set least [dict get $context_worst $context]
        if {$least ne "none"} {
          set least [format %.3f $least]
        }
        puts $scan_results [format "%s\t%s\t%s\t%d\t%s" $corner $check $context [dict get $counts $context] $least]
      }
      puts [format "flat timing: scan_en %-5s %d timed endpoints (%s), worst slack %s" $check \
              [dict size $endpoint_slack] [join [lmap {context count} $counts {list $context $count}] ", "] \
              [expr {$worst eq "" ? "none" : [format "%.1f ps" $worst]}]]

      # Keep the worst path from scan_en
      set report [open $report_dir/${check}_scan_en.rpt w]
      puts $report $worst_report
      close $report
    }
    close $scan_results
  }

} message]} {
  fail "$message"
}
step "done"
exit 0
