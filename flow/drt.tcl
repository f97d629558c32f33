# Detailed route
source flow/backend.tcl
read_stage $out/recover.odb
set ::clock_tree_built 1
read_constraints

# Pass cap. On record 10's database (8 threads) the router reached 1 violation
# (an M2 short) by its 37th pass and passes 0 to 40 took 102 minutes in all;
# from pass 41 each pass took 20 minutes or more and the short stayed. The
# route therefore stops after 41 passes and the stage writes its database with
# whatever is left; the DRC report names the remainder and the ECO stage and
# sign-off's DRC judge it. It is not waived.
set drt_end_iter 41

detailed_route -output_drc $out/reports/drt_drc.rpt -output_maze $out/logs/drt_maze.log \
  -droute_end_iter $drt_end_iter -verbose 1

# Rerouted nets can break antenna rules again, so repair and route until clean
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $out/reports/drt_drc.rpt \
    -droute_end_iter $drt_end_iter -verbose 1
}
check_antennas -report_file $out/reports/drt_antennas.txt

write_db $out/route.odb

# Timing on extracted wires
extract_corners route
report_checks -path_delay max -scenes ss -group_path_count 5 > $out/reports/route_setup_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 5 > $out/reports/route_hold_ff.txt
report_stage route
