# Clock tree check

source flow/common/platform.tcl
set_thread_count 4
set corners {ss tt ff}
set failures 0

# Bounds
# Skew is held to a tenth of each clock's functional period. The slice's
# mean insertion delay stays under 350 ps, because no station shares it and
# the 5% derates on both sides then cost about a tenth of it, which 350 ps
# keeps to the 35 ps setup uncertainty. At the top, each slice's registers
# (its pin arrival plus their mean latency, written beside its timing
# model) stay within 35 ps of the mean of the top's core_clk registers,
# because an offset comes straight out of the port paths on one side of the
# slice boundary. SS sets every bound, and TT and FF come near one only
# through a fault.
set skew_fraction 0.10
set slice_insertion_limit 350.0
set slice_offset_limit 35.0

# Record a missed bound and go on
proc fail {message} {
  global failures
  puts "clock: FAIL $message"
  incr failures
}

# Stop on input that cannot be measured
proc stop {message} {
  puts "clock: FAIL $message"
  exit 1
}

# Check the inputs
# read_db aborts the whole session on a file that is not a database, so the
# header is checked first.
if {![info exists ::env(DESIGN_DB)] || $::env(DESIGN_DB) eq ""} {
  stop "DESIGN_DB names no database"
}
set design_db $::env(DESIGN_DB)
if {![file isfile $design_db]} {
  stop "no database $design_db"
}
set channel [open $design_db rb]
set magic [read $channel 8]
close $channel
if {$magic ne "EHTABDAN"} {
  stop "$design_db is not an OpenDB database"
}
set spef_files {}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  foreach corner $corners {
    lappend spef_files $::env(SPEF)
  }
} elseif {[info exists ::env(SPEF_PREFIX)] && $::env(SPEF_PREFIX) ne ""} {
  foreach corner $corners {
    lappend spef_files $::env(SPEF_PREFIX)_$corner.spef
  }
} elseif {![info exists ::env(ESTIMATE_PARASITICS)] || $::env(ESTIMATE_PARASITICS) ne "1"} {
  stop "neither SPEF nor SPEF_PREFIX names parasitics (ESTIMATE_PARASITICS=1 estimates them from the placement)"
}
foreach spef_file $spef_files {
  if {![file isfile $spef_file]} {
    stop "no parasitics $spef_file"
  }
}

read_db $design_db
set block [ord::get_db_block]
set level [$block getName]
puts "clock: $level from $design_db"

# Load the level's settings
if {$level eq "fcm_slice"} {
  source flow/slice/settings.tcl
  source flow/common/checks.tcl
  set sdc_dir constraints/fcm_slice
} elseif {$level eq "fcm_engine"} {
  source flow/top/setup.tcl
  set sdc_dir constraints/fcm_engine
  foreach corner $corners {
    if {![file isfile $slice_views/fcm_slice_$corner.lib]} {
      stop "no slice timing model $slice_views/fcm_slice_$corner.lib (SLICE_VIEWS names other views)"
    }
  }
} else {
  stop "$design_db holds $level, neither fcm_slice nor fcm_engine"
}
set modes [list func $sdc_dir/func.sdc shift $sdc_dir/shift.sdc]

# Copy the sequential Liberty without the clock-gate condition
# OpenSTA passes no edge through an ICG whose test enable is held at 1 under
# that condition, which leaves every gated register unclocked in shift mode.
set liberty_dir build/checks/clock_tree/liberty
file mkdir $liberty_dir
proc gate_copy {library} {
  set copy $::liberty_dir/[file tail $library]
  if {[file exists $copy] && [file mtime $copy] >= [file mtime $library]} {
    return $copy
  }
  set channel [open $library]
  set text [read $channel]
  close $channel
  if {![regsub -all -line {^(\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
    stop "no clock-gate condition found in $library"
  }
  set temporary $copy.[pid]
  set channel [open $temporary w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $temporary $copy
  return $copy
}

# Read every flavour at each corner
define_corners {*}$corners
foreach corner $corners {
  foreach vt {RVT LVT SLVT} {
    foreach library [cell_libs $corner $vt] {
      if {[string match *_SEQ_* [file tail $library]]} {
        set library [gate_copy $library]
      }
      read_liberty -corner $corner $library
    }
  }
  if {$level eq "fcm_slice"} {
    read_liberty -corner $corner $macro_lib
  } else {
    read_liberty -corner $corner $slice_views/fcm_slice_$corner.lib
  }
}

# Read the slice's insertion delay: its registers' mean latency, written
# beside its timing model
if {$level eq "fcm_engine"} {
  foreach corner $corners {
    if {[catch {slice_insertion $corner} figures]} {
      stop $figures
    }
    lassign $figures insertion earliest latest first_output
    dict set slice_latency $corner $insertion
    puts [format "clock: slice model at %s, clock tree %.1f to %.1f ps, insertion %.1f ps" \
      $corner $earliest $latest $insertion]
  }
}

# Read the functional constraints and the parasitics
set ::clock_tree_built 1
if {[catch {read_constraints [dict get $modes func]} message]} {
  stop $message
}
set_propagated_clock [all_clocks]
source $layer_rc_tcl
if {[llength $spef_files]} {
  foreach corner $corners spef_file $spef_files {
    read_spef -corner $corner $spef_file
  }
} else {
  puts "clock: note: parasitics estimated from the placement, clock wires on M5 as the flow assumes"
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Keep each clock's functional period
foreach clock [all_clocks] {
  dict set skew_limit [get_name $clock] [expr {$skew_fraction * [get_property $clock period]}]
}

# Walk the tree from each clock port
# Buffers, inverters and clock gates pass the clock on. Every pin on the way
# is a tree pin, and any other cell that the clock reaches is a sink.
set tree_pins {}
set tree_drivers {}
set sink_pins [dict create]
set nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      stop "clock [get_name $clock] has no net at [get_full_name $source]"
    }
    lappend nets [$bterm getNet]
  }
}
set seen [dict create]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    lappend tree_pins $pin_name
    if {![$iterm isInputSignal]} {
      lappend tree_drivers $pin_name
      continue
    }
    if {[regexp {^(BUF|HB|INV)} [$master getName]]} {
      set output [$inst findITerm Y]
    } elseif {[string match ICG* [$master getName]]} {
      set output [$inst findITerm GCLK]
    } else {
      dict set sink_pins $pin_name [expr {[$master isBlock] ? [$master getName] : ""}]
      continue
    }
    if {[$output getNet] ne "NULL"} {
      lappend nets [$output getNet]
    }
  }
}
puts "clock: [llength $tree_pins] tree pins, [dict size $sink_pins] sinks"

