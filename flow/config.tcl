# Trento-CSE flow settings, by stage

# Design and kit
set design trento_cse
set platform /opt/orfs/flow/platforms/asap7
set views build/views
# Every stage runs on the release thread count, since the router's and the
# resizer's results change with it
set threads 8
set period_ps 909

# Libraries
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x128 fakeram7_2048x39 fakeram7_64x256}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform/lef/$master.lef
  lappend macro_libs $views/$master.lib
}

# Standard-cell views of one corner and flavour (SS, TT or FF; L or SL)
proc cell_libs {corner flavour} {
  return [lsort [glob $::views/asap7sc7p5t_*_${flavour}VT_${corner}_nldm_*.lib]]
}

set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}

# Synthesis
# DFFHQx4 has no scan twin, the fractional drives (*x1p*, *xp*) crowd the pins,
# and scan flops and clock gates are placed by the flow and the RTL alone.
# DFFASRHQN is barred so that an asynchronous reset fails mapping.
set synth_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL*}
set synth_abc_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
set synth_abc_load_ff 3.9

# Physical dont-use, for sizing and repair. Flops and clock gates stay LVT,
# so that repair can't trade their leakage for speed.
set place_dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}

# Floorplan. The outline came from the first full synthesis at the target
# utilization and aspect.
set outline {245.106 188.730}
set utilization 0.53
set utilization_tolerance 1.0
set aspect 1.3
set tap_distance 25
set core_margin 0.54
set site_width 0.054
set row_height 0.27
set north_strip 12.0
set macro_halo 2.0
set pass_column 15.0
set ring_channel 10.0
set way_channel 15.0
set south_band 54.0
set queue_gap 4.32
set min_row_length 3.0

# Pins
set pin_length 0.5
set south_layer M5
set north_layer M5
set side_layers {M4 M6}

# Power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 10.8 offset 2.7}
set m7_strap {width 0.544 spacing 0.48 pitch 10.8 offset 5.4}
# Mesh pairs (VDD then VSS) repeat at a pitch that divides the bump pitch, so
# that pairs lie along every bump row and column. The offset runs from the
# lattice line to the VDD strap's edge.
set m8_mesh {width 2.0 spacing 1.0 pitch 6.25 offset 0.5}
set m9_mesh {width 4.0 spacing 1.0 pitch 10.0 offset 0.5}
set mesh_resistance 0.01
set power_estimate_mw 80.0
set sram_power_mw {fakeram_256x128 3.0 fakeram7_2048x39 2.0 fakeram7_64x256 3.0}
set ir_limit_pct 2.4

# Routing: signals on M1 to M7, the router's own from M2
set signal_layers M2-M7
set route_adjustment 0.25

# Placement
set ideal_clock_slew_ps 50

# Fanout limit for the electrical repair. In the release run of record 16
# one buffer drove 115 loads spread over the parser, and the far loads saw
# 343 ps of slew at FF on sign-off's extraction (limit 320 ps) and a NAND2
# delay of 162 ps on the worst setup path. Neither Liberty nor the SDC
# limits fanout, and 246 nets had more than 48 loads.
set max_fanout 48
set timing_reweight_overflow 30
set place_density 0.62
set slvt_share_limit 0.25
set setup_margin_ps 0
