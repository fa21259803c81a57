Extracted wires and the third back-end pass
===========================================

Runs: the ECO stage on run 07's routed database (flow of commit
``c40876e``), then ``make final`` with 6 threads on the RTL of commit
``798a2cc`` and the flow of commit ``c40876e`` in a new build folder (run 08).

Estimated and extracted wires
-----------------------------

The first extraction of a routed database (run 07, slow corner, the kit's
maximum RC rules) read a worst setup slack of -7.27 ns and 2,586 failing
endpoints, where global routing had estimated -0.00 ns. The worst paths end
at the queue manager's pointer clock gates, launched from flops whose clock
arrives 4.82 ns after the edge against 3.68 ns estimated::

    4.819  clock network delay (propagated)
    0.151  place6935/X (sky130_fd_sc_hd__buf_2)  fanout 15, slew 1.136
    0.080  _062717_/Y (sky130_fd_sc_hd__nor2_1)  slew 2.277, delay 1.895
   22.960  data arrival time
   -7.266  slack (VIOLATED)

Every stage had estimated wires from the technology LEF, which gives
0.08 fF/um on met1 to met3. The extraction held 736.5 pF on 3,726 mm of
routed wire (0.198 fF/um), and 0.347 pF on one 1.1 mm trunk segment of
clk_core. The estimates now use the flow platform's correlated figures for
each layer, scaled by 1.19 for capacitance and 1.35 for wire resistance,
which are the ratios of that extraction's totals to what those figures give
for the routed lengths of each layer (0.217 fF/um for signal and 0.23 fF/um
for clock wires in placement estimates).

The same extraction lost part of the trunk's parasitics, because each trunk
net had the name of its buffer, so that SPEF nodes such as
``clk_core_trunk_1:91`` were read as pins of that buffer (787 warnings). The
trunk nets now have names of their own.

ECO stage
---------

Three faults of the stage showed on run 07's database. Extraction in the
session that repairs and routes left non-orthogonal wires that the router
refused (``DRT-1010 Unsupported non-orthogonal wire``), so extraction now runs
in a session of its own. An incremental detailed route then stopped on flops
whose wiring it had not touched (``DRT-1231 Pin ... RESET_B does not have
access point``), so the round now routes every signal net again from its
guides. Antenna repair with three passes had legalized the whole block again
in its third pass and cost a full detailed route, so the stage adds diodes in
one pass with every placed cell locked, from the routed wires.

Run 08
------

With the new estimates, setup after detailed placement reads -7.46 ns (TNS
-1,576.6 ns) instead of +0.40 ns, on paths of 40 to 50 cells from the cell
writer's lane choice to the buffer banks' addresses and to the egress
in-flight counts. The SRAM pin drivers had been buffered by repair in global
placement, so placement now removes those buffers before it moves each driver
beside its pin (2 removed, 119 drivers moved).

The latest clk_core sink group before padding is 5.61 ns (3.68 ns in run 07
on the old estimates). A trace of the latest queue sink at ss gives about
1.45 ns to the regional gates along the trunk (the second trunk buffer drives
every regional gate as one 0.42 pF net), 0.6 to 1.2 ns in each regional gate
(sdlclkp_4 driving 300 to 800 um to its tree root), two tree levels, the
local gate, and 1.3 ns in the two stages below it, whose flops are up to
700 um apart::

    clk_core_trunk_1/A                 0.603
    u_gate_queue/CLK                   1.481  slew 0.66
    clkbuf_leaf_32_gclk_queue/A        3.535  fanout 11, 654 um
    u_queue.g_desc[1].u_link_gate/CLK  4.134
    u_queue.d_seq[28]/CLK              5.472  fanout 13, 704 um

That trace and three tree trials on run 07's placement (local gates clustered
30 at a time within 80 um, the second root buffer behind each split removed)
moved the latest group by 0.07 ns only, so none of them is in the flow. The
insertion limit of 3.5 ns needs a different structure below the regional
gates.

====================================  ==============  ==============
Figure                                Run 07          Run 08
====================================  ==============  ==============
wire estimates                        LEF             extraction
setup after placement, ss             +0.40 ns        -7.46 ns
clk_core latest group, no padding     3.68 ns         5.61 ns
padding stages                        1,570           2,339
setup after the tree, ss              +0.10 ns        -0.72 ns
TNS after the tree                    0.00 ns         -116.0 ns
hold after the tree                   +0.09 ns        +0.09 ns
routed and extracted setup, ss        -7.27 ns        -0.92 ns
====================================  ==============  ==============

Global routing had no overflow and estimated -1.29 ns (TNS -178.5 ns) with
hold at +0.05 ns. Detailed routing took 110 minutes and ended with 0
violations (92,944 after the first pass, 17 passes to 58, 0 at the end). The
extracted routed block reads -0.924 ns of setup (TNS -37.0 ns, 171 endpoints)
and -0.011 ns of hold at ss, with 131 antenna nets::

    -0.92 u_buffer.u_bank0.u_macro/addr0[2]
    -0.80 u_buffer.u_bank3.u_macro/addr0[7]
    -0.72 rd_addr[0]$_DFF_PN0_/D
    -0.01 u_queue.result_seq[13]$_DFF_PN0_/D (hold)