# Check that the parasitics cover the tree
# Parasitics of another layout leave its nets unannotated, with warnings only.
if {[llength $spef_files]} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found \d+ partially} $annotation -> count names]} {
    stop "could not read the parasitic annotation report:\n$annotation"
  }
  set unannotated [dict create]
  foreach name [string map {\\ ""} $names] {
    dict set unannotated $name 1
  }
  set bare {}
  foreach pin_name $tree_drivers {
    if {[dict exists $unannotated [string map {\\ ""} $pin_name]]} {
      lappend bare $pin_name
    }
  }
  puts "clock: $count drivers without parasitics in the design, [llength $bare] of them in the tree"
  if {[llength $bare]} {
    fail "[llength $bare] clock tree drivers have no parasitics, first [join [lrange $bare 0 4] {, }]"
  }
}

# Sort the sinks into registers, macros and slices
set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  dict set register_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
}
set sink_kind [dict create]
set strays {}
set slice_pins {}
dict for {pin_name master} $sink_pins {
  if {$master eq $macro_master} {
    dict set sink_kind $pin_name macros
  } elseif {$master eq "fcm_slice"} {
    dict set sink_kind $pin_name slices
    lappend slice_pins $pin_name
  } elseif {[dict exists $register_pins $pin_name]} {
    dict set sink_kind $pin_name registers
  } else {
    lappend strays $pin_name
  }
}
set unreached {}
dict for {pin_name found} $register_pins {
  if {![dict exists $sink_pins $pin_name]} {
    lappend unreached $pin_name
  }
}
puts "clock: [dict size $register_pins] register clock pins in the netlist, [dict size $sink_kind] sinks on the tree"
if {[llength $unreached]} {
  fail "[llength $unreached] register clock pins are not on the tree from the clock ports, first [join [lrange $unreached 0 4] {, }]"
}
if {[llength $strays]} {
  fail "the clock reaches [llength $strays] pins of no register, macro or slice, first [join [lrange $strays 0 4] {, }]"
}
if {$level eq "fcm_engine" && [llength $slice_pins] != 8} {
  fail "the clock reaches [llength $slice_pins] slices, not 8"
}
set slice_pins [lsort -dictionary $slice_pins]
set tree_vertices {}
foreach pin_name $tree_pins {
  lappend tree_vertices [lindex [[get_pins $pin_name] vertices] 0]
}

