# Slew and setup again after the hold repair of the global-route stage
source flow/backend.tcl
read_stage $out/grt.odb
set ::clock_tree_built 1
read_constraints
set_global_routing_layer_adjustment $signal_layers $route_adjustment
estimate_parasitics -global_routing
report_stage recover_start

# Hold repair puts its delay cells after the slew repair, and on the release
# placement one at the port pt_in_data[0] drove the wire across to its
# register in 345.6 ps, the worst setup path of the stage. The repairs are
# run again on that stage's routes. Hold repair is capped here, since the
# whole repair before took 55 minutes.
global_route -start_incremental -congestion_iterations 10 -allow_congestion
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin [dict get $setup_margin_ps_by_stage grt] -repair_tns 50 -verbose
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin [dict get $hold_setup_margin_ps_by_stage grt] \
  -max_iterations 500 -verbose
detailed_placement

# The detailed router needs guides without overflow, which the router
# reports only by writing its congestion file
set report $out/reports/recover_overflow.rpt
file delete -force $report
global_route -end_incremental -congestion_iterations 10 -allow_congestion -congestion_report_file $report
if {[file exists $report]} {
  puts "recover: overflow after the incremental route, the whole design is routed again"
  global_route -congestion_iterations 100 -congestion_report_file $out/reports/recover_congestion.rpt -verbose
}
check_placement -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -scenes ss -group_path_count 5 > $out/reports/recover_setup_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 5 > $out/reports/recover_hold_ff.txt
report_stage recover

write_db $out/recover.odb
