# Engine stage setup

source flow/common/platform.tcl
set_thread_count 4

set design fcm_engine
set build_dir build/fcm_engine
set report_dir $build_dir/reports
file mkdir $report_dir

# The slice's views come from its own flow unless a trial names others.
set slice_views build/fcm_slice/views
if {[info exists ::env(SLICE_VIEWS)]} {
  set slice_views $::env(SLICE_VIEWS)
}

# Read the kit and slice abstracts
proc read_physical_views {} {
  read_lef $::tech_lef
  foreach vt $::vt_flavours {
    read_lef [cell_lef $vt]
  }
  read_lef $::slice_views/fcm_slice.lef
}

# Read the slow-corner Liberty
proc read_timing_views {} {
  foreach vt $::vt_flavours {
    foreach lib [cell_libs ss $vt] {
      read_liberty $lib
    }
  }
  read_liberty $::slice_views/fcm_slice_ss.lib
}

# Read an SDC, failing on any name that matches nothing
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -line {STA-\d+.*not found} $messages]
  if {$unmatched} {
    error "$sdc: $unmatched constraint names match nothing"
  }
  puts "read $sdc"
}

# Fail on unconstrained endpoints and missing delays
# An asynchronous input has no input delay, so a port or endpoint that a
# set_max_delay times counts as constrained. Scan inputs that have no net yet
# wait for stitching.
proc check_constraints {stage} {
  set faults {}
  set unstitched 0
  foreach finding [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set message [lindex $finding 0]
    set open {}
    foreach name [lrange $finding 1 end] {
      set term [[ord::get_db_block] findITerm $name]
      if {$term ne "NULL" && [[$term getMTerm] getName] eq "SI" && [$term getNet] eq "NULL"} {
        incr unstitched
        continue
      }
      if {[regexp {input ports missing} $message]} {
        set bounded [llength [find_timing_paths -from [get_ports $name]]]
      } elseif {[regexp {unconstrained endpoints} $message]} {
        set endpoint [get_pins -quiet $name]
        if {![llength $endpoint]} {
          set endpoint [get_ports -quiet $name]
        }
        set bounded [expr {[llength $endpoint] && [llength [find_timing_paths -to $endpoint -path_delay min_max]]}]
      } else {
        set bounded 0
      }
      if {!$bounded} {
        lappend open $name
      }
    }
    if {[llength $open]} {
      puts "$message"
      puts "  [join [lrange $open 0 19] "\n  "]"
      lappend faults "[llength $open] from '$message'"
    }
  }
  if {$unstitched} {
    puts "$stage: $unstitched scan inputs not stitched yet"
  }
  if {[llength $faults]} {
    error "$stage: check_setup found [join $faults {, }]"
  }
  puts "$stage: check_setup clean"
}

# Fail on slices off the grid, outside the core or overlapping
proc check_slices {stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set unit [$block getDbUnitsPerMicron]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend slices $inst
    }
  }
  set faults {}
  foreach inst $slices {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % round(0.432 * $unit) || [$box yMin] % round(8.64 * $unit)} {
      lappend faults "$name at ([$box xMin] [$box yMin]) is off the 0.432 x 8.64 um grid"
    }
    foreach other $slices {
      if {$other == $inst} {
        continue
      }
      set far [$other getBBox]
      if {[$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $slices] != 8} {
    lappend faults "found [llength $slices] slices, not 8"
  }
  if {[llength $faults]} {
    error "$stage: [join $faults {; }]"
  }
  puts "$stage: [llength $slices] slices placed legally"
}

# Fail on any supply pin left off VDD and VSS
proc check_supply_pins {stage} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$term getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "$stage: [llength $open] supply pins unconnected, first [lrange $open 0 4]"
  }
  puts "$stage: every supply pin connected"
}
