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
the default of the RTL. The figures below come from run 20
(``runs/20-release-run.rst``), the release run of commit ``e5b6509``, and its
whole sign-off run, which passed every check but the record of the main
figures. Release 1.0 (run 15) is the latest release. The views and the
figures below are those of the 1.1 candidate.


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
it. Run 20 at ss::

    region      sinks   trunk    gate padding    tree    leaf       insertion  derated    skew
    queue        5473   1.407   0.358   0.416   1.078   0.285     3.141-3.544    3.721   0.403
    seq           639   0.939   0.395   1.003   0.991   0.194     3.205-3.523    3.699   0.318
    ungated      1003   0.953   0.394   1.324   0.513   0.321     3.140-3.505    3.680   0.365
    egress       2107   1.611    0.41   0.374    0.75   0.351     3.181-3.497    3.672   0.316
    buffer        865   1.582   0.416   0.557    0.69   0.224     3.181-3.470    3.643   0.289
    ingress       510   0.945    0.42   1.361   0.542   0.217     3.275-3.485    3.659   0.210
    clk_core    10597       -       -       -       -       -     3.140-3.544    3.721   0.404

At tt::

    queue        5473   0.933   0.198   0.278   0.389   0.178     1.755-1.975    2.074   0.220
    seq           639   0.948   0.204   0.286   0.434   0.112     1.822-1.984    2.083   0.161
    ungated      1003   0.963   0.209   0.205   0.478   0.148     1.766-2.003    2.103   0.237
    egress       2107   0.982   0.198   0.203   0.468   0.143     1.810-1.995    2.094   0.185
    buffer        865   0.958   0.202   0.299   0.393   0.125     1.783-1.978    2.077   0.195
    ingress       510   0.577   0.204   0.733   0.305   0.122     1.801-1.941    2.038   0.140
    clk_core    10597       -       -       -       -       -     1.755-2.003    2.103   0.248

At ff::

    queue        5473   0.651   0.109   0.185   0.264   0.121     1.166-1.330    1.396   0.164
    seq           639   0.663   0.113    0.19    0.29   0.076     1.215-1.331    1.398   0.117
    ungated      1003   0.655   0.118   0.134   0.369   0.073     1.177-1.349    1.416   0.172
    egress       2107   0.688    0.11   0.135   0.316   0.098     1.217-1.348    1.415   0.131
    buffer        865   0.669   0.113   0.198   0.265   0.084     1.196-1.329    1.395   0.133
    ingress       510   0.409   0.114   0.482   0.206   0.083     1.202-1.294    1.358   0.092
    clk_core    10597       -       -       -       -       -     1.166-1.349    1.416   0.183

Insertion of each clock from its port, without derate:

=============  =================  =================  =================
Clock          ss                 tt                 ff
=============  =================  =================  =================
``clk_core``   3.140-3.544 ns     1.755-2.003 ns     1.166-1.349 ns
``clk_rxa``    1.640-1.869 ns     0.916-1.035 ns     0.617-0.706 ns
``clk_rxb``    1.380-1.621 ns     0.766-0.879 ns     0.514-0.591 ns
``clk_tx``     2.491-2.769 ns     1.386-1.531 ns     0.922-1.020 ns
``clk_cfg``    1.550-1.684 ns     0.865-0.941 ns     0.576-0.630 ns
=============  =================  =================  =================

The other clocks' skew is at most 0.28 ns at every corner. Every regional
enable meets setup with at least 7.28 ns at ss.


Port timing
-----------

The port budgets of the interface reference (6.4 ns on the receive inputs,
7.2 ns each way on the transmit ports, 20 ns each way on the register port)
are the constraints that the block was signed off against, counted from the
mean clock arrival at the port registers. Setup and hold are met in both
modes at ss, tt and ff with them (+0.026 ns setup at ss and +0.018 ns hold
at ff in functional mode), and the port registers of each clock arrive within
148 ps of their mean.


Idle power
----------

``tests/power/run.sh`` simulates the final netlist twice, with no traffic and
the ageing sweep running, and with the workload bench run at full load, and
computes the standard-cell power from that activity with the extracted
parasitics. In run 20 the standard cells drew 10.61 mW idle against
76.78 mW at full load at ss (13.82%, within the specification's 15%) and
14.21 mW against 108.78 mW at ff (13.06%). All 305,080 cell pins took their
activity from the simulations. In the idle window of the regional gates only
the sequence table's ran (16.03 MHz), for the ageing sweep, and 32 of 2,868
local clock gates pulsed. The SRAMs add 2.79 mW idle and 23.22 mW at full
load at both corners, from their typical view. These figures rest on
simulated activity and the SRAMs' typical-only views and are estimates.

By class of cell, from the same check, in mW, with release 1.0 (run 15) in
brackets:

================  ===============  ================  ===============  =================
Class             Idle, ss         Full, ss          Idle, ff         Full, ff
================  ===============  ================  ===============  =================
clock tree        7.69 (6.20)      46.39 (37.46)     10.67 (8.44)     65.44 (52.13)
padding stages    0.50 (0.89)      2.71 (5.30)       0.69 (1.17)      3.76 (7.28)
flops             2.13 (2.12)      19.67 (19.60)     2.78 (2.78)      28.40 (28.32)
other logic       0.25 (0.25)      8.46 (8.43)       0.07 (0.07)      10.93 (10.90)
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

The block is not signed off. Run 20's whole sign-off run passed every check
but the record of the main figures, which still held run 17's, and the own
checks leave three targets open, listed in ``signoff/pending``:

* ``clk_core`` insertion delay: 3.14 to 3.54 ns at ss against 3.5 ns, with 14
  sinks over. The skew, 0.40 ns at ss, meets the specification's 0.6 ns. The
  latest sinks sit behind parts that the first ECO round padded up to a part
  whose padding the tree stage had set on estimates. An integrator balancing
  a top-level tree should use the latencies that the SDC views give for each
  clock. Setup and hold are met with this tree.
* 448 pins of the clock network, on trunk and tree nets, are over 150 ps at
  tt (worst 374.5 ps), while every register clock pin meets it (111.6 ps).
* The units do not stay in the areas that the floorplan plans for them. The
  placement spreads them across the channel, because forcing them into their
  areas cost 5 to 17 ns of setup.

A source is dropped while two other sources hold both of its candidate
indices, and plain interlink frames of all sources share one number counter.
Both are stated in the specification.
