# Release 1.1 ECO, first session: a gate on each scan_out, on release 1.0's routed database
#
# Each scan_out bit carries its chain's last flop, which no reset clears. An
# AND2 now sits between that flop's net and the port buffer, with its second
# input on scan_en, so the pin is zero outside shift and carries the chain
# unchanged in shift. The port buffers stay, so every port keeps its buffer
# and its pin.
source flow/backend.tcl
read_stage $::env(ECO_BASE)/final.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

file delete -force $out/eco_repair.odb $out/reports/eco_changes.txt
file mkdir $out/reports

set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set chain_count 8

proc is_fill {inst} {
  regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]
}
proc is_repeater {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# Port buffer and chain end of each scan_out
set port_buffers {}
set chain_ends {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan_out\[$chain\] is missing or unconnected"
  }
  set drivers {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1 || ![is_buffer [lindex $drivers 0]]} {
    error "scan_out\[$chain\] is not driven by one port buffer"
  }
  set buffer [lindex $drivers 0]
  set end_net [[$buffer findITerm A] getNet]
  if {$end_net eq "NULL"} {
    error "the port buffer [$buffer getName] of scan_out\[$chain\] has no input net"
  }
  lappend port_buffers $buffer
  lappend chain_ends $end_net
  puts "eco: scan_out\[$chain\] port buffer [$buffer getName], chain end [$end_net getName]"
}

# Sites for a gate beside a port buffer, right side first. A site is free
# when only fill covers it; taps, logic and the core edge are not.
proc fill_under {row_insts x y width} {
  set core [[ord::get_db_block] getCoreArea]
  if {$x < [$core xMin] || $x + $width > [$core xMax]} {
    return ""
  }
  set covering {}
  foreach inst $row_insts {
    lassign [$inst getLocation] inst_x inst_y
    if {$inst_y != $y} continue
    set inst_end [expr {$inst_x + [[$inst getMaster] getWidth]}]
    if {$inst_end <= $x || $inst_x >= $x + $width} continue
    if {![is_fill $inst]} {
      return ""
    }
    lappend covering $inst
  }
  return [list $covering]
}

set near {}
foreach buffer $port_buffers {
  set box [$buffer getBBox]
  foreach inst [$block getInsts] {
    set inst_box [$inst getBBox]
    if {[$inst_box yMin] == [$box yMin] && abs([$inst_box xMin] - [$box xMin]) < 5000} {
      lappend near $inst
    }
  }
}
set near [lsort -unique $near]

set width [$gate_master getWidth]
set places {}
set fill_removed {}
foreach buffer $port_buffers {
  lassign [$buffer getLocation] x y
  set place ""
  foreach gate_x [list [expr {$x + [[$buffer getMaster] getWidth]}] [expr {$x - $width}]] {
    set found [fill_under $near $gate_x $y $width]
    if {$found ne ""} {
      set place [list $gate_x $y [lindex $found 0]]
      break
    }
  }
  if {$place eq ""} {
    error "no free sites beside [$buffer getName]"
  }
  lappend places $place
}

# Scan enable branch: the scan_en buffer nearest to the gates, found by
# walking the enable's tree of plain buffers from the port. scan_en is held by case
# analysis in both modes, so the tree carries no timed path, and the branch
# gains eight gate inputs of about 0.6 fF each.
set gate_x 0
set gate_y 0
foreach place $places {
  set gate_x [expr {$gate_x + [lindex $place 0] / double($chain_count)}]
  set gate_y [expr {$gate_y + [lindex $place 1] / double($chain_count)}]
}
set waiting [list [[$block findBTerm scan_en] getNet]]
set seen [dict create]
set branch ""
while {[llength $waiting]} {
  set waiting [lassign $waiting net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_repeater [$iterm getInst]]} continue
    set inst [$iterm getInst]
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      lappend waiting [$output getNet]
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      if {$branch eq "" || $distance < [lindex $branch 1]} {
        set branch [list [$output getNet] $distance $inst]
      }
    }
  }
}
if {$branch eq ""} {
  error "scan_en drives no buffer"
}
lassign $branch branch_net distance branch_buffer
puts [format "eco: scan_en branch %s from %s (%s), %.1f um from the gates" [$branch_net getName] \
  [$branch_buffer getName] [[$branch_buffer getMaster] getName] [ord::dbu_to_microns [expr {int($distance)}]]]

# Gates, in the fill beside each port buffer
set added 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set buffer [lindex $port_buffers $chain]
  set end_net [lindex $chain_ends $chain]
  lassign [lindex $places $chain] x y covering
  set fill_names [lmap inst $covering {$inst getName}]
  foreach inst $covering {
    odb::dbInst_destroy $inst
  }
  lappend fill_removed {*}$fill_names
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  $gate setOrient [$buffer getOrient]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  set buffer_input [$buffer findITerm A]
  $buffer_input disconnect
  [$gate findITerm A] connect $end_net
  [$gate findITerm B] connect $branch_net
  [$gate findITerm Y] connect $gated
  $buffer_input connect $gated
  incr added
  puts [format "eco: scan_out_gate_%d at (%.3f, %.3f) um, in place of %s" $chain \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [join $fill_names { }]]
}
connect_supplies
check_placement -verbose

# Wires of the changed nets go; the gates' outputs have none yet
set rerouted {}
foreach net [concat $chain_ends [list $branch_net]] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend rerouted "scan_out_gated_$chain"
}
check_name_clashes
write_db $out/eco_repair.odb

set channel [open $out/reports/eco_changes.txt w]
puts $channel "cells added   $added (scan_out gates), resized 0, moved 0, removed 0"
puts $channel "fill removed  [llength $fill_removed] under the gates: [join $fill_removed { }]"
puts $channel "scan_en       [$branch_net getName] from [$branch_buffer getName]"
puts $channel "nets routed   [llength $rerouted]: [join $rerouted { }]"
close $channel
puts [exec cat $out/reports/eco_changes.txt]
