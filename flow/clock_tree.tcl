# Clock-tree walks and repairs shared by the tree and global-route stages

# Leaf nets below a clock net, through the tree's own buffers but not
# through clock gates
proc tree_leaves {net} {
  set leaves {}
  set waiting [list $net]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend waiting [$output getNet]
        }
      } elseif {[string match SDF* [[$inst getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc sta_pin {iterm} {
  get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"
}

# Registers below a clock net, through buffers, split into those behind
# clock gates and those on the tree itself
proc tree_registers {net} {
  set free {}
  set gated [dict create]
  set waiting [list [list $net ""]]
  while {[llength $waiting]} {
    set waiting [lassign $waiting item]
    lassign $item net gate
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend waiting [list [$output getNet] $gate]
        }
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [$inst findITerm GCLK]
        if {[$output getNet] ne "NULL"} {
          lappend waiting [list [$output getNet] $inst]
        }
      } elseif {[string match SDF* $master]} {
        if {$gate eq ""} {
          lappend free $inst
        } else {
          dict lappend gated [$gate getName] $inst
        }
      }
    }
  }
  list $free $gated
}

proc mean_arrival {flops} {
  set total 0.0
  foreach flop $flops {
    set total [expr {$total + [get_property [get_pins -of_objects [get_cells [$flop getName]] -filter "name == CLK"] \
      arrival_max_rise]}]
  }
  expr {$total / [llength $flops]}
}

# Clock sinks of a net: register and SRAM clock pins
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match SDF* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Every net below a clock root that reaches sinks, through buffers,
# inverters and clock gates
proc clock_leaf_nets {net} {
  set leaves {}
  set waiting [list $net]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output ""
      if {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
        set output [$inst findITerm Y]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [$inst findITerm GCLK]
      }
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lappend waiting [$output getNet]
      }
    }
    if {[llength [clock_sinks $net]]} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Clock nets whose loads see a slow edge on routed estimates. The loads
# farther than the given distance from the driver get a buffer of their own
# at their centroid, which shortens the driver's wire. Returns the count.
proc split_slow_clock_nets {slew_limit_ps distance_um buffer} {
  set block [ord::get_db_block]
  set distance [ord::microns_to_dbu $distance_um]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
      }
    }
    if {$worst <= $slew_limit_ps} continue
    lassign [pin_location $driver] driver_x driver_y
    set far {}
    set far_iterms {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [pin_location $iterm] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $distance} {
        lappend far [sta_pin $iterm]
        lappend far_iterms $iterm
        incr sum_x $x
        incr sum_y $y
      }
    }
    if {![llength $far]} continue
    set x [ord::dbu_to_microns [expr {$sum_x / [llength $far]}]]
    set y [ord::dbu_to_microns [expr {$sum_y / [llength $far]}]]
    insert_buffer -buffer_cell $buffer -net [$net getName] -load_pins $far \
      -buffer_name "clock_split_buffer_$split" -net_name "clock_split_$split" -location [list $x $y]
    [[lindex $far_iterms 0] getNet] setSigType CLOCK
    puts [format "clock: %s, %.1f ps slew, %d of its loads split off" [$net getName] $worst [llength $far]]
    incr split
  }
  return $split
}

# Clock cells that a net drives, each as its input pin and output net
proc clock_children {net} {
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
      set output [$inst findITerm Y]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [$inst findITerm GCLK]
    } else {
      continue
    }
    if {[$output getNet] ne "NULL"} {
      lappend children [list $iterm [$output getNet]]
    }
  }
  return $children
}

# Latest sink arrival below each net of a tree, into the array named
proc latest_below {net latest_name} {
  upvar 1 $latest_name latest
  set worst -Inf
  foreach iterm [clock_sinks $net] {
    set worst [expr {max($worst, [get_property [sta_pin $iterm] arrival_max_rise])}]
  }
  foreach child [clock_children $net] {
    set worst [expr {max($worst, [latest_below [lindex $child 1] latest])}]
  }
  set latest([$net getName]) $worst
  return $worst
}

# Early branches of a tree are delayed towards a target, by default the
# given percentile of the leaves' mean arrivals. Each cell gets as many
# delay buffers ahead of its input as its whole branch can take at the
# given step, so that the delay sits as high in the tree as it can, and a
# clock gate moves with its registers. Counts round down, since a delay
# added can't be taken back and a later round makes up the rest. Returns the target and the number of
# buffers added.
proc balance_tree {root percentile step_ps buffer tag {target ""}} {
  set block [ord::get_db_block]
  set root_net [$block findNet $root]
  if {$target eq ""} {
    set means {}
    foreach net [clock_leaf_nets $root_net] {
      set total 0.0
      set sinks [clock_sinks $net]
      foreach iterm $sinks {
        set total [expr {$total + [get_property [sta_pin $iterm] arrival_max_rise]}]
      }
      lappend means [expr {$total / [llength $sinks]}]
    }
    set means [lsort -real $means]
    set target [lindex $means [expr {int($percentile / 100.0 * ([llength $means] - 1))}]]
  }
  array set latest {}
  latest_below $root_net latest

  set added 0
  set waiting [list [list $root_net 0.0]]
  while {[llength $waiting]} {
    set waiting [lassign $waiting item]
    lassign $item net delay
    foreach child [clock_children $net] {
      lassign $child input output
      set shortfall [expr {$target - $latest([$output getName]) - $delay}]
      set count [expr {int(floor($shortfall / $step_ps))}]
      set inst [$input getInst]
      lassign [$inst getLocation] x y
      for {set i 0} {$i < $count} {incr i} {
        set name "${tag}_$added"
        insert_buffer -buffer_cell $buffer -net [[$input getNet] getName] -load_pins [sta_pin $input] \
          -buffer_name "${name}_buffer" -net_name $name \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        [$input getNet] setSigType CLOCK
        incr added
      }
      lappend waiting [list $output [expr {$delay + max(0, $count) * $step_ps}]]
    }
  }
  puts [format "clock: %s balanced to %.1f ps, %d buffers" $root $target $added]
  list $target $added
}
