# shift clocks
# The tester drives every clock port with the same 25 MHz shift clock, so the five clocks share
# one waveform and are timed together.
foreach port {clk_core clk_rxa clk_rxb clk_tx clk_cfg} {
  create_clock -name $port -period 40.0 [get_ports $port]
}
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The specification's 150 ps at tt, scaled by the smallest ss to tt ratio of the clock cells' Liberty
# transitions (about 1.45, clkinv_16 rising) and rounded down because wire slew scales less.
set_max_transition -clock_path 0.210 [all_clocks]

# shift mode
# Every flop takes its scan input, every clock gate is forced open and the reset synchronizers
# are bypassed while the chains shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers, loads and limits
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition 1.5 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their own delays carry twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# scan ports
# No port budget applies in shift mode, so each chain end is bounded like an asynchronous port, with
# 16 ns from scan_in to the first flop and from the last flop to scan_out.
set_max_delay 16.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 16.0 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# functional ports
# The receive, transmit and register ports change while the chains shift, and the tester drives and
# reads them only around capture, so they are bounded by the same 16 ns without a hold check.
set functional_inputs [get_ports {rx?_tdata[*] rx?_tkeep[*] rx?_tvalid rx?_tlast rx?_tuser tx?_tready cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_max_delay 16.0 -ignore_clock_latency -from $functional_inputs
set_false_path -hold -from $functional_inputs
set functional_outputs [get_ports {tx?_tdata[*] tx?_tkeep[*] tx?_tvalid tx?_tlast tx?_tuser cfg_ack cfg_rdata[*]}]
set_max_delay 16.0 -ignore_clock_latency -to $functional_outputs
set_false_path -hold -to $functional_outputs

# resets
# With test_mode set, each reset port reaches its flops through the synchronizer bypass. The tester
# holds the resets still while shifting, so the path is bounded by half a shift period with no hold check.
foreach reset {rst_core_n rst_rxa_n rst_rxb_n rst_tx_n rst_cfg_n} {
  set_max_delay 20.0 -ignore_clock_latency -from [get_ports $reset]
  set_false_path -hold -from [get_ports $reset]
}

# crossings between clocks
# Each chain holds flops of one clock, and scan_en selects the scan input of every flop, so a path
# from one clock to another ends at a functional input that takes no shifted bit. The shift clocks
# share one waveform but reach the domains with insertion delays up to 4 ns apart, which such paths
# would otherwise have to meet for hold. They are bounded by one shift period without a hold check,
# as the functional mode bounds its crossings, and the scan-input paths inside each clock stay timed.
foreach launch {clk_core clk_rxa clk_rxb clk_tx clk_cfg} {
  foreach capture {clk_core clk_rxa clk_rxb clk_tx clk_cfg} {
    if {$launch ne $capture} {
      set_max_delay 40.0 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
      set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
  }
}
