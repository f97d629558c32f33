# Views, constraints and reports shared by the stages after placement
source flow/load.tcl

# Repair cells. The half-drive delay cells (HB*xp67) serve hold repair, so
# they are freed from the placement list, which bars every fractional drive.
set repair_dont_use $place_dont_use
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Hold margins by stage. In the release run routed wires took 6 ps of hold
# at FF from the recover stage's figure (+10.0 ps on global routes, +4.0 ps
# extracted), so the stages before routing keep 15 ps. The ECO round works
# on extracted wires and keeps 2 ps: with 10 ps it put 422 hold buffers into
# a block that met hold, and 2,997 nets had to be routed again.
set hold_margin_ps_by_stage {grt 15 eco 2}
set hold_margin_ps [dict get $hold_margin_ps_by_stage grt]

# Setup margins by stage. Routed wires cost paths 100 ps and more against the
# placement estimates, so the tree stage repairs with a wide margin. Hold is
# first repaired at global route, and each hold repair leaves alone any path
# with less setup slack than its stage's figure here.
set setup_margin_ps_by_stage {cts 40 grt 20 eco 5}
set hold_setup_margin_ps_by_stage {grt 20 eco 20}

# Clock tree
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L

# Leaf drivers: a clock gate or a leaf buffer for at most 24 registers
# within 40 um (half perimeter), so that each drives about 15 fF. Small
# clusters get the weaker cell, since at placement estimates an ICGx4 took
# 25 ps with three registers against 45 ps with 24. For a gate the weaker
# cell serves under 10 registers: on sign-off's TT extraction of the fanout
# trial's final database (run record 17), ICGx2 gates with 10 or 11
# registers put 48.8 to 61.6 ps on their clock pins, 11 pins over the 60 ps
# bar, while those with 9 or fewer stayed at or under 35.1 ps and every
# ICGx4 at or under 51.4 ps. The BUFx2 leaves stayed at or under 45.8 ps.
set clock_leaf_registers 24
set clock_leaf_span_um 40
set clock_gate_cells {ICGx2_ASAP7_75t_L ICGx4_ASAP7_75t_L 10}
set clock_leaf_buffers {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L 12}

# Levels above the leaves, from the leaves up: at most six loads to a
# buffer, within the level's half perimeter, and one buffer at the top
set clock_level_fanout 6
set clock_level_spans_um {50 100 200 1e9}
set clock_level_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Repeaters: a level whose farthest load lies over 80 um from its driver
# gets a chain of root buffers to every load. On record 15's routed tree the
# root net (151 um) and the top net (loads up to 111 um away) put 64 to
# 69 ps of slew at TT on their loads. On record 15's tree at the tree stage
# (placement estimates) the worst slew at an upper-level load went from
# 96.6 to 45.9 ps, and the latency at SS from 235.7-340.0 to 268.3-367.7 ps,
# with 30 repeaters on the root, level 4 and level 3.
set clock_repeat_um 80

# One BUFx4 ahead of another takes 30.6 ps at SS (Liberty, 20 ps input slew,
# smallest load). A step of 20 ps overshot the long branches by half their
# shortfall, so that the balanced tree's late end went from 649 to 953 ps.
set balance_step_ps 30

# Clock repair on global routes: loads over 30 um from a driver whose
# edge is slower than 80 ps at SS get a buffer, and early leaves are
# delayed towards the 95th percentile
set clock_slew_limit_ps 80
set clock_split_distance_um 30
set clock_balance_percentile 95
set clock_balance_buffer BUFx4_ASAP7_75t_L

# Routing. The clock levels above the leaves run on M6 and M7, over the
# SRAMs (which block M1 to M4) and at about 12 ohm/um where M4 and M5 have
# 20. On global routes that put the leaves' inputs at 239 to 297 ps, where
# M4 to M7 gave 277 to 342 ps. The router keeps the nets that drive
# registers on the signal layers.
set clock_route_layers M6-M7

# Fill of both flavours, since the filler must match the threshold implant
# of the cells beside it
set fill_cells {}
foreach flavour {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

# Both corners, the database and the functional constraints. The scan
# enable is left free, so that the shift paths get hold repair too.
proc read_stage {odb} {
  read_corners {ss ff}
  read_db $odb
  read_constraints
  source $::platform/setRC.tcl

  # The platform estimates clock wires at 51 ohm/um, where the tree's M6
  # has 12
  set_wire_rc -clock -layer M6
  set_routing_layers -signal $::signal_layers -clock $::clock_route_layers
  set_dont_use $::repair_dont_use
  unset_dont_use $::hold_cells
}

proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  set_max_fanout $::max_fanout [current_design]
  unset_case_analysis [get_ports scan_en]
}

