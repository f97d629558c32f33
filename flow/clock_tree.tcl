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

# Clock gates whose registers spread wider than the limit are cloned, one
# clone for each cluster of about the given size, on the gate's own clock,
# enable and test-enable nets. The clusters come from k-means on the
# registers' clock pins, and the original keeps the one nearest to it.
# Returns the number of clones.
proc clone_wide_gates {limit_um part_um} {
  set block [ord::get_db_block]
  set cloned 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set sinks {}
    set points {}
    foreach iterm [$gated getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [pin_location $iterm] x y
      lappend sinks $iterm
      lappend points [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    if {[llength $sinks] < 2} continue
    set xs [lsort -real [lmap point $points {lindex $point 0}]]
    set ys [lsort -real [lmap point $points {lindex $point 1}]]
    set span [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])}]
    if {$span <= $limit_um} continue
    set parts [expr {int(ceil($span / $part_um))}]

    # Seeds spread along x, then twenty rounds of k-means
    set order [lsort -indices -real -index 0 $points]
    set centres {}
    for {set k 0} {$k < $parts} {incr k} {
      lappend centres [lindex $points [lindex $order [expr {int(($k + 0.5) * [llength $points] / $parts)}]]]
    }
    for {set round 0} {$round < 20} {incr round} {
      set groups [lrepeat $parts {}]
      set index 0
      foreach point $points {
        lassign $point x y
        set best 0
        set best_distance Inf
        for {set k 0} {$k < $parts} {incr k} {
          lassign [lindex $centres $k] centre_x centre_y
          set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
          if {$distance < $best_distance} {
            set best $k
            set best_distance $distance
          }
        }
        lset groups $best [concat [lindex $groups $best] $index]
        incr index
      }
      for {set k 0} {$k < $parts} {incr k} {
        set members [lindex $groups $k]
        if {![llength $members]} continue
        set sum_x 0.0
        set sum_y 0.0
        foreach member $members {
          set sum_x [expr {$sum_x + [lindex $points $member 0]}]
          set sum_y [expr {$sum_y + [lindex $points $member 1]}]
        }
        lset centres $k [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
      }
    }

    lassign [$inst getLocation] gate_x gate_y
    set gate_x [ord::dbu_to_microns $gate_x]
    set gate_y [ord::dbu_to_microns $gate_y]
    set keep 0
    set keep_distance Inf
    for {set k 0} {$k < $parts} {incr k} {
      lassign [lindex $centres $k] centre_x centre_y
      set distance [expr {abs($gate_x - $centre_x) + abs($gate_y - $centre_y)}]
      if {$distance < $keep_distance} {
        set keep $k
        set keep_distance $distance
      }
    }

    for {set k 0} {$k < $parts} {incr k} {
      set members [lindex $groups $k]
      if {$k == $keep || ![llength $members]} continue
      set clone [odb::dbInst_create $block $master "clock_gate_clone_$cloned"]
      lassign [lindex $centres $k] centre_x centre_y
      $clone setLocation [ord::microns_to_dbu $centre_x] [ord::microns_to_dbu $centre_y]
      $clone setPlacementStatus PLACED
      foreach pin {CLK ENA SE} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$clone findITerm $pin] connect $net
        }
      }
      set net [odb::dbNet_create $block "clock_gate_clone_clock_$cloned"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach member $members {
        set iterm [lindex $sinks $member]
        $iterm disconnect
        $iterm connect $net
      }
      puts [format "cts: %s cloned for %d of its %d registers at (%.0f, %.0f) um, span %.0f um" [$inst getName] \
        [llength $members] [llength $sinks] $centre_x $centre_y $span]
      incr cloned
    }
  }
  return $cloned
}
