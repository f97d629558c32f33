# Writes FLOW_OUT/eco_repair.odb, a small placed and unrouted block with the fault that PROBE_FAULT names, for eco_route.tcl's checks
source flow/load.tcl
set_thread_count 1
set fault $::env(PROBE_FAULT)

# Netlist and clock
set channel [open $out/small_block.v w]
puts $channel {module small_block (clk, scan_en, in_a, in_b, out_y);
  input clk, scan_en, in_a, in_b;
  output out_y;
  wire a, b, d, q;
  BUFx2_ASAP7_75t_L u_buffer_a (.A(in_a), .Y(a));
  BUFx2_ASAP7_75t_L u_buffer_b (.A(in_b), .Y(b));
  NAND2x1_ASAP7_75t_L u_nand (.A(a), .B(b), .Y(d));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(d), .QN(q));
  INVx1_ASAP7_75t_L u_inverter (.A(q), .Y(out_y));
endmodule}
close $channel
set channel [open $out/small_block.sdc w]
puts $channel {create_clock -name core_clk -period 0.909 [get_ports clk]}
close $channel
read_verilog $out/small_block.v
link_design small_block

# Floorplan, pins and cells
initialize_floorplan -die_area {0 0 16.2 16.2} -core_area {1.08 1.08 15.12 15.12} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
set block [ord::get_db_block]
set x 3.0
foreach name {u_buffer_a u_buffer_b u_nand u_flop u_inverter} {
  set inst [$block findInst $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu 8.1]
  $inst setPlacementStatus PLACED
  set x [expr {$x + 2.0}]
}
detailed_placement
foreach supply {{VDD POWER} {VSS GROUND}} {
  lassign $supply name type
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
}

# Faults
switch $fault {
  overlap {
    # u_buffer_b on top of u_buffer_a, so their pins of different nets short
    set lower [$block findInst u_buffer_a]
    set upper [$block findInst u_buffer_b]
    $upper setLocation {*}[$lower getLocation]
    $upper setOrient [$lower getOrient]
  }
  special_net {
    # A signal net flagged special and left without wires, which the routers skip
    [$block findNet d] setSpecial
  }
  none {}
  default {
    error "unknown PROBE_FAULT $fault"
  }
}
puts "probe: small block with fault $fault"
write_db $out/eco_repair.odb