# Worst slack and total negative slack of one corner, in ps
proc corner_slack {corner min_max} {
  set scene [sta::find_scene $corner]
  list [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]
}

# Figures of a stage, written to reports/STAGE.txt and the log
proc report_stage {stage} {
  set block [ord::get_db_block]
  set path $::out/reports/$stage.txt
  set channel [open $path w]
  lassign [corner_slack ss max] setup_wns setup_tns
  lassign [corner_slack ff max] fast_setup_wns fast_setup_tns
  lassign [corner_slack ss min] slow_hold_wns slow_hold_tns
  lassign [corner_slack ff min] hold_wns hold_tns
  puts $channel [format "setup ss      WNS %8.1f ps  TNS %10.1f ps" $setup_wns $setup_tns]
  puts $channel [format "setup ff      WNS %8.1f ps  TNS %10.1f ps" $fast_setup_wns $fast_setup_tns]
  puts $channel [format "hold ss       WNS %8.1f ps  TNS %10.1f ps" $slow_hold_wns $slow_hold_tns]
  puts $channel [format "hold ff       WNS %8.1f ps  TNS %10.1f ps" $hold_wns $hold_tns]

  set cells 0
  set slvt 0
  set buffers 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match {TAPCELL*} [$master getName]] ||
        [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
    if {[regexp {^(BUF|HB)} [$master getName]]} { incr buffers }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  puts $channel [format "cells         %d (%d buffers, %.1f %% SLVT), %.1f um2" $cells $buffers \
    [expr {100.0 * $slvt / max($cells, 1)}] $area]
  close $channel
  puts [exec cat $path]
}

# RC extraction of the routed wires, read at both corners. ASAP7 has one
# set of extraction rules, so the corners share the parasitics.
proc extract_corners {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::out/$name.spef
  read_spef -corner ss $::out/$name.spef
  read_spef -corner ff $::out/$name.spef
}

# Hold on scan paths. Where a flop's output feeds logic as well as the next
# scan input, a hold buffer at the driver would delay the logic too. Each
# scan input that misses hold therefore gets a delay cell of its own first,
# and the hold repair then grows only that branch. The inputs are all read
# before the first insertion, since each slack read after a netlist change
# updates the timing of the design on global routes, and the scan on the
# release build had not ended after 20 minutes. Returns the count.
proc isolate_scan_hold {} {
  set block [ord::get_db_block]
  set short {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads < 2} continue
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == SI"]
    if {[get_property $pin slack_min] < $::hold_margin_ps} {
      lappend short [list $inst $net $pin]
    }
  }
  set isolated 0
  foreach entry $short {
    lassign $entry inst net pin
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell [lindex $::hold_cells 0] -net [$net getName] -load_pins $pin \
      -buffer_name "scan_hold_buffer_$isolated" -net_name "scan_hold_$isolated" \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr isolated
  }
  puts "scan inputs given a hold branch of their own: $isolated"
  return $isolated
}

# Hold endpoints that repair_timing leaves behind (RSZ-0064) get a delay
# cell of their own in front of the endpoint pin, where the pin's setup
# slack can pay for it. Returns the number of cells added.
proc mend_hold {setup_reserve_ps} {
  set block [ord::get_db_block]
  set added 0
  for {set round 1} {$round <= 4} {incr round} {
    set count 0
    foreach path_end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
      set pin [$path_end pin]
      if {[$pin is_top_level_port]} continue
      set short [expr {-[sta::time_sta_ui [$path_end slack]] + $::hold_margin_ps}]
      if {[get_property $pin slack_max] < $setup_reserve_ps + $short} continue
      set iterm [sta::sta_to_db_pin $pin]
      set inst [$iterm getInst]
      set cell [lindex $::hold_cells [expr {min(3, int($short / 20))}]]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $cell -net [[$iterm getNet] getName] -load_pins $pin \
        -buffer_name "hold_mend_$added" -net_name "hold_mend_net_$added" \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      incr count
      incr added
    }
    puts "mend_hold: round $round, $count endpoints"
    if {!$count} break
  }
  return $added
}

# Signal nets named in a detailed-route violation report; supplies are
# left out, since their wires are the grid's
proc route_violation_nets {report} {
  if {![file exists $report]} {
    error "no detailed-route report $report"
  }
  set block [ord::get_db_block]
  set names {}
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source [regexp -all -inline {net:\S+} $sources] {
      set name [string range $source 4 end]
      if {[$block findNet $name] eq "NULL"} {
        set name [string map {\\ {}} $name]
      }
      if {[$block findNet $name] eq "NULL"} {
        error "$report names net $source, which the block does not have"
      }
      set net [$block findNet $name]
      if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
        lappend names $name
      }
    }
  }
  close $channel
  lsort -unique $names
}
