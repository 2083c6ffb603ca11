# Engine power grid decks

source flow/top/setup.tcl
set_thread_count 2

# Stop on input that cannot be read
proc stop {message} {
  puts "ir: FAIL $message"
  exit 1
}

# Check the inputs
# read_db aborts the whole session on a file that is not a database, so the
# header is checked first.
foreach name {DESIGN_DB SPEF SOURCES SLICE_REPORT IR_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set design_db $::env(DESIGN_DB)
foreach file [list $design_db $::env(SPEF) $::env(SOURCES) $::env(SLICE_REPORT) $slice_views/fcm_slice.lef] {
  if {![file isfile $file]} {
    stop "no file $file"
  }
}
set channel [open $design_db rb]
set magic [read $channel 8]
close $channel
if {$magic ne "EHTABDAN"} {
  stop "$design_db is not an OpenDB database"
}
set ir_dir $::env(IR_DIR)
file mkdir $ir_dir

# Keep every n-th bump point only
# A value above 1 starves the grid on purpose, for the check's own test.
set bump_keep 1
if {[info exists ::env(BUMP_KEEP)] && $::env(BUMP_KEEP) ne ""} {
  set bump_keep $::env(BUMP_KEEP)
}
if {![string is integer -strict $bump_keep] || $bump_keep < 1} {
  stop "BUMP_KEEP must be a whole number of at least 1, not '$bump_keep'"
}

# Read the routed layout at TT
read_physical_views
read_timing_views tt
read_db $design_db
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  stop "$design_db holds [$block getName], not $design"
}
puts "ir: $design from $design_db"
read_constraints constraints/$design/func.sdc
read_spef $::env(SPEF)

# Set the layer resistances
# PSM takes them from the kit's layer RC file, which the flow sources in every
# stage. That file stops at M7 and V8, and the kit's LEF gives no resistance,
# so M8 and M9 take the resistance per micron of a minimum-width wire from the
# kit's extraction rules, which the flow extracts with. That is 0.338 and
# 0.356 ohm per square, against 0.401 on M7.
source $layer_rc_tcl
set_layer_rc -layer M8 -resistance 8.44656E-03
set_layer_rc -layer M9 -resistance 8.89465E-03
set_debug_level PSM resistance 1

# Set the supplies at TT
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set volts [dict create VDD $supply VSS 0.0]

# Give each slice its own signed-off power
# The slice's timing model carries no power, so without this the slices draw
# nothing. Cells of the top keep the power that OpenSTA finds with its
# default activity on the extracted parasitics.
set channel [open $::env(SLICE_REPORT)]
set report [read $channel]
close $channel
if {![regexp {"power_mw":\s*([0-9.eE+-]+)} $report -> slice_mw]} {
  stop "$::env(SLICE_REPORT) has no power_mw figure"
}
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend slices $inst
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$slice_mw * 1e-3}]
  }
}
if {![llength $slices]} {
  stop "$design has no slice instances"
}
puts [format "ir: %d slices at %.2f mW each, from %s" [llength $slices] $slice_mw $::env(SLICE_REPORT)]

# Take taps and fillers off the supplies in this session
# They have no Liberty cell, so PSM gives their pins no current entry, and
# write_pg_spice then stops on the first one. Their supply pins lie on the
# cell rails, so the grid keeps its shape without them.
set modelled [dict create]
set detached 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {![dict exists $modelled $name]} {
    dict set modelled $name [llength [get_lib_cells -quiet */$name]]
  }
  if {[dict get $modelled $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      $iterm disconnect
      incr detached
    }
  }
}
puts "ir: $detached supply pins of cells without a Liberty model taken off the grid"

# Write the slices' supply pin shapes
# Each shape is given in database units of the top, after the slice's
# orientation.
set unit [$block getDbUnitsPerMicron]
set pin_file $ir_dir/slice_pins.csv
set channel [open $pin_file w]
puts $channel "instance,net,layer,x_min,y_min,x_max,y_max,unit"
foreach inst $slices {
  set box [$inst getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set orient [$inst getOrient]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      stop "[$inst getName]/[$mterm getName] has no net"
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        switch $orient {
          R0 {}
          MX {lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1}
          MY {lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1}
          R180 {
            lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
            lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
          }
          default {stop "[$inst getName] is placed $orient, which this check does not map"}
        }
        puts $channel [join [list [$inst getName] [$net getName] [[$shape getTechLayer] getName] \
          [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] \
          [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}] $unit] ,]
      }
    }
  }
}
close $channel
puts "ir: wrote $pin_file"

# Read the bump points of each rail
set channel [open $::env(SOURCES)]
set sources_text [read $channel]
close $channel
foreach net {VDD VSS} {
  set start [string first "sources.$net = \[" $sources_text]
  if {$start < 0} {
    stop "$::env(SOURCES) has no sources.$net list"
  }
  set end [string first "\n\]" $sources_text $start]
  set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} [string range $sources_text $start $end]]
  if {![llength $points]} {
    stop "$::env(SOURCES) lists no M9 points for $net"
  }

  # Write one source of 1.6 um, the strap width, for every kept point
  # PSM takes every line of the file as a source, an empty last line too, so
  # the file ends without a newline.
  set vsrc_file $ir_dir/$net.vsrc
  set channel [open $vsrc_file w]
  set count 0
  set kept 0
  foreach {match x y} $points {
    if {$count % $bump_keep == 0} {
      if {$kept} {
        puts $channel ""
      }
      puts -nonewline $channel "$x,$y,1.6,[dict get $volts $net]"
      incr kept
    }
    incr count
  }
  close $channel
  puts "ir: $net fed at $kept of $count bump points"

  # Solve with each slice on one node, then write the deck
  # write_pg_spice takes its currents from the last solution of the net.
  utl::teeStringBegin
  analyze_power_grid -net $net -vsrc $vsrc_file
  set psm_report [utl::teeStringEnd]
  if {![regexp {Percentage drop\s*:\s*([0-9.]+)} $psm_report -> psm_percent]} {
    stop "analyze_power_grid gave no drop for $net"
  }
  puts "ir: $net drop by PSM, each slice drawn at one node: $psm_percent%"
  write_pg_spice -net $net -vsrc $vsrc_file $ir_dir/$net.sp
  puts "ir: wrote $ir_dir/$net.sp"
}
