# Slice port slack for the rebudget

set level $::env(LEVEL)
set corner $::env(CORNER)
set result_file $::env(RESULT_FILE)
set slice_count 8
puts "rebudget: $level timing at $corner"

# Exit non-zero on any error
proc fail {message} {
  puts "rebudget: FAIL $message"
  exit 1
}

# Print progress with the time
proc step {message} {
  puts "rebudget: $::level $::corner, $message ([clock format [clock seconds] -format %T])"
}

# Worst slack of the paths through a pin or port, INF where none runs
# The slack read at a pin is not used: with pessimism removal on, its
# required time takes the largest removal that any path could get, which
# overstates a station-to-slice path by the clock's derate spread.
proc slack_through {object side} {
  set worst [dict create max INF min INF]
  set ends [find_timing_paths -through $object -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  foreach end $ends {
    set path_side [expr {[$end min_max] eq "max" ? "max" : "min"}]
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
      fail "slack '$slack' through [get_full_name $object]"
    }
    if {[dict get $worst $path_side] eq "INF" || $slack < [dict get $worst $path_side]} {
      dict set worst $path_side $slack
    }
  }
  return $worst
}

# Write both checks of one port
proc write_slack {results context port object} {
  set side [expr {$::corner eq "SS" ? "min_max" : "min"}]
  set worst [slack_through $object $side]
  foreach check $::checks {
    set slack [dict get $worst [expr {$check eq "setup" ? "max" : "min"}]]
    puts $results [format "slack\t%s\t%s\t%s\t%s\t%s" $::corner $check $context $port $slack]
  }
}

# Fail on loaded drivers without parasitics
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers} \
          $annotation -> unannotated names partial]} {
    fail "could not read the parasitic annotation report:\n$annotation"
  }
  set missing {}
  foreach name $names {
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $name]] -filter "direction == input"]
    if {[llength $loads]} {
      lappend missing $name
    }
  }
  puts "rebudget: [llength $missing] loaded and $partial partially annotated drivers without parasitics\
        ([expr {$unannotated - [llength $missing]}] drive no load)"
  if {[llength $missing] || $partial} {
    fail "[expr {[llength $missing] + $partial}] loaded drivers lack parasitics, first [lrange $missing 0 9]"
  }
}

