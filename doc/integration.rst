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
the default of the RTL. Release 1.4 (commit ``acf2a4a``) is the latest
release. The figures below are those of its release run, run 35
(``runs/35-release-run.rst``), a build from an empty folder and
``make signoff``, whose whole sign-off run ended ``SIGNOFF PASS``. Its RTL
mends eight faults of release 1.3 (commit ``f8d66b0``, run 34), so its
layout and views are new.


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
3.033 to 3.449 ns after the port at ss in run 35, within the specification's
3.5 ns. In scan shift every clock pin carries the 25 MHz shift clock.

Each reset is active low and may be asserted and released at any time. The
block synchronizes the release in each domain. A reset must be held for its
minimum length with the clocks of the domains involved running, as the
interface reference gives it. A reset of one domain alone leaves the others
working. A stopped receive clock in mid-frame is handled without a reset, by
the receive timeout. ``rst_core_n`` may be asserted while ``clk_rxa`` or
``clk_rxb`` is stopped by a ring break, and that ring port then takes frames
again once its clock has run for 20 of its cycles.


Clock report
------------

``make clocks`` reports every clock at ss, tt and ff on the extracted final
database. For ``clk_core`` it gives each region's trunk, gate, tree, local
gate and leaf latency, the leaf and insertion ranges and the skew, and the
setup slack of each regional gate's enable. The paths to SRAM clock pins rest
on the typical-only SRAM view and are estimates. Insertion is given
without the constraints' 5% late derate, with the derated latest sink beside
it. Run 35 at ss::

    region      sinks   trunk    gate padding    tree    leaf       insertion  derated    skew
    queue        5494   1.515   0.421    0.42   0.693     0.4     3.033-3.449    3.622   0.416
    seq           639   1.381   0.314    0.37   0.577   0.807     3.200-3.449    3.621   0.248
    ungated      1011   1.378   0.263    1.03   0.566   0.205     3.096-3.442    3.614   0.345
    egress       2104   1.578   0.421   0.547   0.608   0.266     3.158-3.420    3.591   0.262
    buffer        874    1.38   0.314   1.003   0.438   0.267     3.150-3.403    3.573   0.252
    ingress       510   0.874   0.362   1.384    0.58   0.213     3.142-3.413    3.584   0.271
    clk_core    10632       -       -       -       -       -     3.033-3.449    3.622   0.416

At tt::

    queue        5494   0.944   0.204   0.204   0.404   0.194     1.695-1.950    2.048   0.255
    seq           639   0.814   0.151     0.2   0.348   0.435     1.803-1.948    2.045   0.145
    ungated      1011   0.812   0.142   0.556   0.311    0.11     1.745-1.932    2.028   0.187
    egress       2104   0.953     0.2   0.296   0.345    0.15     1.807-1.943    2.040   0.137
    buffer        874   0.931     0.2   0.202   0.175   0.407     1.760-1.915    2.011   0.155
    ingress       510   0.781   0.157    0.45   0.334   0.176     1.766-1.899    1.994   0.132
    clk_core    10632       -       -       -       -       -     1.695-1.950    2.048   0.255

At ff::

    queue        5494   0.657   0.113   0.135   0.274   0.131     1.125-1.310    1.376   0.185
    seq           639   0.555   0.092   0.133    0.24   0.276     1.207-1.296    1.361   0.090
    ungated      1011   0.693   0.126   0.139   0.226   0.115     1.161-1.299    1.364   0.138
    egress       2104   0.686   0.112   0.189   0.221     0.1     1.213-1.308    1.373   0.095
    buffer        874   0.697   0.111   0.132   0.113   0.239     1.179-1.292    1.356   0.113
    ingress       510   0.531   0.096   0.298   0.227   0.121     1.185-1.272    1.336   0.087
    clk_core    10632       -       -       -       -       -     1.125-1.310    1.376   0.185

Insertion of each clock from its port, without derate:

