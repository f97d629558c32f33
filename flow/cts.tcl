# Clock tree, then setup repair at both corners
source flow/backend.tcl
source flow/clock_tree.tcl
read_stage $out/stitch.odb
set block [ord::get_db_block]

# Port buffers, now that the scan-out ports have their chains. They can't
# be held with dont_touch, since the electrical repair must still buffer
# the nets behind them (RSZ-3006), so the ECO round checks them again.
puts "cts: [buffer_bare_ports cts] ports buffered"

# Scan nets from the stitch
estimate_parasitics -placement
repair_design
detailed_placement

# The tree builder puts the SRAMs on a macro tree of their own, clocked well
# ahead of the registers that they talk to. We take their clock pins off
# before the tree is built and hang each on the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "macro [$inst getName] has no connected clk pin"
  }
  lappend macro_clocks [list $inst [[$pin getNet] getName]]
  $pin disconnect
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the tree"

# Leaf level. Each clock gate is cloned into gates of a few dozen nearby
# registers, each at its registers' centroid, and the registers straight on
# core_clk get a leaf buffer per cluster alike, so that every register hangs
# exactly one cell below the levels above. On record 11's tree the gated
# registers sat 0 to 4 levels below their gates, and the free ones were
# delayed through four buffers at the root to match them.
root_buffers {core_clk fab_clk} $clock_root_buffer
set leaves [llength [cluster_registers core_clk_root $clock_leaf_registers $clock_leaf_span_um $clock_leaf_buffers]]
set clones [cluster_gates $clock_leaf_registers $clock_leaf_span_um $clock_gate_cells]
puts "cts: $leaves leaf buffers and $clones gate clones"

# Levels above the leaves, built here rather than by the tree builder:
# every leaf driver sits the same number of levels below the root, and
# each level's clusters are compact, so the placement estimate holds on
# routed wires. The builder's own tree over the same leaves spread the
# leaves' inputs over 148 ps at placement and 178 ps on global routes.
set counts [build_clock_levels core_clk_root $clock_level_fanout $clock_level_spans_um $clock_level_buffers]
puts "cts: core_clk levels of [join $counts {, }] buffers, leaves up"

# Repeaters on the upper levels' long nets, at the same count on every
# branch of a level
foreach level [repeat_long_clock_nets core_clk_root [llength $clock_level_spans_um] $clock_repeat_um $clock_root_buffer] {
  lassign $level name farthest added
  puts "cts: core_clk level $name, farthest load $farthest um, $added repeaters"
}
connect_supplies
detailed_placement
estimate_parasitics -placement

# The fabric clock's hundred registers get the builder's tree. Its dummy
# loads are taken from the whole library, so SLVT is barred meanwhile.
set_dont_use *_ASAP7_75t_SL
clock_tree_synthesis -clk_nets fab_clk_root -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -balance_levels -repair_clock_nets
unset_dont_use *_ASAP7_75t_SL
set_dont_use $repair_dont_use

# Each macro gets a buffer beside its clock pin, in parallel with a leaf
# buffer, so that it sees the latency of the registers. The clock pin loads
# a macro with about 25 fF, so the buffer is the root's strong kind. We take
# the leaf whose input net passes closest to the pin, since the new branch
# lengthens that net.
set added 0
foreach entry $macro_clocks {
  lassign $entry inst net_name
  set pin [$inst findITerm clk]
  lassign [pin_location $pin] pin_x pin_y
  set best ""
  set best_distance Inf
  foreach leaf [tree_leaves [$block findNet $net_name]] {
    set driver [net_driver $leaf]
    if {$driver eq ""} continue
    foreach iterm [[[[$driver getInst] findITerm A] getNet] getITerms] {
      lassign [pin_location $iterm] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no register leaf on $net_name for [$inst getName]"
  }
  set leaf_buffer [$best getInst]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] "macro_clock_buffer_$added"]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  set net [odb::dbNet_create $block "macro_clock_$added"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  incr added
  puts [format "cts: %s clocked by a %s beside it, in parallel with leaf %s, %.1f um from its input net" [$inst getName] \
    $clock_root_buffer [$leaf_buffer getName] [ord::dbu_to_microns $best_distance]]
}

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Constraints again, now with the clocks propagated through the tree and the
# port budgets taken from its mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_latency -clocks {core_clk fab_clk} -scenes ss > $out/reports/cts_latency_ss.txt
report_clock_skew -setup -scenes ss > $out/reports/cts_skew.txt
puts [exec cat $out/reports/cts_skew.txt]
report_stage cts_before_repair

# Setup repair at both corners. Hold waits for the global-route stage:
# placement estimates put the tree's arrivals at 375 to 425 ps where its
# routed wires gave 350 to 755, so hold buffers placed here are sized for
# the wrong skew. On the release build they came to 10,530, and the
# global-route stage then read -423.3 ps of setup and -180.8 ps of hold at FF
# before any repair, against -281.1 and -238.5 on the same placement without
# them (Clock tree on global routes, record 09).
repair_timing -setup -setup_margin [dict get $setup_margin_ps_by_stage cts] -repair_tns 100 -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -setup -scenes ss > $out/reports/cts_skew.txt
report_clock_skew -hold -scenes ff >> $out/reports/cts_skew.txt
report_clock_latency -clocks {core_clk fab_clk} -scenes ss > $out/reports/cts_latency_ss.txt
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded > $out/reports/cts_setup_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 5 > $out/reports/cts_hold_ff.txt
report_stage cts

# The tree stays where it is from here on. Later legalization of repair
# buffers would otherwise shove clock buffers aside and undo the balance.
set fixed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|ICG)} $master]} continue
  set net [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
puts "cts: $fixed clock buffers and gates fixed in place"

check_name_clashes
write_db $out/cts.odb
