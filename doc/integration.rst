==============================
Phoebe-DDQ integration notes
==============================

``phoebe_ddq`` is delivered as one hard block in sky130hd. It contains eight
sky130 SRAM macros from ``sky130_sram_macros`` and is placed between the MAC
receive blocks on its west side and the MAC transmit blocks on its east side.
Its ports, their timing budgets and the register map are given in the
interface reference (*Phoebe-DDQ interface*), and its outline in the floorplan
section of the specification. The floorplan gives a die of 3,562.24 x
1,751.68 um, fixed since run 08. The block is built with ``FIFO_DEPTH`` 16,
the default of the RTL. The figures below come from run 15
(``runs/15-release-run.rst``), the final database of release 1.0, and its
whole sign-off run.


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
every crossing itself. The chip's tree must account for the insertion delay
inside the block at each port, which the SDC views give as comments and the
clock report below gives per region. ``clk_core`` reaches its sinks
6.52 to 7.63 ns after the port at ss, against the specification's 3.5 ns, which
the block misses (see Known limits). In scan shift every clock pin carries
the 25 MHz shift clock.

Each reset is active low and may be asserted and released at any time. The
block synchronizes the release in each domain. A reset must be held for its
minimum length with the clocks of the domains involved running, as the
interface reference gives it. A reset of one domain alone leaves the others
working. A stopped receive clock in mid-frame is handled without a reset, by
the receive timeout.


Clock report
------------

``make clocks`` reports every clock at ss, tt and ff on the extracted final
database. For ``clk_core`` it gives each region's trunk, gate, tree, local
gate and leaf latency, the leaf and insertion ranges and the skew, and the
setup slack of each regional gate's enable. The paths to SRAM clock pins rest
on the typical-only SRAM view and are estimates. Run 15 at ss::

    branch      sinks     trunk    gate    tree   local    leaf      leaf_range       insertion    skew
    ingress       512     0.794   0.343   5.844       -       -     5.845-6.187     6.639-6.982   0.343
    seq           640     0.797    0.37   5.882       -       -     5.714-6.252     6.511-7.048   0.538
    buffer        870     1.241    0.38   5.443       -       -     5.322-5.823     6.564-7.064   0.500
    queue        5489     1.246   0.399   5.278   0.488   2.316     5.241-6.186     6.487-7.432   0.945
    egress       2153     2.139    0.35   4.422   0.417   1.063     4.398-4.773     6.537-6.912   0.375
    ungated      1043     2.139       -   4.667   0.437   1.019     4.388-4.712     6.528-6.851   0.323
    clk_core    10707         -       -       -       -       -               -     6.487-7.432   0.945
    budget                  1.4    0.45     1.0    0.35     0.2

    clk_rxa       381     2.270-2.449   0.179
    clk_rxb       377     1.821-1.969   0.148
    clk_tx        597     5.758-6.157   0.399
    clk_cfg        86     1.160-1.196   0.035

    enable ingress  setup slack   4.850 ns
    enable seq      setup slack   4.564 ns
    enable buffer   setup slack   5.277 ns
    enable queue    setup slack   5.566 ns
    enable egress   setup slack   6.273 ns

At tt ``clk_core`` reaches its sinks in 3.61 to 4.10 ns (0.49 ns of skew)
and at ff in 2.40 to 2.70 ns (0.30 ns). The other clocks' skew is at most
0.40 ns at every corner. Every regional enable meets setup with at least
4.56 ns at ss.


Port timing
-----------

The port budgets of the interface reference (6.4 ns on the receive inputs,
7.2 ns each way on the transmit ports, 20 ns each way on the register port)
are the constraints that the block was signed off against, counted from the
mean clock arrival at the port registers. Setup and hold are met in both
modes at ss, tt and ff with them (+0.055 ns setup at ss and +0.036 ns hold
at ff in functional mode), and the port registers of each clock arrive within
217 ps of their mean.


Idle power
----------

``tests/power/run.sh`` simulates the final netlist twice, with no traffic and
the ageing sweep running, and with the workload bench run at full load, and
computes the standard-cell power from that activity with the extracted
parasitics. In run 15 the standard cells drew 9.51 mW idle against 70.78 mW at full load at ss (13.44%, within the specification's 15%) and 12.51 mW against 98.78 mW at ff (12.67%). All 311,921 cell pins took their activity from the simulations, no local clock gate pulsed in the idle window, and of the regional gates only the sequence table's ran (16 MHz), for the ageing sweep. The SRAMs add 2.79 mW idle and 23.22 mW at full load at both corners, from their typical view. These figures rest on simulated activity and the SRAMs'
typical-only views and are estimates.

By class of cell, from the same check on run 15's final database, in mW:

================  ==========  ===========  ==========  ===========
Class             Idle, ss    Full, ss     Idle, ff    Full, ff
================  ==========  ===========  ==========  ===========
clock tree        6.20        37.46        8.44        52.13
padding stages    0.89        5.30         1.17        7.28
flops             2.12        19.60        2.78        28.32
other logic       0.25        8.43         0.07        10.90
SRAM macros       2.79        23.21        2.79        23.21
================  ==========  ===========  ==========  ===========

The clock tree class holds every buffer, inverter and clock gate on the
clock networks other than the padding stages. The main branch's new clock
tree, not yet released, draws 10.87 mW idle and 50.26 mW at full load at ss
in this class (run 17), and its idle power is 16.97% of full load.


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


Known limits
============

The block is signed off: the whole sign-off run of run 15 ended ``SIGNOFF
PASS``. The own checks leave two targets of the specification open, listed
in ``signoff/pending``:

* ``clk_core`` insertion delay and skew: 6.49 to 7.43 ns at ss against 3.5 ns,
  and 0.95 ns of skew across the regions at ss against 0.6 ns (0.49 ns at
  tt, 0.30 ns at ff). The latest branch before padding is the queue
  manager's local gates, and every other branch is padded up to it. An
  integrator balancing a top-level tree should use the latencies that the
  SDC views give for each clock. Setup and hold are met with this tree, and
  15 tree-cell input pins are over 150 ps at tt while every register clock
  pin meets it.
* The units do not stay in the areas that the floorplan plans for them. The
  placement spreads them across the channel, because forcing them into their
  areas cost 5 to 17 ns of setup.

A source is dropped while two other sources hold both of its candidate
indices, and plain interlink frames of all sources share one number counter.
Both are stated in the specification.
