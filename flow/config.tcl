# kit
set design phoebe_ddq
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set corners {ss_100C_1v60 ff_n40C_1v95}
set slow_corner ss_100C_1v60
set site unithd
set row_height 2.72
set site_width 0.46
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 12}]

# synthesis
set clock_period_ps 12800
# The probe buffers carry metal up to met5, above the signal layers, so no stage may insert them.
set flow_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
# enable flops stay out because their scan twins cost 0.39 ns against 0.18 ns for a plain flop and a mux
set synth_dont_use [concat $flow_dont_use {
  sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate4sd* sky130_fd_sc_hd__dlymetal6s*
}]
set tie_cell {sky130_fd_sc_hd__conb_1 HI LO}

# floorplan
# The outline was sized from 46% starting utilization at 2.2:1 when the RTL was first frozen and
# is fixed since, inside the specification's die area.
set start_utilization 0.46
set aspect_ratio 2.2
set die_margin 10.0
set core_east_west 3542.00
set core_rows 630
set core_south 19.04
set die_area_limit 6250000
set macro_spacing 60.0
set register_gap 200.0
set port1_room 27.6
set west_share [expr {330.0 / 630.0}]
set macro_halo 10.0
set channel_mouth 40.0
# a macro edge 0.8 um above a multiple of 6.9 um lets global routing reach the pins on met3 and met4
set macro_edge_pitch 6.9
set macro_edge_offset 0.8
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set pin_hor_layer met3
set pin_ver_layer met2
set signal_layers {li1 met4}

# power grid
set rail_width 0.48
set stripe_width 1.6
set stripe_pitch 55.2
set strap_width 3.2
set strap_pitch 54.4

# placement
set place_density_margin 0.10
set conb_padding 1

# placement regions
# Units by module path, and the areas of the channel (x0 y0 x1 y1 in um) that global placement
# fences them in and the floorplan check measures them against. No area crosses the band from
# y 856 to 896 along the channel centre line, which is kept for the clock trunk and the clock
# control, and the areas keep 20 um from each other and from the macro halos.
set region_units {
  ingress   {u_ingress_a u_ingress_b u_ingress_i u_parser_a u_parser_b u_parser_i}
  egress    {u_egress_a u_egress_b u_egress_i}
  seq       {u_seq}
  writer    {u_writer u_buffer}
  queue     {u_queue}
  registers {u_registers u_cfg_port}
}
set region_exempt {_drv$|^u_buffer\.rd_data|^u_buffer\.lk_data|^u_seq\.read_row}
set region_boxes {
  ingress   {{30 466 300 856} {30 896 300 1258}}
  egress    {{3160 466 3530 856} {3160 896 3530 1258}}
  seq       {{800 1170 2000 1258}}
  writer    {{900 466 2300 540}}
  queue     {{1500 580 2900 856} {1500 896 2900 1140}}
  registers {{2520 1160 2700 1720} {2150 1160 2520 1258}}
}

# clock tree
set trunk_cell sky130_fd_sc_hd__clkinv_16
# clk_core's trunk stages are three inverters in parallel, which put its latest sink 0.27 ns
# earlier on placement estimates than one (run 18); the other clocks' insertion has no limit, so
# one inverter a stage saves their power.
set trunk_parallel {clk_core 3 clk_rxa 1 clk_rxb 1 clk_tx 1 clk_cfg 1}
set trunk_tap_heads 12
set trunk_tap_span 200.0
set trunk_pitch 850.0
set gate_flops 12
set gate_span 50.0
set leaf_flops 16
set leaf_span 60.0
set region_part_flops 2000
set region_part_span 400.0
set tree_levels 1
set feed_delay_ns 0.35
set feed_pitch 400.0
# A root over the limit whose part has no room for a feed becomes an inverter pair: a clkinv_8 in
# its place and a clkinv_16 at pair_share of the way along the wire, which drives the tree buffers.
set pair_root_cell sky130_fd_sc_hd__clkinv_8
set pair_cell sky130_fd_sc_hd__clkinv_16
set pair_share 0.35
set head_cell sky130_fd_sc_hd__clkbuf_4
set leaf_trim_ns 0.25
set clock_trim_ns 0.1
set clock_sizing_slew_ns 0.18
set clock_sized_parts {^clk_\w+_free_}
set clock_stage_budget {trunk 1.81 gate 0.43 tree 0.72 leaf 0.45}
set max_insertion_ns 3.5
set max_core_skew_ns 0.6
set max_skew_ns 0.5
set max_clock_slew_ps 150
set clock_slew_corner tt_025C_1v80

# routing
# Global routing keeps back more of met1 and met2 than of the upper layers, because the cell pins
# and rails crowd them and a long met1 run is both a short risk and an antenna.
set route_layer_adjustments {met1 0.3 met2 0.25 met3 0.15 met4 0.15}
set route_slew_margin 20
set route_cap_margin 20
set route_hold_margin 0.05
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_iterations 5
set antenna_ratio_margin 30
set route_end_iteration 30
