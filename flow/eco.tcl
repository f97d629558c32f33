# ECO round on the routed database, first session: timing repair and legalization
source flow/backend.tcl
read_stage $out/final.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set hold_margin_ps [dict get $hold_margin_ps_by_stage eco]

file delete -force $out/eco_repair.odb $out/reports/eco_changes.txt

# Parasitics. Sign-off's where they were extracted from this very database,
# else the flow's own from the stage that wrote it
set spefs [dict create]
foreach path [glob -nocomplain build/signoff/trento_cse/parasitics/*.spef] {
  set name [string tolower [file rootname [file tail $path]]]
  if {[file mtime $path] < [file mtime $out/final.odb]} continue
  if {[regexp {ss|slow} $name]} { dict set spefs ss $path }
  if {[regexp {ff|fast} $name]} { dict set spefs ff $path }
}
if {[dict size $spefs] != 2} {
  if {![file exists $out/final.spef] || [file mtime $out/final.spef] < [file mtime $out/final.odb]} {
    error "no parasitics extracted from $out/final.odb"
  }
  set spefs [dict create ss $out/final.spef ff $out/final.spef]
}

# The LVT and SLVT views of a cell differ in their implant layers alone, so
# a threshold swap keeps the cell's place and wires
proc footprint {master_name} {
  regsub {_ASAP7_75t_S?L$} $master_name {}
}

# Cells before the round: master, place and the net on each pin. Fill is
# left out, since it goes before legalization and comes back after routing.
proc is_fill {inst} {
  regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]
}
proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins
}
set before [dict create]
foreach inst [$block getInsts] {
  if {![is_fill $inst]} {
    dict set before [$inst getName] [cell_state $inst]
  }
}

# Fill goes before the estimate, since any netlist change between the
# estimate and the repair stops it (EST-0104)
remove_fillers

# Port buffers, in case a repair took one off since the placement stage
set port_buffers [buffer_bare_ports eco]

# repair_timing estimates the nets that it changes from global routes as
# soon as every net has wires (design_is_routed), and this database has no
# global routes. With a global route run first it stops on RSZ-0074 for a
# net whose pins share one routing cell, and without one the router's
# callbacks crash (signal 11 in GlobalRouter::addDirtyNet). We take the
# wires off the net at the worst hold endpoint, which hold repair changes
# anyway, so that the resizer stays on placement estimates. The second
# session routes it again with the other changed nets.
#
# The endpoint is found on the extracted parasitics, read once for this
# alone. Found before any parasitics were read, it was an endpoint of no
# consequence: in the release runs of run records 17 and 18 the two-pin
# net1123 into u_passthru.stage1_data[492], which the repair then left as
# it was, and whose new route stalled against the kept M6 wire of net3786
# at the same ten points in every pass and after a second routing of both.
# Output ports are passed over, since their nets have no flop pin to buffer.
dict for {corner path} $spefs {
  read_spef -corner $corner $path
}

# Clock leaves. Sign-off holds every clock pin to 60 ps of slew at TT, and
# this session has SS and FF. On sign-off's extraction of record 22's final
# database, the TT slew of the clock pins over 60 ps at SS was at most 0.777
# of their SS slew, so a leaf whose loads stay within 73 ps at SS keeps them
# under 57 ps at TT. That database had 6 pins over 60 ps at TT (60.8 ps at
# most), behind one ICGx4 and one BUFx4 with 24 registers each. A leaf over
# the limit takes the next LVT size up, as often as it needs, and one that
# stays over it at the largest size is counted in the log, since the limit
# stands in for sign-off's TT bar: on sign-off's extraction of record 23's
# release layout three ICGx5 leaves read 73.5 to 76.8 ps at SS while every
# clock pin stayed within 58.6 ps at TT. A tried ICGx5
# in place of that ICGx4 took its worst pin from 60.8 to 55.0 ps at TT and
# its registers' clock 1.3 ps earlier.
set clock_leaf_ladders {
  {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
  {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
}
proc clock_leaf_slew {inst} {
  set master [[$inst getMaster] getName]
  set net [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}
proc size_clock_leaves {limit_ps} {
  set sized 0
  set left 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set ladder [lsearch -inline $::clock_leaf_ladders "*$master*"]
    if {$ladder eq ""} continue
    set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
    if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    set before [clock_leaf_slew $inst]
    set slew $before
    while {$slew > $limit_ps} {
      set step [expr {[lsearch -exact $ladder [[$inst getMaster] getName]] + 1}]
      if {$step >= [llength $ladder]} break
      replace_cell [$inst getName] [lindex $ladder $step]
      set slew [clock_leaf_slew $inst]
    }
    if {$slew != $before} {
      puts [format "eco: clock leaf %s %s -> %s, worst load slew at SS %.1f -> %.1f ps" \
        [$inst getName] $master [[$inst getMaster] getName] $before $slew]
      incr sized
    }
    if {$slew > $limit_ps} {
      puts [format "eco: clock leaf %s stays at %.1f ps, the largest of its ladder" [$inst getName] $slew]
      incr left
    }
  }
  set ::clock_leaves_left $left
  return $sized
}
set clock_leaf_limit_ps 73
set clock_leaves_sized [size_clock_leaves $clock_leaf_limit_ps]
puts "eco: $clock_leaves_sized clock leaves sized up, $clock_leaves_left left over $clock_leaf_limit_ps ps at SS at the largest size"

set worst ""
foreach path_end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1] {
  if {[[$path_end pin] is_top_level_port]} continue
  set slack [sta::time_sta_ui [$path_end slack]]
  if {$worst eq "" || $slack < [lindex $worst 1]} {
    set worst [list [$path_end pin] $slack]
  }
}
if {$worst eq ""} {
  error "no hold endpoint at a cell pin among the 100 worst of each group"
}
lassign $worst pin slack
set unrouted [[sta::sta_to_db_pin $pin] getNet]
puts [format "eco: worst hold endpoint %s, %.1f ps" [get_full_name $pin] $slack]
if {[$unrouted getWire] ne "NULL"} {
  odb::dbWire_destroy [$unrouted getWire]
}
if {[design_is_routed]} {
  error "[$unrouted getName] lost its wires, yet the design still reads as routed"
}
puts "eco: wires of [$unrouted getName] removed, the resizer estimates from placement"

# Extracted parasitics over the placement estimates, which serve only the
# nets that the repair changes
estimate_parasitics -placement
dict for {corner path} $spefs {
  read_spef -corner $corner $path
  puts "eco: $corner parasitics from $path"
}

# Input budgets as sign-off times them. The SDC's at_mean_arrival takes as
# the inputs' reference the register nearest the mean clock arrival at every
# loaded corner, so this session, with SS and FF, can take another register
# than sign-off, which loads one corner at a time. On record 22's final
# database this session took key_current[0], early at 180.3 ps at FF, and
# sign-off at FF took u_handoff.queue_second_data[74], early at 175.5 ps:
# 13 pass-through inputs met hold here (+1.7 ps) and missed it at sign-off
# (-3.1 ps). For each clock and corner, the register that sign-off would
# take is found here by the same rule, and the difference of the two early
# arrivals is charged to every hold path that starts at an input port.
proc early_arrival_ps {pin clock corner} {
  set found [::clock_arrival::edges [lindex [$pin vertices] 0] rise min]
  set key [list $clock $corner rise]
  if {![dict exists $found $key]} {
    error "no early rising arrival of $clock at [sta::get_full_name $pin] at $corner"
  }
  sta::time_sta_ui [dict get $found $key]
}
proc signoff_input_offsets {} {
  set offsets [dict create]
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    set clock [lindex [split $key ,] 0]
    if {[dict exists $offsets $clock]} {
      error "the SDC took more than one reference register for $clock"
    }
    set flow_pin $::clock_arrival::chosen($key)
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {corner mean} $means {
      set ranked {}
      dict for {pin corners} $pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name $corner]} continue
        lappend ranked [list [expr {abs([dict get $rising $name $corner] - $mean)}] [sta::get_full_name $pin] $pin]
      }
      if {![llength $ranked]} {
        error "no register of $name at $corner to take as reference"
      }
      lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
      set offset [expr {[early_arrival_ps $flow_pin $name $corner] - [early_arrival_ps $pin $name $corner]}]
      dict set offsets $name $corner $offset
      puts [format "eco: %s at %s: reference %s here, %s at sign-off, input hold offset %+.1f ps" \
        $name $corner [sta::get_full_name $flow_pin] $label $offset]
    }
  }
  return $offsets
}
set input_offsets [signoff_input_offsets]

# A round repairs every path from an input port that holds less than this
# floor with sign-off's offsets, not only those under 0. It judges them on
# placement estimates of the nets that it changes and before its route,
# whose new wires change the coupling of nets that it leaves alone. These
# paths have hundreds of ps of setup slack, and a delay cell on each costs
# only its own two nets.
set input_hold_floor_ps 5

# A round starts for an input path only below this trigger, which stands
# for sign-off's bar of 0 with a guard for the difference between the
# flow's extraction and sign-off's. With the floor as the trigger, each
# round's route, which moves input paths by a few ps, would start another.
set input_hold_trigger_ps 1

# Hold endpoints that miss at some corner with sign-off's input offsets,
# paths from input ports counting as missing below floor_ps: {pin
# shortfall_ps}, with the margin, the largest shortfall of each pin. Output
# ports are passed over, since their nets have no flop pin to buffer.
proc signoff_hold_endpoints {margin_ps floor_ps} {
  set reach 0.0
  dict for {clock corners} $::input_offsets {
    dict for {corner offset} $corners {
      set reach [expr {max($reach, $offset + $floor_ps)}]
    }
  }
  set short [dict create]
  foreach corner {ss ff} {
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 5000 \
                        -endpoint_path_count 4 -slack_max $reach] {
      set pin [$path_end pin]
      if {[$pin is_top_level_port]} continue
      set slack [sta::time_sta_ui [$path_end slack]]
      set start [[[$path_end path] start_path] pin]
      if {[$start is_top_level_port]} {
        set clock [sta::get_name [$path_end target_clk]]
        if {[dict exists $::input_offsets $clock $corner]} {
          set slack [expr {$slack - [dict get $::input_offsets $clock $corner]}]
        }
        set slack [expr {$slack - $floor_ps}]
      }
      if {$slack >= 0} continue
      set name [sta::get_full_name $pin]
      if {![dict exists $short $name] || [lindex [dict get $short $name] 1] < $margin_ps - $slack} {
        dict set short $name [list $pin [expr {$margin_ps - $slack}]]
      }
    }
  }
  dict values $short
}
set port_hold_misses [llength [signoff_hold_endpoints 0 $input_hold_trigger_ps]]
puts "eco: $port_hold_misses hold endpoints miss with sign-off's input offsets (inputs under $input_hold_trigger_ps ps)"
set under_floor [llength [signoff_hold_endpoints 0 $input_hold_floor_ps]]
puts "eco: $under_floor hold endpoints miss with sign-off's input offsets (inputs under $input_hold_floor_ps ps)"

# Figures before the repair
report_stage eco_start
set start_figures [list [corner_slack ss max] [corner_slack ff min]]
lassign [corner_slack ss max] setup_wns
lassign [corner_slack ss min] slow_hold_wns
lassign [corner_slack ff min] fast_hold_wns
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: $electrical slew and capacitance violations"

# Nets that the route which laid this database's wires left in violation.
# That route is an earlier ECO round's when one has routed since the route
# stage, which stops after a fixed count of passes, and the route stage's
# otherwise. Their wires go with the changed nets'.
set drc_report $out/reports/drt_drc.rpt
if {[file exists $out/eco_route.odb] &&
    (![file exists $out/route.odb] || [file mtime $out/eco_route.odb] >= [file mtime $out/route.odb])} {
  set drc_report $out/reports/eco_drc.rpt
}
set violation_nets [route_violation_nets $drc_report]
puts "eco: routing violations read from $drc_report"
puts "eco: [llength $violation_nets] nets in routing violations: [join $violation_nets { }]"

if {min($setup_wns, $slow_hold_wns, $fast_hold_wns) >= 0 && !$electrical && ![llength $violation_nets] && !$port_buffers &&
    !$clock_leaves_sized && !$port_hold_misses} {
  puts "eco: no violations, the database stays as it is"
  file copy -force $out/reports/eco_start.txt $out/reports/eco.txt
  exit
}

# Slew and capacitance on the extracted wires, ahead of timing, since the
# estimates that the global-route stage repaired on ran below them. Sign-off
# found 39 pins over Liberty's slew limit at SS on record 11's database
# where the flow's own extraction found 4, hence the margin.
#
# The fanout limit is lifted first. On record 16's routed database it took
# 733 buffers into 247 nets, threaded them between the repeaters that the
# placement had put on long nets, and left setup at -45.8 ps at SS after
# routing. The stages before routing hold the limit.
#
# The repair runs only when the extraction shows a slew or capacitance
# miss. In the release run of record 17 it found none, buffered a 43-load
# net within its margin, and the 89 nets then routed again stalled at 259
# violations, while sign-off passed every electrical item on the database
# without the buffer.
set_max_fanout 100000 [current_design]
if {$electrical} {
  repair_design -slew_margin 10 -cap_margin 10
}

# Setup repair in two passes that change few wires. Threshold swaps first:
# the LVT and SLVT views share a footprint and pins, so a swapped cell keeps
# its wires. On record 07's routed database these swaps alone took setup at
# SS from -483.7 to -180.7 ps in 182 s, with SLVT going from 0.5 to 3.9 % of
# the cells. Upsizing, which changes the pins and so the wires of the nets on
# a resized cell, then took it to -122.0 ps in 116 s. Buffering and cloning,
# which add cells and nets to route, are left out: the first round that
# allowed them changed 18 % of the nets, which then cost as long to route
# as the whole block (runs record 08).
set setup_margin [dict get $setup_margin_ps_by_stage eco]
repair_timing -setup -setup_margin $setup_margin -sequence "vt_swap" -repair_tns 100 \
  -max_iterations 2000 -verbose
report_stage eco_vt_swap
repair_timing -setup -setup_margin $setup_margin -sequence "vt_swap,sizeup" -repair_tns 100 \
  -max_iterations 2000 -verbose
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin [dict get $hold_setup_margin_ps_by_stage eco] \
  -verbose

# Hold endpoints that the repair leaves get a delay cell of their own, as
# mend_hold does after the tree. Here each round reads all its endpoints
# before it inserts a cell, since a path end read after an insertion crashed
# the session (signal 11 after the first insert_buffer).
proc mend_hold_endpoints {setup_reserve_ps} {
  set added 0
  for {set round 1} {$round <= 4} {incr round} {
    set endpoints [signoff_hold_endpoints $::hold_margin_ps $::input_hold_floor_ps]
    set count 0
    foreach endpoint $endpoints {
      lassign $endpoint pin short
      if {[get_property $pin slack_max] < $setup_reserve_ps + $short} continue
      set iterm [sta::sta_to_db_pin $pin]
      lassign [[$iterm getInst] getLocation] x y
      set cell [lindex $::hold_cells [expr {min(3, int($short / 20))}]]
      insert_buffer -buffer_cell $cell -net [[$iterm getNet] getName] -load_pins $pin \
        -buffer_name "eco_hold_$added" -net_name "eco_hold_net_$added" \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      incr count
      incr added
    }
    puts "eco: hold round $round, $count endpoints"
    if {!$count} break
  }
  return $added
}
set mended [mend_hold_endpoints [dict get $hold_setup_margin_ps_by_stage eco]]
set unmended [signoff_hold_endpoints 0 $input_hold_floor_ps]
puts "eco: [llength $unmended] hold endpoints still miss with sign-off's input offsets after the repair"
foreach entry $unmended {
  lassign $entry pin short
  puts [format "eco: still short %s by %.1f ps" [get_full_name $pin] $short]
}

# Only new and resized cells move in legalization. The tree stage fixed the
# clock buffers and gates in place (FIRM), so a resized clock leaf is freed
# for legalization alone and fixed again after it.
set locked {}
set freed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  set kept [expr {[footprint [lindex [dict get $before $name] 0]] eq [footprint [[$inst getMaster] getName]]}]
  if {$kept && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {!$kept && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    lappend freed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $freed {
  $inst setPlacementStatus FIRM
}
puts "eco: [llength $freed] resized clock cells legalized and fixed again"
check_placement -verbose

# Changed cells and the nets to route again: every net on a new, resized,
# moved or reconnected cell, every net that a removed cell was on, and every
# net left without wires
set added 0
set resized 0
set swapped 0
set moved 0
set reconnected 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [cell_state $inst]
  if {[dict exists $before $name]} {
    set old [dict get $before $name]
    dict unset before $name
    if {$old eq $now} continue
    if {[lrange $old 1 end] eq [lrange $now 1 end] &&
        [footprint [lindex $old 0]] eq [footprint [lindex $now 0]]} {
      incr swapped
      continue
    }
    if {[lindex $old 0] ne [lindex $now 0]} {
      incr resized
    } elseif {[lrange $old 1 2] ne [lrange $now 1 2]} {
      incr moved
    } else {
      incr reconnected
    }
    foreach net [lindex $old 3] {
      dict set touched $net 1
    }
  } else {
    incr added
  }
  foreach net [lindex $now 3] {
    dict set touched $net 1
  }
}
set removed [dict size $before]
dict for {name state} $before {
  foreach net [lindex $state 3] {
    dict set touched $net 1
  }
}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    dict set touched [$net getName] 1
  }
}
foreach name $violation_nets {
  dict set touched $name 1
}

# Wires of those nets go
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$name eq "" || $net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}

write_db $out/eco_repair.odb

# Figures of the repair on the extracted parasitics, with placement
# estimates for the changed nets. The routing session adds them to its
# report.
report_stage eco_repair
set channel [open $out/reports/eco_changes.txt w]
puts $channel "cells added   $added ($mended at hold endpoints left by the repair, $port_buffers at ports), resized $resized, removed $removed"
puts $channel "cells swapped $swapped in threshold, moved $moved, reconnected $reconnected"
puts $channel "nets routed   $rerouted"
puts $channel "parasitics    [join [lsort -unique [dict values $spefs]] { and }], placement estimates for changed nets"
puts $channel [format "before repair setup ss WNS %8.1f ps  TNS %10.1f ps" {*}[lindex $start_figures 0]]
puts $channel [format "before repair hold ff  WNS %8.1f ps  TNS %10.1f ps" {*}[lindex $start_figures 1]]
puts $channel [format "after repair  setup ss WNS %8.1f ps  TNS %10.1f ps" {*}[corner_slack ss max]]
puts $channel [format "after repair  hold ff  WNS %8.1f ps  TNS %10.1f ps" {*}[corner_slack ff min]]
close $channel
puts [exec cat $out/reports/eco_changes.txt]
