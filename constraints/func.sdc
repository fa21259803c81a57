# clocks
create_clock -name clk_core -period 12.8 [get_ports clk_core]
create_clock -name clk_rxa -period 16.0 [get_ports clk_rxa]
create_clock -name clk_rxb -period 16.0 [get_ports clk_rxb]
create_clock -name clk_tx -period 16.0 [get_ports clk_tx]
create_clock -name clk_cfg -period 40.0 [get_ports clk_cfg]

set_clock_uncertainty -setup 0.384 [get_clocks clk_core]
set_clock_uncertainty -setup 0.48 [get_clocks {clk_rxa clk_rxb clk_tx}]
set_clock_uncertainty -setup 1.2 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The specification's 150 ps at tt, scaled by the smallest ss to tt ratio of the clock cells' Liberty
# transitions (about 1.45, clkinv_16 rising) and rounded down because wire slew scales less.
set_max_transition -clock_path 0.210 [all_clocks]

# functional mode
# Scan shift and the reset synchronizer bypass are off in normal operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

source /opt/signoff/sdc.tcl

# ring A and ring B receive
set rxa_ports [get_ports {rxa_tdata[*] rxa_tkeep[*] rxa_tvalid rxa_tlast rxa_tuser}]
set rxa_clock [at_mean_arrival clk_rxa]
set_input_delay {*}$rxa_clock -max 6.4 $rxa_ports
set_input_delay {*}$rxa_clock -min 0.0 $rxa_ports

set rxb_ports [get_ports {rxb_tdata[*] rxb_tkeep[*] rxb_tvalid rxb_tlast rxb_tuser}]
set rxb_clock [at_mean_arrival clk_rxb]
set_input_delay {*}$rxb_clock -max 6.4 $rxb_ports
set_input_delay {*}$rxb_clock -min 0.0 $rxb_ports

# interlink receive and transmit
set tx_clock [at_mean_arrival clk_tx]
set rxi_ports [get_ports {rxi_tdata[*] rxi_tkeep[*] rxi_tvalid rxi_tlast rxi_tuser}]
set_input_delay {*}$tx_clock -max 6.4 $rxi_ports
set_input_delay {*}$tx_clock -min 0.0 $rxi_ports

set ready_ports [get_ports {txa_tready txb_tready txi_tready}]
set_input_delay {*}$tx_clock -max 7.2 $ready_ports
set_input_delay {*}$tx_clock -min 0.0 $ready_ports

set tx_ports [get_ports {tx?_tdata[*] tx?_tkeep[*] tx?_tvalid tx?_tlast tx?_tuser}]
set_output_delay {*}$tx_clock -max 7.2 $tx_ports
set_output_delay {*}$tx_clock -min 0.0 $tx_ports

# register port
set cfg_clock [at_mean_arrival clk_cfg]
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg_clock -max 20.0 $cfg_inputs
set_input_delay {*}$cfg_clock -min 0.0 $cfg_inputs

set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg_clock -max 20.0 $cfg_outputs
set_output_delay {*}$cfg_clock -min 0.0 $cfg_outputs

# scan ports
# The chains are used only in shift mode, and in normal operation scan_out carries whatever the last
# flop of its chain holds. The chain ends are bounded like asynchronous ports, by half a core period
# with no hold check, so that no port is left unconstrained.
set_max_delay 6.4 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 6.4 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# resets
# Every reset is asserted asynchronously and released through a two-flop synchronizer in its own
# domain, so the port path is bounded by one core period and has no hold check.
foreach reset {rst_core_n rst_rxa_n rst_rxb_n rst_tx_n rst_cfg_n} {
  set_max_delay 12.8 -ignore_clock_latency -from [get_ports $reset]
  set_false_path -hold -from [get_ports $reset]
}

# ring ingress FIFOs
# Gray pointers and the FIFO words they qualify cross between the receive clocks and clk_core,
# together with the reset handshake. One core period keeps the pointer bits within one destination
# sample of each other, and the words are held for two destination cycles before they are read.
foreach ring {clk_rxa clk_rxb} {
  set_max_delay 12.8 -ignore_clock_latency -from [get_clocks $ring] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks $ring] -to [get_clocks clk_core]
  set_max_delay 12.8 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks $ring]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks $ring]
}

# interlink ingress and egress FIFOs
# The interlink ingress FIFO and the three egress FIFOs cross between clk_tx and clk_core with Gray
# pointers, qualified words, the underrun flags and the reset handshake, bounded as the ring FIFOs.
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks clk_tx] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_tx] -to [get_clocks clk_core]
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_tx]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tx]

# register port handshake
# The request and acknowledge toggles pass through synchronizers, and the address, write data and
# read data are held until the toggle has been seen, so one core period bounds them.
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