if {[catch {

  # Read every flavour of the corner and the macro
  # The clock-gate arcs come from the same copies as in flat timing.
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
  if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
    fail "the session's time unit is not ps"
  }

  set checks [expr {$corner eq "SS" ? {setup hold} : {hold}}]
  set results [open $result_file w]

  if {$level eq "slice"} {

    # Time the slice alone with its own constraints
    step "reading $::env(SLICE_NETLIST)"
    read_verilog $::env(SLICE_NETLIST)
    link_design -no_black_boxes fcm_slice
    step "reading $::env(SLICE_SPEF)"
    read_spef $::env(SLICE_SPEF)
    check_annotation
    set ::clock_tree_built 1
    step "reading $::env(SLICE_SDC)"
    read_sdc $::env(SLICE_SDC)
    set_propagated_clock [all_clocks]

    # Record the budgets in force and their version
    set version none
    foreach name [lsort [info globals budget_v*_input]] {
      regexp {^budget_v([0-9]+)_input$} $name -> number
      if {[set ::$name] eq $::input_budget && [info exists ::budget_v${number}_output]
          && [set ::budget_v${number}_output] eq $::output_budget} {
        set version $number
      }
    }
    puts $results "selected\t$version"
    foreach direction {input output} {
      set budget [set ::${direction}_budget]
      dict for {group limits} $budget {
        puts $results [format "budget\t%s\t%s\t%s\t%s" $direction $group [dict get $limits min] [dict get $limits max]]
      }
    }

    # Read the port groups from the delay lines of the constraints
    set sdc [open $::env(SLICE_SDC)]
    set lines [split [read $sdc] "\n"]
    close $sdc
    set pattern {^set_(input|output)_delay \{\*\}\$outside -(max|min) \[dict get \$(input|output)_budget (\w+) (max|min)\] \[get_ports (.+)\]$}
    set members [dict create]
    foreach line $lines {
      if {![regexp {^\s*set_(input|output)_delay} $line]} {
        continue
      }
      if {![regexp $pattern $line -> direction side budget group key ports]} {
        fail "unparsed port delay in $::env(SLICE_SDC): $line"
      }
      if {$direction ne $budget || $side ne $key} {
        fail "delay from another budget in $::env(SLICE_SDC): $line"
      }
      foreach port [eval "get_ports $ports"] {
        set name [get_full_name $port]
        if {[dict exists $members $name $side]} {
          fail "$name is in two port groups"
        }
        dict set members $name $side $group
        dict set members $name direction $direction
      }
    }

    # Check that every port but the clock is in one group
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
      }
    }
    foreach port [get_ports *] {
      set name [get_full_name $port]
      if {$name in $clock_ports} {
        continue
      }
      foreach side {min max} {
        if {![dict exists $members $name $side]} {
          fail "$name has no $side delay in $::env(SLICE_SDC)"
        }
      }
      if {[dict get $members $name min] ne [dict get $members $name max]} {
        fail "$name takes its min and max delays from different groups"
      }
      if {[dict get $members $name direction] ne [get_property $port direction]} {
        fail "$name is an [get_property $port direction] with an [dict get $members $name direction] delay"
      }
    }

    # Record each port's group and any constant on it
    set groups {}
    dict for {name fields} $members {
      set value [sta::pin_sim_logic_value [sta::get_port_pin [get_ports $name]]]
      puts $results [format "group\t%s\t%s\t%s\t%s" [dict get $fields max] [dict get $fields direction] $name $value]
      lappend groups [dict get $fields max]
    }
    puts "rebudget: [dict size $members] ports in [llength [lsort -unique $groups]] groups"

    # Read the slack through each port
    step "[join $checks { and }] slack through the ports"
    dict for {name fields} $members {
      write_slack $results alone $name [get_ports $name]
    }

  } elseif {$level eq "flat"} {

    # Link the engine with real slices
    step "reading $::env(SLICE_NETLIST) and $::env(TOP_NETLIST)"
    read_verilog $::env(SLICE_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design -no_black_boxes fcm_engine
    for {set n 0} {$n < $slice_count} {incr n} {
      set instance [get_cells -quiet u_slice$n]
      if {![llength $instance] || ![get_property $instance is_hierarchical]} {
        fail "u_slice$n is not a hierarchical instance of fcm_slice"
      }
    }

    # Annotate the parasitics of both levels
    step "reading $::env(TOP_SPEF) and $::env(SLICE_SPEF)"
    read_spef $::env(TOP_SPEF)
    for {set n 0} {$n < $slice_count} {incr n} {
      read_spef -path u_slice$n $::env(SLICE_SPEF)
    }
    check_annotation

    # Read the engine constraints as flat timing does
    set ::clock_tree_built 1
    step "reading $::env(TOP_SDC)"
    read_sdc $::env(TOP_SDC)
    set_propagated_clock [all_clocks]
    set register_file [get_lib_cells */$macro_master]
    set_timing_derate -early -cell_delay 0.90 $register_file
    set_timing_derate -late -cell_delay 1.10 $register_file

    # Read the slack through every port of every instance
    for {set n 0} {$n < $slice_count} {incr n} {
      step "[join $checks { and }] slack through the ports of u_slice$n"
      foreach pin [get_pins u_slice$n/*] {
        set port [get_property $pin lib_pin_name]
        if {$port ne "clk"} {
          write_slack $results u_slice$n $port $pin
        }
      }
    }

  } else {
    fail "unknown level $level"
  }
  close $results

} message]} {
  fail "$message"
}
step "done"
exit 0
