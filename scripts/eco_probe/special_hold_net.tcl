# Writes FLOW_OUT/final.odb with the net at the worst hold endpoint marked special, so that eco.tcl's routed-design check fails
source flow/backend.tcl
set_thread_count 1
read_stage $out/final.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# The same endpoint that eco.tcl picks, before any parasitics are read
set path_end [lindex [find_timing_paths -path_delay min -group_path_count 1] 0]
set net [[sta::sta_to_db_pin [$path_end pin]] getNet]
$net setSpecial
puts "probe: [$net getName] marked special, design_is_routed [design_is_routed]"

write_db $out/final_special.odb
file rename -force $out/final_special.odb $out/final.odb
