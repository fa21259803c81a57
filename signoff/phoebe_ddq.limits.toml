# Phoebe-DDQ block implementation specification: limits of the flat block phoebe_ddq

kind = "block"
kit = "sky130hd"

# about 35,000 standard cells estimated, twice that here since synthesis settings move the count by half;
# built at the smallest FIFO depth the block is about 65,000, within the size bar of 1.5 times this figure
cells = 70000

[limits]
# static IR drop at most 3% per rail
ir_drop_pct = 3

[routing]
# signals on li1 to met4; the chip's met5 straps feed the grid
top_layer = "met4"
top_supply_layer = "met5"

[power]
# IR analysis assumes 5 mW per active SRAM
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

# clocks in functional mode; setup uncertainty 3% of each period, hold 50 ps
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 12.8
uncertainty_ns = [0.05, 0.384]

[[timing.clock]]
name = ["clk_rxa", "clk_rxb", "clk_tx"]
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.48]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# scan shift at 25 MHz on every clock port
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# west edge: ring A, ring B and interlink receive, 6.4 ns from their clocks
[[timing.port]]
name = ["rxa_*", "rxb_*", "rxi_*"]
modes = ["func"]
input_ns = [0.0, 6.4]

# east edge: transmit data and ready, 7.2 ns to clk_tx
[[timing.port]]
name = ["txa_*", "txb_*", "txi_*"]
modes = ["func"]
input_ns = [0.0, 7.2]
output_ns = [0.0, 7.2]

# north edge: register port, 20 ns each way to clk_cfg
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# all three ports hold 1 Gb/s line rate with minimum-size frames; FIGURE line_rate_pct from the workload run
[[goal]]
figure = "bench_line_rate_pct"
min = 100.0

# outline fixed at RTL freeze: 46% starting utilization of cells and macros, 2.2:1, as first built in full
[[goal]]
figure = "die_area_um2"
max = 6250000