# Summarize the arrivals of one group of sinks
proc spread {arrivals} {
  set sorted [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

dict for {mode sdc_file} $modes {

  # Read the shift constraints over the functional ones
  # Every setting that reaches the tree (clocks, case analysis, drivers and
  # derates) is set again by the shift file, so the figures are shift's.
  if {$mode ne "func"} {
    if {[catch {read_constraints $sdc_file} message]} {
      stop $message
    }
    set_propagated_clock [all_clocks]
  }

  # Find a clock-path slew limit in the SDC
  set channel [open $sdc_file]
  set sdc_text [read $channel]
  close $channel
  set sdc_limit ""
  if {[regexp -line {^\s*set_max_transition\s.*-clock_path.*$} $sdc_text line]} {
    regexp {\s([0-9.]+)(\s|$)} $line -> sdc_limit
  }

  # Read the clock arrival at every sink
  # An arrival lies midway between the early and the late one, on the edge
  # that the sink acts on, as the port budgets take it.
  sta::worst_slack_cmd max
  set arrivals [dict create]
  set unclocked {}
  dict for {pin_name kind} $sink_kind {
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    set times [::clock_arrival::at_vertex $vertex [expr {$edge eq "" ? "rise" : $edge}]]
    if {![dict size $times]} {
      lappend unclocked $pin_name
      continue
    }
    dict set arrivals $pin_name $times
  }
  puts "clock: $mode [dict size $arrivals] sinks clocked"
  if {[llength $unclocked]} {
    fail "$mode: [llength $unclocked] sinks have no clock arrival, first [join [lrange $unclocked 0 4] {, }]"
  }

  foreach corner $corners {

    # Group the arrivals by clock and kind
    set groups [dict create]
    dict for {pin_name times} $arrivals {
      set kind [dict get $sink_kind $pin_name]
      if {$kind eq "slices"} continue
      dict for {clock by_corner} $times {
        set arrival [sta::time_sta_ui [dict get $by_corner $corner]]
        dict lappend groups "$clock $kind" $arrival
        dict lappend groups "$clock all" $arrival
      }
    }

    # Report insertion and skew
    # The bounds apply to registers and macros together where a clock has both.
    foreach key [lsort [dict keys $groups]] {
      lassign $key clock kind
      set mixed [dict exists $groups "$clock macros"]
      if {$kind eq "all" && !$mixed} continue
      set group [dict get $groups $key]
      lassign [spread $group] earliest mean latest skew
      puts [format "clock: %-5s %s %-8s %-9s %5d pins, insertion min %6.1f mean %6.1f max %6.1f ps, skew %6.1f ps" \
        $mode $corner $clock $kind [llength $group] $earliest $mean $latest $skew]
      if {$kind ne ($mixed ? "all" : "registers")} continue
      if {$skew > [dict get $skew_limit $clock]} {
        fail [format "%s %s: %s skew %.1f ps over %.1f ps" $mode $corner $clock $skew [dict get $skew_limit $clock]]
      }
      if {$level eq "fcm_slice" && $clock eq "core_clk" && $kind eq "all" && $mean > $slice_insertion_limit} {
        fail [format "%s %s: mean insertion %.1f ps over %.1f ps" $mode $corner $mean $slice_insertion_limit]
      }
    }

    # Place each slice's registers against the top's
    if {$level eq "fcm_engine"} {
      lassign [spread [dict get $groups "core_clk registers"]] earliest top_mean
      set insertion [dict get $slice_latency $corner]
      set off {}
      foreach pin_name $slice_pins {
        set slice [file dirname $pin_name]
        if {![dict exists $arrivals $pin_name core_clk $corner]} {
          fail "$mode $corner: $pin_name has no core_clk arrival"
          continue
        }
        set arrival [sta::time_sta_ui [dict get $arrivals $pin_name core_clk $corner]]
        set offset [expr {$arrival + $insertion - $top_mean}]
        puts [format "clock: %-5s %s %-8s pin %6.1f ps, registers %6.1f ps, %+6.1f ps from the top's mean %6.1f ps" \
          $mode $corner $slice $arrival [expr {$arrival + $insertion}] $offset $top_mean]
        if {abs($offset) > $slice_offset_limit} {
          lappend off [format "%s %+.1f ps" $slice $offset]
        }
      }
      if {[llength $off]} {
        fail "$mode $corner: [llength $off] slices more than $slice_offset_limit ps from the top's mean ([join $off {, }])"
      }
    }

    # Read the slew at every tree pin
    set scene [list [sta::find_scene $corner]]
    set worst_slew 0.0
    set worst_pin ""
    set worst_sink_slew 0.0
    set worst_sink ""
    set over 0
    foreach pin_name $tree_pins vertex $tree_vertices {
      set slew 0.0
      foreach edge {rise fall} {
        set value [$vertex slew_scenes_string $edge $scene max 0 3]
        if {[string is double -strict $value]} {
          set slew [expr {max($slew, $value)}]
        }
      }
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin $pin_name
      }
      if {[dict exists $sink_pins $pin_name] && $slew > $worst_sink_slew} {
        set worst_sink_slew $slew
        set worst_sink $pin_name
      }
      if {$sdc_limit ne "" && $slew > $sdc_limit} {
        incr over
        if {$over <= 5} {
          fail [format "%s %s: slew %.1f ps at %s over the SDC's %s ps" $mode $corner $slew $pin_name $sdc_limit]
        }
      }
    }
    if {$over > 5} {
      fail "$mode $corner: [expr {$over - 5}] more tree pins over the SDC's clock slew limit"
    }
    puts [format "clock: %-5s %s worst slew in the tree %.1f ps at %s, at a sink %.1f ps at %s%s" \
      $mode $corner $worst_slew $worst_pin $worst_sink_slew $worst_sink \
      [expr {$sdc_limit eq "" ? ", no limit in the SDC" : ", limit $sdc_limit ps"}]]
  }
}

if {$failures} {
  puts "clock: $failures failures"
  exit 1
}
puts "clock: PASS, $level clock tree within its bounds"
