# Standalone SDC timing session

# The kit's Liberty of a corner, both flavours, and the register file's
# The clock gates' sequential Liberty comes as a copy without the when
# condition on the clock arc, as the sign-off command and the flat timing
# check read it, so that registers behind a gate with a constant enable are
# still timed.
# Every flavour is read, since the top's timing ECO swaps drivers to SLVT.
proc standalone_libraries {corner} {
  set gate_dir $::env(GATE_LIBERTY_DIR)
  file mkdir $gate_dir
  set found {}
  foreach vt {RVT LVT SLVT} {
    foreach library [cell_libs $corner $vt] {
      if {[string match *_SEQ_* [file tail $library]]} {
        set copy $gate_dir/[file tail $library]
        if {![file exists $copy] || [file mtime $library] > [file mtime $copy]} {
          set in [open $library]
          set text [read $in]
          close $in
          regsub -all -line {^( *)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
          set temporary $copy.[pid]
          set channel [open $temporary w]
          puts -nonewline $channel $text
          close $channel
          file rename -force $temporary $copy
        }
        set library $copy
      }
      lappend found $library
    }
  }
  lappend found $::macro_lib
  return $found
}

# Instances of the linked design whose cell has no Liberty view
# The linker makes such a cell a black box, which cuts every path through it.
# In a database, cells with only supply pins (taps, fill, decap) have none
# and need none.
proc standalone_unmapped_cells {} {
  set database [expr {[llength [info commands ord::db_has_tech]] && [ord::db_has_tech]}]
  set missing {}
  foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if {[llength [get_lib_cells -quiet */$cell]]} continue
    if {$database} {
      set master [[ord::get_db] findMaster $cell]
      if {$master ne "NULL"} {
        set signal 0
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
        }
        if {!$signal} continue
      }
    }
    lappend missing "[get_full_name $inst] ($cell)"
  }
  return $missing
}

# Parasitics, with the file's own divider
proc read_standalone_spef {spef} {
  set channel [open $spef]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  }
  close $channel
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}

# The sign-off command's analysis settings, which are not SDC
proc set_standalone_analysis {} {
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

# Worst slack, unconstrained endpoints and every endpoint's slack
# Lines: 'worst setup|hold PS', 'unconstrained COUNT', 'unconstrained_pin
# PIN', 'setup|hold PIN PS' (the worst over path groups), 'port_setup|port_hold
# PORT PS' (in the session's time unit, ps with the kit's Liberty), sorted.
proc write_standalone_figures {path} {
  set lines {}
  foreach {side check} {max setup min hold} {
    lappend lines [format "worst %s %.4f" $check [expr {[sta::worst_slack_cmd $side] * 1e12}]]
    set slack [dict create]
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
      set pin [string map {\\ {}} [get_full_name [$end pin]]]
      set value [expr {[$end slack] * 1e12}]
      if {![dict exists $slack $pin] || $value < [dict get $slack $pin]} { dict set slack $pin $value }
    }
    dict for {pin value} $slack { lappend lines [format "%s %s %.4f" $check $pin $value] }
    # Each port's slack, the worst of the paths through it, which holds what
    # an input delay does where another path into the endpoint is worse
    foreach port [concat [all_inputs] [all_outputs]] {
      if {[get_property $port direction] ni {input output}} continue
      set value [get_property $port slack_$side]
      lappend lines [format "port_%s %s %s" $check [get_full_name $port] \
                       [expr {[string is double -strict $value] ? [format %.4f $value] : $value}]]
    }
  }
  set errors [sta::check_timing_cmd 0 0 0 0 1 0 0]
  set pins {}
  foreach error $errors {
    foreach object [lrange $error 1 end] { lappend pins [string map {\\ {}} $object] }
  }
  lappend lines "unconstrained [llength $pins]"
  foreach pin $pins { lappend lines "unconstrained_pin $pin" }
  set channel [open $path w]
  puts $channel [join [lsort $lines] \n]
  close $channel
}

# One line of the main figures of a figures file
proc standalone_summary {path} {
  set channel [open $path]
  set figures [dict create]
  set ends 0
  set ports 0
  while {[gets $channel line] >= 0} {
    switch -- [lindex $line 0] {
      worst { dict set figures [lindex $line 1] [lindex $line 2] }
      unconstrained { dict set figures unconstrained [lindex $line 1] }
      setup - hold { incr ends }
      port_setup - port_hold { incr ports }
    }
  }
  close $channel
  return [format "worst setup %+.1f ps, worst hold %+.1f ps, %d unconstrained endpoints, %d endpoint and %d port slacks" \
            [dict get $figures setup] [dict get $figures hold] [dict get $figures unconstrained] $ends $ports]
}
