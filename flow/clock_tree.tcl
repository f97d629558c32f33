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

# Clusters of at most a given size and half perimeter from points {x y}.
# A cluster wider than the limit is split in two, and so on down. Returns
# {groups centres}, each group a list of indices into the points.
proc capacity_clusters {points max_size max_span} {
  set parts [expr {int(ceil(double([llength $points]) / $max_size))}]
  lassign [capacity_partition $points $parts] groups centres
  set kept_groups {}
  set kept_centres {}
  foreach members $groups centre $centres {
    if {[llength $members] < 2 || [cluster_span $points $members] <= $max_span} {
      lappend kept_groups $members
      lappend kept_centres $centre
      continue
    }
    set half [expr {int(ceil([llength $members] / 2.0))}]
    lassign [capacity_clusters [lmap member $members {lindex $points $member}] $half $max_span] parts_groups parts_centres
    foreach part $parts_groups centre $parts_centres {
      lappend kept_groups [lmap index $part {lindex $members $index}]
      lappend kept_centres $centre
    }
  }
  list $kept_groups $kept_centres
}

proc cluster_span {points members} {
  set xs [lmap member $members {lindex $points $member 0}]
  set ys [lmap member $members {lindex $points $member 1}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# k-means with a capacity: each round assigns the closest point-centre
# pairs first, and a full cluster takes no more
proc capacity_partition {points parts} {
  set capacity [expr {int(ceil(double([llength $points]) / $parts))}]
  set order [lsort -indices -real -index 0 $points]
  set centres {}
  for {set k 0} {$k < $parts} {incr k} {
    lappend centres [lindex $points [lindex $order [expr {int(($k + 0.5) * [llength $points] / $parts)}]]]
  }
  for {set round 0} {$round < 12} {incr round} {
    set pairs {}
    set index 0
    foreach point $points {
      lassign $point x y
      for {set k 0} {$k < $parts} {incr k} {
        lassign [lindex $centres $k] centre_x centre_y
        lappend pairs [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $index $k]
      }
      incr index
    }
    set groups [lrepeat $parts {}]
    set taken [lrepeat [llength $points] 0]
    foreach pair [lsort -real -index 0 $pairs] {
      lassign $pair distance index k
      if {[lindex $taken $index] || [llength [lindex $groups $k]] >= $capacity} continue
      lset taken $index 1
      lset groups $k [concat [lindex $groups $k] $index]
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
  list $groups $centres
}

proc register_pins {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc pin_points {iterms} {
  lmap iterm $iterms {
    lassign [pin_location $iterm] x y
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
  }
}

# The weaker of two leaf masters for a cluster under the given size, so
# that small clusters are not clocked well ahead of full ones
proc leaf_master {masters count} {
  lassign $masters small large threshold
  [ord::get_db] findMaster [expr {$count < $threshold ? $small : $large}]
}

# Every clock gate split into clones of at most max_sinks registers, each
# at the centroid of its registers
proc cluster_gates {max_sinks max_span masters} {
  set block [ord::get_db_block]
  set cloned 0
  set gates [lmap inst [$block getInsts] {expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}}]
  foreach inst $gates {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set sinks [register_pins $gated]
    lassign [capacity_clusters [pin_points $sinks] $max_sinks $max_span] groups centres
    foreach members $groups centre $centres {
      lassign $centre centre_x centre_y
      set master [leaf_master $masters [llength $members]]
      if {$members eq [lindex $groups 0]} {
        $inst swapMaster $master
        $inst setLocation [ord::microns_to_dbu $centre_x] [ord::microns_to_dbu $centre_y]
        continue
      }
      set clone [odb::dbInst_create $block $master "clock_gate_clone_$cloned"]
      $clone setLocation [ord::microns_to_dbu $centre_x] [ord::microns_to_dbu $centre_y]
      $clone setPlacementStatus PLACED
      foreach pin {CLK ENA SE} {
        set pin_net [[$inst findITerm $pin] getNet]
        if {$pin_net ne "NULL"} {
          [$clone findITerm $pin] connect $pin_net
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
      incr cloned
    }
  }
  return $cloned
}

# The registers straight on a clock net, in clusters of at most max_sinks
# behind a leaf buffer each at their centroid. Returns the leaf nets.
proc cluster_registers {net_name max_sinks max_span masters} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set sinks [register_pins $net]
  lassign [capacity_clusters [pin_points $sinks] $max_sinks $max_span] groups centres
  set leaves {}
  set index 0
  foreach members $groups centre $centres {
    lassign $centre centre_x centre_y
    set leaf [odb::dbInst_create $block [leaf_master $masters [llength $members]] "${net_name}_leaf_buffer_$index"]
    $leaf setLocation [ord::microns_to_dbu $centre_x] [ord::microns_to_dbu $centre_y]
    $leaf setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $block "${net_name}_leaf_$index"]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $net
    [$leaf findITerm Y] connect $leaf_net
    foreach member $members {
      set iterm [lindex $sinks $member]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    lappend leaves [$leaf_net getName]
    incr index
  }
  return $leaves
}

# The levels above the leaf drivers of a clock net: at each level its loads
# are clustered, at most fanout to a cluster within that level's span, and
# each cluster gets a buffer of that level's master at its centroid. The
# last level is a single buffer. Returns the buffer count of each level.
proc build_clock_levels {net_name fanout spans masters} {
  set block [ord::get_db_block]
  set root [$block findNet $net_name]
  set pins {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} { lappend pins $iterm }
  }
  set counts {}
  set level 0
  foreach span $spans master_name $masters {
    incr level
    set master [[ord::get_db] findMaster $master_name]
    set size [expr {$level == [llength $spans] ? [llength $pins] : $fanout}]
    lassign [capacity_clusters [pin_points $pins] $size $span] groups centres
    set next {}
    set index 0
    foreach members $groups centre $centres {
      lassign $centre x y
      set buffer [odb::dbInst_create $block $master "${net_name}_level${level}_buffer_$index"]
      $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block "${net_name}_level${level}_$index"]
      $net setSigType CLOCK
      foreach member $members {
        set iterm [lindex $pins $member]
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm A] connect $root
      [$buffer findITerm Y] connect $net
      lappend next [$buffer findITerm A]
      incr index
    }
    lappend counts $index
    set pins $next
  }
  return $counts
}

# A root buffer at each clock port, so that the port drives a short wire
proc root_buffers {ports master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  foreach port $ports {
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [$master getHeight])}]
    set net [odb::dbNet_create $block "${port}_root"]
    $net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    set buffer [odb::dbInst_create $block $master "${port}_root_buffer"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

# Repeaters on the long nets of the upper levels. The levels' buffers sit at
# their loads' centroid, so a net of the top levels can still carry its
# edge over a hundred microns: on record 15's routed tree the root net
# (151 um from the port's buffer to the top buffer) and the top net (a
# BUFx16f to five loads up to 111 um away) put 64 to 69 ps of slew at TT on
# their loads, where wire resistance and not drive sets the edge. Each level
# whose farthest load lies more than max_um from its driver gets, on every
# net of the level, a chain of buffers to each load, evenly spaced on the
# way, so that every leaf driver still sits the same number of cells below
# the root. Returns, per level from the root down, the farthest load in um
# and the buffers added.
proc repeat_long_clock_nets {net_name levels max_um master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set max_dbu [ord::microns_to_dbu $max_um]
  set groups [list [list root [list [$block findNet $net_name]]]]
  for {set level $levels} {$level >= 1} {incr level -1} {
    set nets {}
    foreach inst [$block getInsts] {
      if {[string match "${net_name}_level${level}_buffer_*" [$inst getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
    if {![llength $nets]} {
      error "clock level $level of $net_name has no buffer"
    }
    lappend groups [list $level $nets]
  }
  set summary {}
  foreach group $groups {
    lassign $group level nets
    set farthest 0
    set loads {}
    foreach net $nets {
      set driver [net_driver $net]
      if {$driver eq ""} {
        error "clock net [$net getName] has no driver"
      }
      lassign [pin_location $driver] from_x from_y
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [pin_location $iterm] x y
        set farthest [expr {max($farthest, abs($x - $from_x) + abs($y - $from_y))}]
        lappend loads [list $net $iterm $from_x $from_y $x $y]
      }
    }
    set count [expr {max(0, int(ceil(double($farthest) / $max_dbu)) - 1)}]
    set index 0
    if {$count} {
      foreach load $loads {
        lassign $load net iterm from_x from_y x y
        set feed $net
        for {set step 1} {$step <= $count} {incr step} {
          set share [expr {double($step) / ($count + 1)}]
          set name "${net_name}_repeat_${level}_${index}_$step"
          set buffer [odb::dbInst_create $block $master "${name}_buffer"]
          $buffer setLocation [expr {round($from_x + $share * ($x - $from_x))}] [expr {round($from_y + $share * ($y - $from_y))}]
          $buffer setPlacementStatus PLACED
          set next [odb::dbNet_create $block $name]
          $next setSigType CLOCK
          [$buffer findITerm A] connect $feed
          [$buffer findITerm Y] connect $next
          set feed $next
        }
        $iterm disconnect
        $iterm connect $feed
        incr index
      }
    }
    lappend summary [list $level [format %.1f [ord::dbu_to_microns $farthest]] [expr {$count * $index}]]
  }
  return $summary
}
