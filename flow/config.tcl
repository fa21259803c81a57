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
set threads 6

# synthesis
set clock_period_ps 12800
# enable flops stay out because their scan twins cost 0.39 ns against 0.18 ns for a plain flop and a mux
set synth_dont_use {
  sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate4sd* sky130_fd_sc_hd__dlymetal6s*
}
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
set place_density 0.55
set conb_padding 1
