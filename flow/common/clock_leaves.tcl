# Clock leaf clean-up

# Clock buffers that drive registers too far away
# leaf_reach bounds the distance from a clock buffer to a sink it drives.
set leaf_reach [expr {round(20.0 * $unit)}]
set leaf_most 16
proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Move each buffer that drives only sinks to their middle
# A branch buffer of the east tap's tree stood 70 to 87 um from the seven
# registers that it drove alone, which gave them 61 ps of clock slew at TT
# on global-route estimates. Such a buffer, when further than leaf_reach
# from the middle of its sinks, moves there; legalization follows.
set centred 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set sinks [leaf_sinks [$output getNet]]
  if {![llength $sinks]} {
    continue
  }
  set buffers 0
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    if {[[$iterm getInst] findITerm Y] ne "NULL" && [string match clkbuf_* [[$iterm getInst] getName]]} {
      incr buffers
    }
    lassign [$iterm getAvgXY] found sink_x sink_y
    incr sum_x $sink_x
    incr sum_y $sink_y
  }
  if {$buffers} {
    continue
  }
  set middle_x [expr {$sum_x / [llength $sinks]}]
  set middle_y [expr {$sum_y / [llength $sinks]}]
  lassign [$output getAvgXY] found x y
  if {abs($middle_x - $x) + abs($middle_y - $y) > $leaf_reach} {
    lassign [$inst getLocation] inst_x inst_y
    $inst setLocation [expr {$inst_x + $middle_x - $x}] [expr {$inst_y + $middle_y - $y}]
    incr centred
  }
}
puts "cts: $centred buffers that drive only sinks moved to the middle of their sinks"
# Hang far sinks on the nearest buffer of their own tree
# The builder's clustering puts the sinks that fit no cluster into one last
# leaf. Below each of the skid buffer's two entry gates, whose registers
# stand in a column as tall as the die, that leaf took 8 registers spread
# over 196 um, which gave 154 ps of clock slew at TT and up to 120 ps of
# skew to their neighbours. Branch buffers drive a few sinks directly too,
# one of them 40 um away. A sink further than leaf_reach from its buffer
# moves to the nearest buffer of the same tree (the same gate or tap) that
# drives sinks, when that one is nearer; between a branch and a leaf that
# shifts its clock by about one buffer. A leaf left without a load is
# removed.
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_(?:leaf_\d+|\d+_\d+__f|\d+)_(.+)$} [$inst getName] -> tree]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set drives_sinks 0
  foreach iterm [leaf_sinks $net] {
    if {![string match clkbuf_* [[$iterm getInst] getName]]} {
      set drives_sinks 1
    }
  }
  if {$drives_sinks} {
    lassign [[$inst findITerm Y] getAvgXY] found x y
    dict lappend leaves $tree [list $inst $net $x $y]
  }
}
set moved 0
set removed 0
dict for {tree entries} $leaves {
  foreach entry $entries {
    lassign $entry inst net x y
    foreach iterm [leaf_sinks $net] {
      if {[string match clkbuf_* [[$iterm getInst] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$distance <= $leaf_reach} {
        continue
      }
      set best ""
      set best_distance $distance
      foreach other $entries {
        lassign $other other_inst other_net other_x other_y
        if {$other_net eq $net || [llength [leaf_sinks $other_net]] >= $leaf_most} {
          continue
        }
        set other_distance [expr {abs($sink_x - $other_x) + abs($sink_y - $other_y)}]
        if {$other_distance < $best_distance} {
          set best $other_net
          set best_distance $other_distance
        }
      }
      if {$best ne ""} {
        $iterm disconnect
        $iterm connect $best
        incr moved
      }
    }
  }
  foreach entry $entries {
    lassign $entry inst net x y
    if {![llength [leaf_sinks $net]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
}
puts [format "cts: %d far sinks moved to a nearer leaf of their tree, %d empty leaves removed" $moved $removed]

# Give the sinks still far from their buffer a buffer of their own
# A branch buffer of tap 5 drove ten loads over 57 um, two of them
# registers at the far end with 66 ps of clock slew at TT on global-route
# estimates, and its tree had no buffer nearer to them. The far sinks of
# such a buffer, split by the side on which they lie, get a new buffer at
# their middle. Only sinks beyond far_reach count: at leaf_reach it added
# 73 buffers and 290 hold buffers more. Fed from the same net, the new
# buffer put its sinks one stage after their neighbours, and on the routed
# top of trial t15 three of them were the top's latest registers, 82 to
# 99 ps after the mean at SS, which took the own check's skew over its
# bound. The new buffer is therefore fed from the net that feeds the old
# one, so that its sinks keep their neighbours' number of stages.
set far_reach [expr {round(35.0 * $unit)}]
set far_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set far_buffers 0
set far_buffer_insts {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  lassign [$output getAvgXY] found x y
  set groups [dict create]
  foreach iterm [leaf_sinks $net] {
    if {[string match clkbuf_* [[$iterm getInst] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found sink_x sink_y
    if {abs($sink_x - $x) + abs($sink_y - $y) <= $far_reach} {
      continue
    }
    if {abs($sink_x - $x) >= abs($sink_y - $y)} {
      set side [expr {$sink_x < $x ? "west" : "east"}]
    } else {
      set side [expr {$sink_y < $y ? "south" : "north"}]
    }
    dict lappend groups $side $iterm
  }
  dict for {side iterms} $groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found sink_x sink_y
      incr sum_x $sink_x
      incr sum_y $sink_y
    }
    set name clkbuf_far_$far_buffers
    set buffer [odb::dbInst_create $block $far_master $name]
    set far_net [odb::dbNet_create $block ${name}_out]
    $far_net setSigType CLOCK
    [$buffer findITerm A] connect [[$inst findITerm A] getNet]
    [$buffer findITerm Y] connect $far_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $far_net
    }
    $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    lappend far_buffer_insts $buffer
    incr far_buffers
  }
}
puts "cts: $far_buffers buffers added for sinks still far from their clock buffer"
set widest 0
set widest_leaf ""
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  lassign [[$inst findITerm Y] getAvgXY] found x y
  foreach iterm [leaf_sinks [[$inst findITerm Y] getNet]] {
    if {[string match clkbuf_* [[$iterm getInst] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$distance > $widest} {
      set widest $distance
      set widest_leaf [$inst getName]
    }
  }
}
puts [format "cts: farthest sink from its clock buffer %.1f um, at %s" [expr {$widest / double($unit)}] $widest_leaf]
