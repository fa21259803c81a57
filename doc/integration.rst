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
the default of the RTL. Release 1.3 (commit ``f8d66b0``) is the latest
release. The figures below are those of its release run, run 34
(``runs/34-release-run.rst``), ``make signoff`` in a fresh clone with no
build folder, whose whole sign-off run ended ``SIGNOFF PASS``. Its layout is
release 1.2's: every stage's database has the same MD5 sum as release 1.2's
build (run 29), so the views of the two releases are the same. Release 1.2 is
commit ``44e1d30`` (runs 29 and 30), release 1.1 commit ``2cef617`` (run 25)
and release 1.0 commit ``4ad879b`` (run 15).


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
3.015 to 3.427 ns after the port at ss in run 34, within the specification's
3.5 ns. In scan shift every clock pin carries the 25 MHz shift clock.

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
it. Run 34 at ss::

    region      sinks   trunk    gate padding    tree    leaf       insertion  derated    skew
    queue        5473   1.512   0.429   0.217   0.943   0.318     3.043-3.418    3.589   0.376
    seq           639   0.939   0.399   0.521   0.297   1.272     3.015-3.427    3.599   0.412
    ungated      1003   1.335    0.27   1.021   0.514   0.258     3.063-3.398    3.568   0.335
    egress       2107   1.603   0.417   0.403   0.712   0.267     3.167-3.401    3.571   0.234
    buffer        865   1.555    0.41   0.717   0.497   0.218     3.086-3.397    3.567   0.311
    ingress       510   1.347   0.327   0.547   0.284   0.864     3.162-3.368    3.537   0.206
    clk_core    10597       -       -       -       -       -     3.015-3.427    3.599   0.412

At tt::

    queue        5473    0.97   0.196   0.109   0.529   0.128     1.715-1.931    2.028   0.216
    seq           639   0.572   0.194   0.282    0.17   0.728     1.703-1.945    2.043   0.242
    ungated      1003   0.971   0.205   0.112   0.479    0.15     1.761-1.917    2.013   0.157
    egress       2107   0.973   0.203   0.217   0.406   0.151     1.799-1.950    2.047   0.151
    buffer        865   0.971   0.195   0.205   0.178   0.378     1.731-1.928    2.025   0.197
    ingress       510   0.787   0.157   0.294   0.161   0.488     1.764-1.887    1.982   0.123
    clk_core    10597       -       -       -       -       -     1.703-1.950    2.047   0.246

At ff::

    queue        5473   0.679   0.109   0.073   0.359   0.086     1.145-1.305    1.370   0.160
    seq           639   0.406   0.107   0.187   0.117   0.488     1.138-1.306    1.371   0.168
    ungated      1003   0.679   0.121   0.076   0.318     0.1     1.176-1.293    1.358   0.118
    egress       2107   0.681   0.113   0.143   0.277   0.103     1.208-1.318    1.383   0.109
    buffer        865   0.679   0.109   0.136   0.122   0.253     1.162-1.300    1.364   0.137
    ingress       510   0.536   0.095   0.195    0.11   0.332     1.179-1.267    1.331   0.089
    clk_core    10597       -       -       -       -       -     1.138-1.318    1.383   0.180

Insertion of each clock from its port, without derate:

=============  =================  =================  =================
Clock          ss                 tt                 ff
=============  =================  =================  =================
``clk_core``   3.015-3.427 ns     1.703-1.950 ns     1.138-1.318 ns
``clk_rxa``    1.630-1.798 ns     0.918-1.001 ns     0.622-0.675 ns
``clk_rxb``    1.357-1.584 ns     0.750-0.861 ns     0.504-0.572 ns
``clk_tx``     2.400-2.748 ns     1.364-1.510 ns     0.912-1.003 ns
``clk_cfg``    1.556-1.693 ns     0.870-0.948 ns     0.579-0.634 ns
=============  =================  =================  =================

The other clocks' skew is at most 0.35 ns at every corner (``clk_tx`` at ss).
Every regional enable meets setup with at least 7.37 ns at ss. The latest
``clk_core`` sink is 3.599 ns after the pin with the constraints' 5% late
derate. These are release 1.2's figures. Against release 1.1 (run 25) the
latest sink at ss moved from 3.388 to 3.427 ns and the earliest from 2.929
to 3.015 ns, and the skew at ss from 0.459 to 0.412 ns.

