Run 18: trunk taps and smaller free-running buffers
===================================================

Run 18 changes the tree step (``flow/cts.tcl``) in two places and judges
each change at the tree stage, on the placed database of run 15
(``4_place.odb``, RTL ``e45effd``), which stays unchanged in every trial.
Each trial ran in a build folder of its own at 4 threads, from a copy of the
flow whose tree step stopped after the balance and the leaf trim, before
timing repair (``5_1_cts_tree.odb``). ``make clocks`` read that database at ss
and tt, one corner a session, on the flow's placement estimates. None of the
trials was routed.

Cause
-----

Run 17's extracted database put ``clk_core`` at 3.78 to 4.17 ns at ss. Its
trunk reached the egress heads 2.30 ns after the pin. ``report_net`` and
``report_dcalc`` on run 17's final database at ss, read for this run:

======================  ==========  ==========  =====  =============================
Net                     Pin, pF     Wire, pF    Loads  What it carries
======================  ==========  ==========  =====  =============================
``clk_core_trunk_0``    0.22-0.25   0.16        6      stage 1, rail 0
``clk_core_trunk_1``    0.34-0.38   0.22        67     stage 2, 64 part heads
``clk_core_trunk_2``    0.22-0.25   0.19        6      stage 3, rail 2
``clk_core_rail_2``     0.18-0.20   0.20        49     part heads
``clk_core_trunk_3``    0.15-0.16   0.18        44     part heads
======================  ==========  ==========  =====  =============================

The pin load dominates every trunk net, and the heads on stretch 1 load the
net that drives stage 2, on the path to every part east of x 1,705 um. STA
times each of a stage's three inverters with the whole net (``report_dcalc``:
a pi model of the whole net for ``clk_core_trunk_0_0``, Ceff 0.31 pF).

Trials
------

Figures are the latest ``clk_core`` sink at ss from the tree stage's own part
report, with the constraints' 5% late derate, after the tree and after the
balance and leaf trim; where ``make clocks`` ran, its range without derate.

=====  ============================================  ===========  ===========  ============  =======
Trial  Change against run 17's tree step             After tree   After trim   make clocks   Padding
=====  ============================================  ===========  ===========  ============  =======
r17    none (run 17's tree stage, 12 threads)        3.688        3.736        3.19-3.57     870
A      taps on stretch 1, one inverter a stage,      3.769        3.856        \-            827
       free parts sized
B      as A, free parts not sized                    3.769        3.856        \-            833
C      taps on stretch 1, three inverters            3.504        3.552        3.018-3.383   781
D      as C, free parts sized                        3.504        3.557        3.018-3.388   779
E      as D, one inverter a stage for the other      3.504        3.557        3.018-3.388   782
       four clocks
F      as D, four inverters a stage                  3.565        3.617        \-            687
H      as D, a stage every 1,100 um (three stages)   3.549        3.616        \-            698
I      as D, parts of at most 1,000 flops            3.504        3.557        \-            779
J      as D, parts within 300 um                     3.456        3.505        \-            754
K      as D, taps on every stretch and rail          3.879        3.940        \-            816
=====  ============================================  ===========  ===========  ============  =======

Trial I built the same 190 parts as D, since the span and not the flop count
bounds every part. Trial J built 263 parts and 999 tree buffers (838 in D)
for 0.05 ns; it was left out. The flow takes trial E: taps on the stretch
after an even number of inversions that also drives the next stage (four
``clkbuf_16`` taps for 64 heads), three ``clkinv_16`` a stage for
``clk_core`` and one for the other clocks, and the free parts' roots, tree
buffers and leaf buffers started as ``clkbuf_4`` and grown while their loads
see more than 0.20 ns at ss (231 ``clkbuf_4``, 98 ``clkbuf_8`` and 45
``clkbuf_16``).

``make clocks`` on trial E at ss: ``clk_core`` 3.018 to 3.388 ns (3.557 ns
derated), 0.370 ns of skew; ``clk_rxa`` 1.753 to 2.025, ``clk_rxb`` 1.487 to
1.749, ``clk_tx`` 2.671 to 2.977, ``clk_cfg`` 1.667 to 1.800 ns, each with
0.31 ns of skew at most. At tt 621 clock network pins are over 150 ps (run
17's extracted final database: 513), worst 323.6 ps at
``clk_core_trunk_3_1/A``, and ``clk_core`` reads 1.735 to 1.967 ns. The
routing gate of 3.3 ns on estimates is missed by 0.09 ns. The queue gates'
enable misses setup by 1.58 ns on this database, before the tree stage's
timing repair, as in run 17's tree stage.

Tree power
----------

Static power of the tree's cells at ss on placement estimates, with every
clock at its rate and inputs at an activity of 0.1 (an OpenROAD session on
each tree-stage database, outside the checks), in mW:

==========================================  ============  =========
Cells                                       Run 17 tree   Trial E
==========================================  ============  =========
free parts of ``clk_core``                  3.96          2.57
free parts of the other four clocks         2.99          1.93
trunks of the other four clocks             0.92          0.27
gated parts and trunk of ``clk_core``       24.58         24.41
local gates and copies                      6.73          6.73
all tree cells                              39.18         35.90
==========================================  ============  =========

The free parts and the other clocks run with no traffic, so these 3.1 mW
come off idle and full-load power alike. On run 17's idle and full-load
figures (13.73 and 80.67 mW of standard-cell power at ss) that would put idle
power near 13.7% of full load, against 15%; it is an estimate until the
power check runs on a routed database.

Run 17's idle activity split by clock (its final database and SPEF at ss
with the power check's idle VCD, outside the checks) gave the always-running
cells: ``clk_core``'s free parts 3.84 mW, its trunk 1.62 mW, ``clk_tx`` 2.39
mW, ``clk_rxa``, ``clk_rxb`` and ``clk_cfg`` 1.3 mW together, and the gated
parts of ``clk_core`` 1.5 mW.