Run 08 was finished with ``ECO_ROUND=0``, so its final database is the routed
block with fill, and the whole sign-off run is of that database. A round now
routes every signal net again, which takes about as long as the first route.
The round was run on the same routed database in a second build folder
(run 08 b).
Its repair, on the extracted parasitics, resized 93 cells, cloned one and added
7 hold buffers, and estimated -0.158 ns of setup for the 15 endpoints it left.

Sign-off
--------

``signoff run signoff/phoebe_ddq.toml --record`` on run 08's final database
took 41 minutes and ended::

    FAIL  antenna      0 of 1 items passed
    FAIL  electrical   11 of 19 items passed
    FAIL  slack        37 of 42 items passed
    FAIL  clocks       14 of 16 items passed
    OPEN  mutants      1 of 2 items passed
    SIGNOFF FAIL phoebe_ddq (not signed off): 24 passed; failed: antenna, slack,
      clocks, electrical; open: mutants

Lock, design, bench (19 runs), gate-level simulation of both netlists from
four starts each, size, equivalence, the RTL match, structure, crossings,
placement, macros, grid, routing, power, IR drop, DRC, LVS, corners,
parasitics, constraints, exceptions and goals pass. The failures and their
causes are listed in ``signoff/pending``::

    setup/func/ss_100C_1v60: -0.92429 ns, u_writer.first_lane[1]$_DFF_PN0_/Q
      to u_buffer.u_bank0.u_macro/addr0[2]; 173 of 23741 endpoints miss
    hold/shift/ss_100C_1v60: -3.288 ns, req_toggle$_DFFE_PN0P_/Q to
      u_registers.u_request_sync.stage1$_DFF_PN0_/D; 965 of 23588 endpoints miss
    slew/func/tt_025C_1v80: 274.2 ps (at most 150), u_queue.d_seq[117]$_DFF_P_/CLK
    capacitance/func/ss_100C_1v60: u_buffer.u_bank1.u_macro/dout0[21] 122.8 fF
      (at most 27.56), clk_tx 439.9 fF (at most 353.4)

The run wrote its figures to ``runs/signoff.csv`` (setup -0.924 ns, worst
hold -3.288 ns in shift mode, 90.47 mW on the workload at tt, 3,981 mm of
wire).

Own checks on the final database
--------------------------------

``tests/run_own.sh layout`` on run 08: the scan shift simulation flushes all
eight chains (11,516 flops) and passes, idle power is 10.57% of full load at
ss and 9.80% at ff (5.16 against 48.83 mW of standard cells at ss, an
estimate), utilization is 46.0% at the floorplan and 48.1% at the end
(79,502 cells), and the clock report fails. Its ss table::

    branch      sinks     trunk  leaf_min  leaf_max   latency      skew
    ingress       513     3.343     1.702     1.992 5.045-5.335     0.290
    seq           542     2.093     2.620     3.125 4.713-5.218     0.505
    buffer        675     2.107     2.970     3.709 5.077-5.816     0.739
    queue        5465     1.180     3.953     4.440 5.133-5.620     0.487
    egress       2010     2.466     2.461     2.741 4.927-5.207     0.280
    ungated      1063         -         -         - 4.982-5.226     0.244
    clk_core    10268         -         -         - 4.713-5.816     1.103
    clk_tx        575         -         -         - 4.063-4.329     0.266

The trunk column includes the padding that each branch gets at its gate. The
hand-off views (``make views``) were written: a timing model at each corner,
each in a session of its own, and the SDC of each mode as timed.

Not checked
-----------

The clock-tree script's step that places each regional gate's enable flop
beside its gate does nothing, since the enable nets have no driving
instance terminal where it looks, and the tree builder moves every gate to
the centre of its load afterwards. IR drop was analysed with the supply at
every met5 pin shape. Run 08 b
--------

The ECO round on run 08's routed database (``make final`` with the round, in
a second build folder) changed 96 cells, added 506 antenna diodes with every
placed cell locked and routed every signal net again from its guides (93,596
violations after the first pass, 0 after about 130 minutes), then wrote its
own final database and GDS. ``signoff run --only slack,antenna`` on it::

    setup/func/ss_100C_1v60: -0.71434 ns, u_writer.first_lane[0]$_DFF_PN0_/Q
      to u_egress_a.inflight[0]$_DFF_PN0_/D; 105 of 23742 endpoints miss
    hold/shift/ss_100C_1v60: -3.3404 ns; 959 of 23588 endpoints miss
    antenna: 92 nets break an antenna rule

Hold in functional mode passes at every corner there. The new route broke the
antenna rule on nets that the first route had not, so 92 remain of 131. No
whole sign-off run was made of run 08 b.

=====================================  ==============  ==============
Figure                                 Run 08          Run 08 b
=====================================  ==============  ==============
setup, func, ss (sign-off)             -0.924 ns       -0.714 ns
failing setup endpoints                173             105
hold, func, ff (sign-off)              -0.011 ns       met
hold, shift, ss (sign-off)             -3.288 ns       -3.340 ns
antenna nets                           131             92
=====================================  ==============  ==============
