# Global route, slew and capacitance repair, antennas
source flow/backend.tcl
read_stage $out/cts.odb
set ::clock_tree_built 1
read_constraints

# M8 and M9 carry the power mesh alone
set_global_routing_layer_adjustment $signal_layers $route_adjustment
pin_access
global_route -congestion_iterations 100 -congestion_report_file $out/reports/grt_congestion.rpt -verbose

# Slew and capacitance with global-route parasitics, and route what the
# repairs moved
estimate_parasitics -global_routing
report_clock_latency -clocks {core_clk fab_clk} -scenes ss > $out/reports/grt_latency_ss.txt
report_clock_skew -hold -scenes ff > $out/reports/grt_skew.txt
report_stage grt_before_repair
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/grt_congestion_design.rpt

# No timing repair here. Global-route estimates put the clock nets at up to
# twice their placement length and read setup 200 ps worse than the tree
# stage, and repair against them made setup worse still, so timing is
# repaired once more on extracted wires after detailed routing.

# ASAP7's technology LEF states no antenna rules, so this finds nothing
# unless the rules change, but the repair stays in place for that case
repair_antennas -iterations 5
check_antennas -report_file $out/reports/grt_antennas.txt
check_placement -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -scenes ss -group_path_count 5 > $out/reports/grt_setup_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 5 > $out/reports/grt_hold_ff.txt
report_stage grt

write_db $out/grt.odb
