# ECO round on the routed database for the last timing violations
source flow/backend.tcl
source flow/chains.tcl
read_stage $out/final.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# Sign-off's parasitics where they were extracted from this very database,
# else the flow's own from the stage that wrote it. The session must not
# extract again before it writes, because extraction drops the router's
# patches.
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
proc read_extracted {spefs} {
  dict for {corner path} $spefs {
    read_spef -corner $corner $path
    puts "eco: $corner parasitics from $path"
  }
}
read_extracted $spefs
report_stage eco_start

lassign [corner_slack ss max] setup_wns
lassign [corner_slack ss min] slow_hold_wns
lassign [corner_slack ff min] fast_hold_wns
if {min($setup_wns, $slow_hold_wns, $fast_hold_wns) >= 0} {
  puts "eco: no violations, the database stays as it is"
  file copy -force $out/reports/eco_start.txt $out/reports/eco.txt
  exit
}

# Cells before the round, by name and master
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair. The global router's callbacks follow every resize, and crash on a
# database read after detailed routing, which holds no global routes (signal
# 11 in GlobalRouter::addDirtyNet), so the block is routed globally first.
# The resizer then builds each net that it changes from those routes, and
# stops on a net whose pins all share one routing cell (RSZ-0074 on net5354
# of the first routed database), with or without incremental routing open,
# so this round does not yet complete. Setup repair works down the worst
# quarter of the failing endpoints, which sets the worst slack.
remove_fillers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_iterations 100
estimate_parasitics -placement
read_extracted $spefs
repair_timing -setup -setup_margin [dict get $setup_margin_ps_by_stage eco] -repair_tns 25 -verbose
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin [dict get $hold_setup_margin_ps_by_stage eco] -verbose
mend_hold [dict get $hold_setup_margin_ps_by_stage eco]

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net on a new, resized or moved cell go, and those nets are
# routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"

# Guides for every net, then the router draws the nets that have no wires
global_route -congestion_iterations 100 -congestion_report_file $out/reports/eco_congestion.rpt

detailed_route -output_drc $out/reports/eco_drc.rpt \
  -droute_end_iter 64 -verbose 1
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $out/reports/eco_drc.rpt \
    -droute_end_iter 64 -verbose 1
}

# Fill, supplies and the hand-off files again
filler_placement $fill_cells
check_placement -verbose
connect_supplies
if {[check_antennas -report_file $out/reports/eco_antennas.txt]} {
  error "antenna violations remain, see $out/reports/eco_antennas.txt"
}
drt::check_drc -output_file $out/reports/eco_final_drc.rpt
write_scan_chains $out/reports/scan_chains.txt 8

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $physical $out/final.v

extract_corners final
report_checks -path_delay max -scenes ss -group_path_count 5 > $out/reports/eco_setup_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 5 > $out/reports/eco_hold_ff.txt
report_stage eco
