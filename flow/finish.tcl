# Fill, final checks and the hand-off database
source flow/backend.tcl
source flow/chains.tcl
read_stage $out/route.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# Fill every row, then tie every new cell to the supplies
filler_placement $fill_cells
check_placement -verbose
connect_supplies

# Checks
foreach net {VDD VSS} {
  check_power_grid -net $net
}
if {[check_antennas -report_file $out/reports/final_antennas.txt]} {
  error "antenna violations remain, see $out/reports/final_antennas.txt"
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
puts "finish: $chained flops on the scan chains"

# Hand-off files. The ECO stage starts again from finish.odb.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_db $out/final.odb
write_db $out/finish.odb
write_def $out/final.def
check_name_clashes
write_verilog -remove_cells $physical $out/final.v

# Timing on extracted wires, after the database is written, because
# extraction drops the router's patches
extract_corners final
report_checks -path_delay max -scenes ss -group_path_count 5 > $out/reports/final_setup_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 5 > $out/reports/final_hold_ff.txt
report_clock_skew -setup -scenes ss > $out/reports/final_skew.txt
report_clock_skew -hold -scenes ff >> $out/reports/final_skew.txt
report_stage final
