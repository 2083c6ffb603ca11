# A standalone SDC read into sta with nothing from the sign-off command

source flow/common/platform.tcl
source flow/common/standalone_sdc_common.tcl

set level $::env(LEVEL)
set sdc $::env(SDC)
set tolerance 0.01

proc fail {message} {
  puts "standalone check: FAIL $message"
  exit 1
}

if {[catch {

  # Nothing of the sign-off command
  set channel [open $sdc]
  set text [join [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*#}] \n]
  close $channel
  foreach word {source at_mean_arrival /opt/signoff sdc.tcl budget_v} {
    if {[string first $word $text] >= 0} { fail "$sdc holds '$word'" }
  }

  suppress_msg 1212
  foreach library [standalone_libraries $::env(CORNER)] { read_liberty $library }
  if {$level eq "fcm_engine"} { read_liberty $::env(SLICE_LIB) }
  read_verilog $::env(NETLIST)
  link_design $level
  set unmapped [standalone_unmapped_cells]
  if {[llength $unmapped]} {
    fail "[llength $unmapped] cells of $::env(NETLIST) have no Liberty view, first: [join [lrange $unmapped 0 4] {, }]"
  }
  read_standalone_spef $::env(SPEF)
  read_sdc $sdc
  if {[namespace exists ::clock_arrival] || [llength [info commands at_mean_arrival]]} {
    fail "the session holds the sign-off command's sdc.tcl"
  }
  read_standalone_spef $::env(SPEF)
  set_standalone_analysis
  write_standalone_figures $::env(RESULT)

  # Compare
  proc load {path} {
    set figures [dict create]
    set channel [open $path]
    while {[gets $channel line] >= 0} {
      lassign $line kind first second
      switch -- $kind {
        worst { dict set figures worst,$first $second }
        unconstrained { dict set figures unconstrained $first }
        unconstrained_pin { dict set figures pin,$first 1 }
        setup - hold - port_setup - port_hold { dict set figures $kind,$first $second }
      }
    }
    close $channel
    return $figures
  }
  set original [load $::env(FIGURES)]
  set standalone [load $::env(RESULT)]
  set differ {}
  foreach key [lsort -unique [concat [dict keys $original] [dict keys $standalone]]] {
    if {![dict exists $original $key] || ![dict exists $standalone $key]} {
      lappend differ "$key only in [expr {[dict exists $original $key] ? "the original" : "the standalone"}]"
    } else {
      set was [dict get $original $key]
      set now [dict get $standalone $key]
      set same [expr {$was eq $now}]
      if {!$same && [string is double -strict $was] && [string is double -strict $now]} {
        catch { set same [expr {abs($was - $now) <= $tolerance}] }
      }
      if {!$same} { lappend differ "$key $was against $now" }
    }
  }
  puts "standalone check: original SDC:   [standalone_summary $::env(FIGURES)]"
  puts "standalone check: standalone SDC: [standalone_summary $::env(RESULT)]"
  if {[llength $differ]} {
    puts "standalone check: [llength $differ] figures differ by more than $tolerance ps, first: [join [lrange $differ 0 4] {; }]"
    fail "$sdc does not time as the original"
  }
  puts "standalone check: PASS $sdc times as the original"

} message]} {
  fail $message
}
exit 0