The constraints hold the clock network to 0.210 ns at ss. Register clock
pins are within 188.9 ps at ss and 107.9 ps at tt, local gate copies and
leaves within 188.8 ps at ss, and SRAM clock pins within 73.5 ps. 467 of the
23,948 pins of the clock networks are over the limit at ss as judged (218 at
tt, 89 at ff), on the nets of the trunk stages, rails, roots and feeds, up to
612.3 ps. The pins of the trunk nets and rails of ``clk_core``, which have
three drivers each, are judged by a circuit simulation calibrated against
the timer (up to 375.9 ps at ss), since the timer gives their loads the edge
of one driver alone (up to 470.7 ps at ss). An integrator reading the views'
slews will find the timer's figures there.


Port timing
-----------

The port budgets of the interface reference (6.4 ns on the receive inputs,
7.2 ns each way on the transmit ports, 20 ns each way on the register port)
are the constraints that the block was signed off against, counted from the
mean clock arrival at the port registers. Setup and hold are met in both
modes at ss, tt and ff with them (+0.056 ns setup at ss and +0.005 ns hold
at ff in functional mode), and the port registers of each clock arrive within
162 ps of their mean.


Idle power
----------

``tests/power/run.sh`` simulates the final netlist twice, with no traffic and
the ageing sweep running, and with the workload bench run at full load, and
computes the standard-cell power from that activity with the extracted
parasitics. In run 34 the standard cells drew 10.85 mW idle against
78.50 mW at full load at ss (13.72%, within the specification's 15%) and
14.59 mW against 110.30 mW at ff (13.19%). All 304,877 cell pins took their
activity from the simulations. In the idle window of the regional gates only
the sequence table's ran (16.03 MHz), for the ageing sweep, and 32 of 2,877
local clock gates pulsed. The SRAMs add 2.79 mW idle and 23.21 mW at full
load at both corners, from their typical view. These figures rest on
simulated activity and the SRAMs' typical-only views and are estimates.

By class of cell, from the same check, in mW, releases 1.3 (run 34) and 1.2
(run 29), which read the same to the last digit, with release 1.1 (run 25)
in brackets:

================  ===============  ================  ===============  =================
Class             Idle, ss         Full, ss          Idle, ff         Full, ff
================  ===============  ================  ===============  =================
clock tree        8.05 (7.71)      48.15 (46.43)     11.15 (10.69)    67.86 (65.49)
padding stages    0.43 (0.42)      2.23 (2.22)       0.59 (0.58)      3.11 (3.10)
flops             2.13 (2.13)      19.67 (19.67)     2.78 (2.78)      28.40 (28.41)
other logic       0.25 (0.25)      8.46 (8.45)       0.07 (0.07)      10.93 (10.92)
SRAM macros       2.79 (2.79)      23.21 (23.21)     2.79 (2.79)      23.21 (23.21)
================  ===============  ================  ===============  =================

The root feeds, the smaller taps and the siblings put 0.34 mW idle and
1.72 mW at full load on the clock tree at ss.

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

The block is not signed off. Release 1.3's whole sign-off run (run 34)
ended ``SIGNOFF PASS``, and the own checks leave two targets open, listed in
``signoff/pending``:

* 467 pins of the clock network, on trunk nets, rails and the root nets of
  the latest parts, are over the constraints' 0.210 ns at ss as judged (378
  over 150 ps at tt, worst 612.3 ps at ss), while every register clock pin
  is within 107.9 ps at tt.
* The units do not stay in the areas that the floorplan plans for them. The
  placement spreads them across the channel, because forcing them into their
  areas cost 5 to 17 ns of setup.

Hold at ff is met by +0.005 ns on the extracted final layout. An integrator
balancing a top-level tree should use the latencies that the SDC views give
for each clock.

A source is dropped while two other sources hold both of its candidate
indices, and plain interlink frames of all sources share one number counter.
Both are stated in the specification.
