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
the default of the RTL. Release 1.1 (commit ``2cef617``) is the latest
release. The figures below are those of its release run, run 25
(``runs/25-release-run.rst``): ``make signoff`` in a fresh clone with no
build folder, whose whole sign-off run ended ``SIGNOFF PASS``. Release 1.0
is commit ``4ad879b`` (run 15).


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
3.14 to 3.54 ns after the port at ss, against the specification's 3.5 ns, which
the block misses by 0.044 ns (see Known limits). In scan shift every clock pin carries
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
on the typical-only SRAM view and are estimates. Insertion is given
without the constraints' 5% late derate, with the derated latest sink beside
it. Run 25 at ss::

    region      sinks   trunk    gate padding    tree    leaf       insertion  derated    skew
    queue        5473   1.359   0.337   0.591   0.664    0.36     2.929-3.311    3.477   0.382
    seq           639   0.948   0.414   0.865   0.939   0.223     3.053-3.388    3.557   0.335
    ungated      1003    0.95   0.394   1.136   0.514   0.321     2.985-3.315    3.481   0.330
    egress       2107   1.596   0.408   0.212   0.749   0.349     2.999-3.314    3.480   0.316
    buffer        865    0.95   0.409   1.106    0.67   0.215     3.019-3.351    3.518   0.332
    ingress       510   0.943   0.419   1.204   0.539   0.216     3.095-3.321    3.487   0.226
    clk_core    10597       -       -       -       -       -     2.929-3.388    3.557   0.459

At tt::

    queue        5473   0.911   0.203   0.209   0.367   0.178     1.640-1.868    1.961   0.228
    seq           639   0.579   0.201   0.467   0.543   0.126     1.715-1.917    2.013   0.202
    ungated      1003   0.936   0.193   0.108   0.548    0.11     1.656-1.896    1.990   0.239
    egress       2107    0.97   0.198   0.116   0.467   0.143     1.706-1.893    1.988   0.187
    buffer        865   0.581   0.198   0.595   0.383   0.121     1.693-1.878    1.972   0.184
    ingress       510   0.575   0.203   0.648   0.303   0.122     1.703-1.851    1.944   0.148
    clk_core    10597       -       -       -       -       -     1.640-1.917    2.013   0.277

At ff::

    queue        5473   0.632   0.112   0.138   0.249   0.121     1.090-1.253    1.316   0.164
    seq           639   0.411   0.111   0.308    0.36   0.086     1.149-1.276    1.340   0.127
    ungated      1003   0.653   0.113   0.073   0.368   0.073     1.104-1.280    1.344   0.175
    egress       2107    0.68    0.11   0.078   0.316   0.098     1.147-1.281    1.345   0.134
    buffer        865   0.664   0.112   0.133   0.262   0.084     1.135-1.255    1.318   0.120
    ingress       510   0.408   0.113   0.427   0.204   0.083     1.136-1.235    1.297   0.098
    clk_core    10597       -       -       -       -       -     1.090-1.281    1.345   0.191

Insertion of each clock from its port, without derate:

=============  =================  =================  =================
Clock          ss                 tt                 ff
=============  =================  =================  =================
``clk_core``   2.929-3.388 ns     1.640-1.917 ns     1.090-1.281 ns
``clk_rxa``    1.639-1.869 ns     0.915-1.037 ns     0.616-0.706 ns
``clk_rxb``    1.380-1.617 ns     0.765-0.876 ns     0.514-0.590 ns
``clk_tx``     2.494-2.763 ns     1.383-1.536 ns     0.921-1.019 ns
``clk_cfg``    1.566-1.698 ns     0.874-0.950 ns     0.581-0.635 ns
=============  =================  =================  =================

The other clocks' skew is at most 0.27 ns at every corner. Every regional
enable meets setup with at least 7.49 ns at ss. The latest ``clk_core`` sink
is 3.557 ns after the pin with the constraints' 5% late derate.


Port timing
-----------

The port budgets of the interface reference (6.4 ns on the receive inputs,
7.2 ns each way on the transmit ports, 20 ns each way on the register port)
are the constraints that the block was signed off against, counted from the
mean clock arrival at the port registers. Setup and hold are met in both
modes at ss, tt and ff with them (+0.072 ns setup at ss and +0.018 ns hold
at ff in functional mode), and the port registers of each clock arrive within
148 ps of their mean.


Idle power
----------

``tests/power/run.sh`` simulates the final netlist twice, with no traffic and
the ageing sweep running, and with the workload bench run at full load, and
computes the standard-cell power from that activity with the extracted
parasitics. On run 25's build the standard cells drew 10.51 mW idle against 76.78 mW at
full load at ss (13.69%, within the specification's 15%) and 14.11 mW against 107.78 mW
at ff (13.09%). All 304,554 cell pins took their activity from the
simulations. In the idle window of the regional gates only the sequence
table's ran (16.03 MHz), for the ageing sweep, and 32 of 2,868 local clock
gates pulsed. The SRAMs add 2.79 mW idle and 23.22 mW at full load at both
corners, from their typical view. These figures rest on simulated activity
and the SRAMs' typical-only views and are estimates.

By class of cell, from the same check on run 25, in mW, with release 1.0
(run 15) in brackets:

================  ===============  ================  ===============  =================
Class             Idle, ss         Full, ss          Idle, ff         Full, ff
================  ===============  ================  ===============  =================
clock tree        7.71 (6.20)      46.43 (37.46)     10.69 (8.44)     65.49 (52.13)
padding stages    0.42 (0.89)      2.22 (5.30)       0.58 (1.17)      3.10 (7.28)
flops             2.13 (2.12)      19.67 (19.60)     2.78 (2.78)      28.41 (28.32)
other logic       0.25 (0.25)      8.45 (8.43)       0.07 (0.07)      10.92 (10.90)
SRAM macros       2.79 (2.79)      23.21 (23.21)     2.79 (2.79)      23.21 (23.21)
================  ===============  ================  ===============  =================

The clock tree class holds every buffer, inverter and clock gate on the
clock networks other than the padding stages.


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

The block is not signed off. Release 1.1's whole sign-off run (run 25)
ended ``SIGNOFF PASS``, and the own checks leave two targets open, listed in
``signoff/pending``:

* 451 pins of the clock network, on trunk and tree nets, are over 150 ps at
  tt (worst 376.1 ps), while every register clock pin meets it (112.9 ps).
* The units do not stay in the areas that the floorplan plans for them. The
  placement spreads them across the channel, because forcing them into their
  areas cost 5 to 17 ns of setup.

Hold at ff is met by +0.018 ns on the extracted final layout. An integrator
balancing a top-level tree should use the latencies that the SDC views give
for each clock.

A source is dropped while two other sources hold both of its candidate
indices, and plain interlink frames of all sources share one number counter.
Both are stated in the specification.
