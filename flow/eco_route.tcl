# ECO round on the routed database, second session: routing of the changed nets, fill and hand-off
source flow/backend.tcl
source flow/chains.tcl
read_stage $out/eco_repair.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# Nets whose pins an earlier session of this stage found without access
# (DRT-1231). The caller runs the stage again, in a new process, as long as a
# session ends with status 3; each session starts from the round's database
# and takes these nets' wires off before the global route.
set dropped_file $out/eco_route_dropped.txt
set dropped {}
if {[file exists $dropped_file]} {
  set channel [open $dropped_file]
  set dropped [read -nonewline $channel]
  close $channel
}

# Guides for the nets without wires. The round's hold cells crowd round
# their endpoints, and the first full round left 4,945 overflows after ten
# extra iterations, where a hundred ran for over half an hour without
# ending. Congestion is allowed, and the detailed router, which reports
# every violation, resolves it.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
proc route_globally {} {
  global_route -congestion_iterations 10 -allow_congestion -verbose \
    -congestion_report_file $::out/reports/eco_congestion.rpt
}

# Detailed route of the nets without wires. On a routed block it can stop
# with DRT-1231 (a pin without access point) on a net that the round did not
# touch; in the release runs of run records 17 and 18 it was net7687, at the
# scan enable pin of u_parser.g_stage[2].held[724]. Such nets lose their
# wires, and the route runs again, but in a new session from the round's
# database. Both release runs routed again in the same session, and the
# second call counted the stopped call's 11 violations from its first tenth
# of work on (ten M6 shorts along a kept wire of the half-open ways' shared
# inputs), so the router's own copy of the design had kept the wires that
# the stopped call laid; they stood through all 64 passes. The scratch route
# of run record 18, one session from the round's database with net7687's
# wires taken off first, was clean in two passes.
#
# When its passes end with violations, the stage fails and the caller
# judges the finish stage's database.
proc drop_wires {names why} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name in the round's database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: wires of $name removed $why"
  }
}
drop_wires $dropped "after DRT-1231 in an earlier session"
route_globally

proc route_changed_nets {} {
  set block [ord::get_db_block]
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::out/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
  } message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {![llength $pins]} {
    error "detailed route failed: $message"
  }
  set names {}
  foreach {line pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "DRT-1231 names $pin, which is no connected pin of the block"
    }
    lappend names [[$iterm getNet] getName]
  }
  set names [lsort -unique $names]
  foreach name $names {
    if {$name in $::dropped} {
      error "DRT-1231 on $name again, after its wires were taken off"
    }
  }
  set channel [open $::dropped_file w]
  puts $channel [concat $::dropped $names]
  close $channel
  puts "eco: DRT-1231 on [join $names { }]; the next session takes their wires off"
  exit 3
}
route_changed_nets
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas
  route_changed_nets
}
set violations [drt::detailed_route_num_drvs]
if {$violations} {
  error "$violations routing violations remain, see $out/reports/eco_drc.rpt"
}
write_db $out/eco_route.odb

# Fill and supplies
filler_placement $fill_cells
check_placement -verbose
connect_supplies

# Checks
if {[check_antennas -report_file $out/reports/eco_antennas.txt]} {
  error "antenna violations remain, see $out/reports/eco_antennas.txt"
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    puts "unrouted net [$net getName]"
    incr unrouted
  }
}
if {$unrouted} {
  error "$unrouted nets are not routed"
}
set chained [write_scan_chains $out/reports/scan_chains.txt 8]
puts "eco: $chained flops on the scan chains"

# Hand-off files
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
check_name_clashes
write_verilog -remove_cells $physical $out/final.v

# Timing on extracted wires, after the database is written, because
# extraction drops the router's patches
extract_corners final
report_checks -path_delay max -scenes ss -group_path_count 5 > $out/reports/eco_setup_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 5 > $out/reports/eco_hold_ff.txt
report_stage eco
set channel [open $out/reports/eco.txt a]
puts $channel "routing       $violations violations"
puts $channel [exec cat $out/reports/eco_changes.txt]
close $channel
puts [exec cat $out/reports/eco.txt]
