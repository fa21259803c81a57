==============================
Phoebe-DDQ integration notes
==============================

``phoebe_ddq`` is delivered as one hard block in sky130hd. It contains eight
sky130 SRAM macros from ``sky130_sram_macros`` and is placed between the MAC
receive blocks on its west side and the MAC transmit blocks on its east side.
Its ports, their timing budgets and the register map are given in the
interface reference (*Phoebe-DDQ interface*), and its outline in the floorplan
section of the specification. The floorplan gives a die of 3,562.24 x
1,751.68 um (run 08). The block is built with ``FIFO_DEPTH`` 16, the default
of the RTL.


Hand-off views
==============

The views are written from the final database by ``make views`` into
``build/phoebe_ddq/views/``.

===========  ===================================================================
View         Content
===========  ===================================================================
GDS          layout of the block with metal fill (``phoebe_ddq.gds``)
LEF          abstract with the outline, pins, li1 to met4 obstructions and the
             met5 supply pins (``phoebe_ddq.lef``)
Liberty      timing model of the block at ss (1.60 V, 100 C), tt (1.80 V,
             25 C) and ff (1.95 V, -40 C) (``phoebe_ddq_<corner>.lib``)
netlist      gate-level Verilog with the scan chains stitched, without and with
             supply pins (``phoebe_ddq.v``, ``phoebe_ddq_pg.v``)
SPEF         extracted parasitics, one file per corner (``6_final_<corner>.spef``)
SDC          one file per mode, ``func`` and ``shift``, as the block is timed,
             followed by the clock latencies of the built trees at ss as
             comments (``phoebe_ddq_<mode>.sdc``)
===========  ===================================================================

``make views`` then reads every view back in the tool that uses it: the
abstract and the netlist in OpenROAD (pins on their layers, supply pins on
met5, obstructions on li1 to met4, a netlist that links against the cell and
macro views, and supply pins on the powered netlist), and each model and mode
in OpenSTA against the netlist and that corner's SPEF (``flow/views_check.tcl``,
``flow/views_sta.tcl``). A missing view or one that does not load stops make.
The tt parasitics are extracted in the model's own session with the nominal
rules, since sign-off extracts ss and ff only.

Each timing model is written in a session that loads its corner alone, since
with both corners loaded the fast model would take the slow corner's
clock-to-output delays and hide hold misses at the top. The models are written
from the functional constraints without the ports' driving cell, which would
otherwise be counted into every arc. The SDC views are written by the timer
after the tree is built, so the port budgets in them name the clock pins of
the port registers (``-reference_pin``) and need none of the procedures that
``constraints/func.sdc`` uses.

Every timing figure of the block that involves an SRAM rests on the macros'
typical-only Liberty view (TT, 1.8 V, 25 C), derated, and is an estimate. This
holds for the Liberty model of the block as well, wherever a path starts or
ends at a macro pin.


Pins and supplies
=================

Receive ports, ``clk_core``, ``clk_rxa``, ``clk_rxb`` and their resets are on
the west edge, with ``clk_core`` at mid-west. Transmit ports, ``clk_tx`` and
``rst_tx_n`` are on the east edge. The register port with ``clk_cfg`` and
``rst_cfg_n`` is on the north edge, in the gap of the north macro row. The scan
pins are on the south edge, west of the bank row. Signal pins are on met2 and
met3.

The block routes its signals on li1 to met4. Its supply pins are horizontal
met5 straps across the whole block, which stand for the chip's own straps and
must be joined to them. No chip signal may cross the block on met1 to met4.
Static IR drop inside the block is analysed with 5 mW for each active SRAM and
is held within the specification's 3% per rail, so the chip's share of the
drop must be budgeted on top of it.


Clocks and resets
=================

=============  ===========  ====================================================
Clock          Frequency    Expected at the pin
=============  ===========  ====================================================
``clk_core``   78.125 MHz   from the chip PLL, the line rate divided by 16
``clk_rxa``    62.5 MHz     recovered by the ring A MAC, may stop on a ring break
``clk_rxb``    62.5 MHz     recovered by the ring B MAC, may stop on a ring break
``clk_tx``     62.5 MHz     local transmit reference, shared with the interlink
                            receive MAC
``clk_cfg``    25 MHz       from the management processor
=============  ===========  ====================================================

The five clocks are asynchronous to each other, and the block synchronizes
every crossing itself. Inside the block ``clk_core`` is built to an insertion
delay of at most 3.5 ns at the slow corner, near 3.2 ns at every sink, which
the chip's tree must account for at the port. In scan shift every clock pin
carries the 25 MHz shift clock.

Each reset is active low and may be asserted and released at any time. The
block synchronizes the release in each domain. A reset must be held for its
minimum length with the clocks of the domains involved running, as the
interface reference gives it. A reset of one domain alone leaves the others
working. A stopped receive clock in mid-frame is handled without a reset, by
the receive timeout.


Register port
=============

The register port is a four-phase request and acknowledge handshake on
``clk_cfg``, with address and data held by the processor for the whole access.
The budget is 20 ns each way, for a processor across the die. Read data is
valid while ``cfg_ack`` is high. Counters and settings are reset only by
``rst_core_n``. An access acknowledged within about 3 ``clk_cfg`` cycles
after ``rst_core_n`` asserts may have been cleared by the reset, so the
processor must write its settings again after every core reset.


Test
====

Every flop is on one of eight scan chains, four on ``clk_core`` and one each on
``clk_rxa``, ``clk_rxb``, ``clk_tx`` and ``clk_cfg``. ``scan_en`` and
``test_mode`` are 1 during shift. ``test_mode`` forces every clock gate on and
passes the resets straight through the synchronizers. Both must be 0 in
functional mode. The SRAMs are not on the chains.
