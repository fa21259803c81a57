[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
# the run-time copy gives each input pin a gate area, so that antenna checks see nets into the macro
lef = "$build/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
# the run-time copy gives each input pin a gate area, so that antenna checks see nets into the macro
lef = "$build/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[timing.macro_pin]]
name = ["*.u_macro/addr0", "*.u_macro/addr1", "*.u_macro/wmask0"]
reason = "the SRAM view allows 40 ps of input slew on the address pins of both ports and on wmask0, which no cell meets over a wire, so these pins are held to the design's limit"

# clock trunks
[[allow]]
what = "drivers"
names = ["clk_core_trunk_*_clock", "clk_core_rail_*_clock"]
reason = "each trunk and rail stage of clk_core is three clkinv_16 in parallel, with inputs and outputs on the same two nets, so that one stage drives 850 um of the trunk; the other clocks have one inverter a stage"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched in placement, so scan_in and scan_out are wired only in the layout"

# Gray pointers and their words
[[crossing]]
scheme = "synchroniser"
from = ["*.u_wr_code_sync.d", "*.u_fifo.rd_code"]
reason = "Gray pointers of the six FIFOs, one bit changing per step"

[[crossing]]
scheme = "qualified"
from = ["*.u_fifo.storage*"]
reason = "a FIFO word is read only below the write pointer that the reader has synchronized"

# register port
[[crossing]]
scheme = "synchroniser"
from = ["*req_toggle*", "*ack_toggle*"]
reason = "request and acknowledge toggles of the register port handshake"

[[crossing]]
scheme = "qualified"
from = ["*req_write*", "*req_address*", "*req_data*", "*ack_data*"]
reason = "address, write data and read data are held from before their toggle changes until it has been seen"

# flags between the receive, transmit and core sides
[[crossing]]
scheme = "synchroniser"
from = ["*drop_toggle*", "*abort_toggle*", "*sent_toggle*", "*core_ready*"]
reason = "frame drop, abort and sent toggles and the ingress ready level, each a single bit"

[[crossing]]
scheme = "qualified"
from = ["*abort_frame*"]
reason = "the number of the aborted frame is held from before its abort toggle changes"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_rxa_n", "rst_rxb_n", "rst_tx_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous reset ports, each released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_rxa_n", "rst_rxb_n", "rst_tx_n", "rst_cfg_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds the resets still while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.u_rxa_view.d", "u_reset.u_rxb_view.d", "u_reset.core_out_of_reset_rxa", "u_reset.core_out_of_reset_rxb"]
reason = "after a core reset each ring lane's release level and its write side's reply, single bits that a ring lane holds until the other side has seen them"

[[crossing]]
scheme = "reset"
from = ["u_reset.u_*.stage2"]
reason = "each synchronized reset reaches the other domains only through the two-flop views in the reset control, so a side stays in reset until it has seen the other side's reset end"