=============  =================  =================  =================
Clock          ss                 tt                 ff
=============  =================  =================  =================
``clk_core``   3.033-3.449 ns     1.695-1.950 ns     1.125-1.310 ns
``clk_rxa``    1.703-1.915 ns     0.970-1.053 ns     0.657-0.708 ns
``clk_rxb``    1.465-1.687 ns     0.820-0.923 ns     0.549-0.615 ns
``clk_tx``     2.454-2.723 ns     1.354-1.546 ns     0.904-1.033 ns
``clk_cfg``    1.495-1.655 ns     0.829-0.927 ns     0.548-0.619 ns
=============  =================  =================  =================

The other clocks' skew is at most 0.27 ns at every corner (``clk_tx`` at ss).
Every regional enable meets setup with at least 7.26 ns at ss. The latest
``clk_core`` sink is 3.622 ns after the pin with the constraints' 5% late
derate.

The constraints hold the clock network to 0.210 ns at ss. Register clock
pins are within 184.1 ps at ss and 115.8 ps at tt, local gate copies and
leaves within 187.1 ps at ss, and SRAM clock pins within 73.9 ps. 504 of the
23,664 pins of the clock networks are over the limit at ss as judged (167 at
tt, 58 at ff), on the nets of the trunk stages, rails, roots and feeds, up to
643.6 ps. The pins of the trunk nets and rails of ``clk_core``, which have
three drivers each, are judged by a circuit simulation calibrated against
the timer (up to 364.7 ps at ss), since the timer gives their loads the edge
of one driver alone (up to 463.6 ps at ss). An integrator reading the views'
slews will find the timer's figures there.


Port timing
-----------

The port budgets of the interface reference (6.4 ns on the receive inputs,
7.2 ns each way on the transmit ports, 20 ns each way on the register port)
are the constraints that the block was signed off against, counted from the
mean clock arrival at the port registers. Setup and hold are met in both
modes at ss, tt and ff with them (+0.123 ns setup at ss and +0.0004 ns hold
at ff in functional mode), and the port registers of each clock arrive within
193 ps of their mean.


Idle power
----------

``tests/power/run.sh`` simulates the final netlist twice, with no traffic and
the ageing sweep running, and with the workload bench run at full load, and
computes the standard-cell power from that activity with the extracted
parasitics. In run 35 the standard cells drew 10.81 mW idle against
77.78 mW at full load at ss (13.90%, within the specification's 15%) and
14.51 mW against 108.78 mW at ff (13.34%). All 307,334 cell pins took their
activity from the simulations. In the idle window of the regional gates only
the sequence table's ran (16.03 MHz), for the ageing sweep, and 32 of 2,767
local clock gates pulsed. The SRAMs add 2.79 mW idle and 23.21 mW at full
load at both corners, from their typical view. These figures rest on
simulated activity and the SRAMs' typical-only views and are estimates.

By class of cell, from the same check, in mW, release 1.4 (run 35) with
release 1.3 (run 34) in brackets:

================  ===============  ================  ===============  =================
Class             Idle, ss         Full, ss          Idle, ff         Full, ff
================  ===============  ================  ===============  =================
clock tree        8.04 (8.05)      47.22 (48.15)     11.15 (11.15)    66.56 (67.86)
padding stages    0.38 (0.43)      2.19 (2.23)       0.52 (0.59)      3.05 (3.11)
flops             2.15 (2.13)      19.80 (19.67)     2.82 (2.78)      28.58 (28.40)
other logic       0.25 (0.25)      8.26 (8.46)       0.07 (0.07)      10.66 (10.93)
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

The block is not signed off. Release 1.4's whole sign-off run (run 35)
ended ``SIGNOFF PASS``, and the own checks leave two targets open, listed in
``signoff/pending``:

* 504 pins of the clock network, on trunk nets, rails and the root nets of
  the latest parts, are over the constraints' 0.210 ns at ss as judged (386
  over 150 ps at tt, worst 643.6 ps at ss), while every register clock pin
  is within 115.8 ps at tt.
* The units do not stay in the areas that the floorplan plans for them. The
  placement spreads them across the channel, because forcing them into their
  areas cost 5 to 17 ns of setup.

Hold at ff is met by +0.0004 ns on the extracted final layout. An integrator
balancing a top-level tree should use the latencies that the SDC views give
for each clock.

A source is dropped while two other sources hold both of its candidate
indices, and plain interlink frames of all sources share one number counter.
Both are stated in the specification.
