# Scan chains stitched again by placement
source flow/load.tcl
source flow/chains.tcl
read_db $out/place.odb

set block [ord::get_db_block]
set chain_plan {core_clk {0 1 2 3 4 5 6} fab_clk {7}}

# Clock port behind a clock pin, through repeaters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[scan_repeater_inverts $master] >= 0} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Flops whose D is fed by a net, through repeaters
proc data_loads {net} {
  set flops {}
  set waiting [list $net]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[scan_repeater_inverts [[$inst getMaster] getName]] >= 0} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend waiting [$out getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "D"} {
        lappend flops $inst
      }
    }
  }
  return $flops
}

proc centre {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops by clock
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set domains [dict create]
set clock_of [dict create]
foreach flop $scan_flops {
  set clock [clock_root [[$flop findITerm CLK] getNet]]
  if {![dict exists $chain_plan $clock]} {
    error "[$flop getName] is clocked by '$clock', which has no scan chain"
  }
  dict set clock_of [$flop getName] $clock
}

# A synchronizer's first stage is stitched straight into its own second
# stage, so that it still feeds nothing but that flop, and no chain ends on
# it. Every other flop is a unit of its own.
set first_stage {sync\.stage1\y}
set paired [dict create]
set units {}
foreach flop $scan_flops {
  set name [$flop getName]
  if {![regexp $first_stage $name]} continue
  set next [data_loads [[$flop findITerm QN] getNet]]
  if {[llength $next] != 1 || ![string match SDFH* [[[lindex $next 0] getMaster] getName]]} {
    error "$name feeds [llength $next] flops, not one second stage"
  }
  set second [lindex $next 0]
  if {[dict get $clock_of [$second getName]] ne [dict get $clock_of $name]} {
    error "$name and its second stage [$second getName] are on different clocks"
  }
  dict set paired $name 1
  dict set paired [$second getName] 1
  lappend units [list $flop $second]
}
foreach flop $scan_flops {
  if {![dict exists $paired [$flop getName]]} {
    lappend units [list $flop]
  }
}
foreach unit $units {
  set clock [dict get $clock_of [[lindex $unit 0] getName]]
  dict lappend domains $clock [concat [centre [lindex $unit 0]] [list $unit]]
}
puts "stitch: [llength $scan_flops] scan flops, [dict size $paired] of them in synchronizer pairs"

# Old chains: free every scan input and scan_out, then drop the repeaters
# that only carried the old chains
set orphans {}
foreach flop $scan_flops {
  set iterm [$flop findITerm SI]
  if {[$iterm getNet] ne "NULL"} {
    lappend orphans [[$iterm getNet] getName]
    $iterm disconnect
  }
}
dict for {clock chains} $chain_plan {
  foreach chain $chains {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL"} {
      error "no port scan_out\[$chain\]"
    }
    set net [$port getNet]
    if {$net ne "NULL"} {
      $port disconnect

      # The old tie net may keep logic loads under the port's name, which
      # the netlist would then write as a second driver of the port
      if {[llength [$net getITerms]]} {
        $net rename "scan_out_${chain}_old"
      }
      lappend orphans [$net getName]
    }
  }
}
set removed 0
while {[llength $orphans]} {
  set orphans [lassign $orphans name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq ""} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[scan_repeater_inverts $master] < 0 && ![string match TIE* $master]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend orphans [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}
puts "stitch: $removed repeaters of the old chains removed"

# Units in serpentine order: down the west half of a region in bands, then up
# the east half, so that both ends of a chain lie at its north edge next to
# the scan ports. The band height gives the shortest serpentine through
# evenly spread points.
proc serpentine {entries} {
  set count [llength $entries]
  if {$count < 2} {
    return $entries
  }
  set by_x [lsort -real -index 0 $entries]
  set half [expr {$count / 2}]
  set order {}
  foreach side [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] going {down up} {
    if {![llength $side]} continue
    set xs [lmap entry $side {lindex $entry 0}]
    set ys [lmap entry $side {lindex $entry 1}]
    set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 1.0)}]
    set bottom [tcl::mathfunc::min {*}$ys]
    set height [expr {max([tcl::mathfunc::max {*}$ys] - $bottom, 1.0)}]
    set band [expr {max(sqrt(3.0 * $width * $height / [llength $side]), $::row_height)}]
    set bands [dict create]
    foreach entry $side {
      set index [expr {int(([lindex $entry 1] - $bottom) / $band)}]
      dict lappend bands $index $entry
    }
    set indices [lsort -integer [dict keys $bands]]
    if {$going eq "down"} {
      set indices [lreverse $indices]
    }
    set eastward 1
    foreach index $indices {
      set row [lsort -real -index 0 [dict get $bands $index]]
      if {!$eastward} {
        set row [lreverse $row]
      }
      lappend order {*}$row
      set eastward [expr {!$eastward}]
    }
  }
  return $order
}

# Connect a chain's units from scan_in to scan_out
proc stitch_chain {chain units} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $port connect $previous
  }
  foreach unit $units {
    foreach flop $unit {
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_QN"]
        $output connect $previous
      }
    }
  }

  # The chain leaves through an AND2 with scan_en, so that scan_out is 0
  # outside shift. The gate starts at its pin, and the clock tree stage
  # buffers the port and legalizes both.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set master [[ord::get_db] findMaster $::scan_out_gate_cell]
  set gate [odb::dbInst_create $block $master "scan_out_gate_$chain"]
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $::scan_enable
  [$gate findITerm Y] connect $gated
  $port connect $gated

  set box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}

# The scan_out gates take scan_en behind its first buffer, if it has one
set scan_out_gate_cell AND2x2_ASAP7_75t_L
set scan_enable [[$block findBTerm scan_en] getNet]
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal] && [scan_repeater_inverts [[[$iterm getInst] getMaster] getName]] == 0} {
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set scan_enable [$output getNet]
      }
    }
    break
  }
}
puts "stitch: scan_out gates take scan_en from [$scan_enable getName]"

# Regions of equal flop count, west to east, one a chain
set report [open $out/reports/stitch.txt w]
dict for {clock chains} $chain_plan {
  if {![dict exists $domains $clock]} {
    error "no scan flops on $clock"
  }
  set entries [lsort -real -index 0 [dict get $domains $clock]]
  set total 0
  foreach entry $entries {
    incr total [llength [lindex $entry 2]]
  }
  set regions [llength $chains]
  set index 0
  set taken 0
  foreach chain $chains {
    set goal [expr {round(double($total) * ([lsearch $chains $chain] + 1) / $regions)}]
    set region {}
    while {$index < [llength $entries] && $taken < $goal} {
      set entry [lindex $entries $index]
      lappend region $entry
      incr taken [llength [lindex $entry 2]]
      incr index
    }
    set units [lmap entry [serpentine $region] {lindex $entry 2}]
    stitch_chain $chain $units

    set length 0
    set wire 0.0
    set last {}
    foreach unit $units {
      foreach flop $unit {
        set here [centre $flop]
        if {[llength $last]} {
          set wire [expr {$wire + abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
        }
        set last $here
        incr length
      }
    }
    puts $report [format "chain %d  %-8s %5d flops  %8.0f um between flops" $chain $clock $length $wire]
  }
}
close $report
puts [exec cat $out/reports/stitch.txt]

# Chain order and polarity for the shift simulation
set traced [write_scan_chains $out/reports/scan_chains.txt 8]
if {$traced != [llength $scan_flops]} {
  error "the chains hold $traced of [llength $scan_flops] scan flops"
}
puts "stitch: $traced flops on 8 chains, written to $out/reports/scan_chains.txt"

write_db $out/stitch.odb
