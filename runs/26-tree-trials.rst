Run 26: clock trees within the transition limit, tree stage only
================================================================

Run 26 is a set of tree-stage trials on run 24's placed database
(``4_place.odb``, the placement of releases 1.1 and 1.2 up to the constraints'
new clock-path limit), each ``flow/cts.tcl`` at 4 threads with placement
estimates, two or three side by side. None was routed. The figures are the
tree stage's own part report at ss, which carries the constraints' 5% late
derate (the latest ``clk_core`` sink after the tree and after the balance and
leaf trim; ``make clocks`` on the tree stage's database of release 1.2 reads
3.388 ns without the derate where the part report reads 3.557 ns), and a
count, by the
class of the driving cell, of the load pins over 0.210 ns at ss on nets driven
by clock cells (a trial script that was not committed; ``make clocks`` gives
the figures of record).

Trials
------

========  ===============================================  ============  ===========
Trial     Change against release 1.1                       After tree    After leaves
========  ===============================================  ============  ===========
1.1       run 24's tree stage                              3.504 ns      3.557 ns
t1        one ``clkinv_16`` every 550 um, heads on taps     4.302 ns      \-
          on every stretch, root feeds by distance
t2        one every 450 um, parts of 800 flops in 250 um,  4.468 ns      \-
          roots driving up to 12 leaves directly
t3        one every 500 um, parts in 300 um                4.403 ns      \-
t4        express line of single inverters every 600 um    4.424 ns      \-
          with no loads to zones at x 1,200 and 2,300 um
t5        express line to zones at 1,000, 2,000, 2,800 um  4.450 ns      \-
u1        1.1's trunk, rails and last stretch split into   3.643 ns      3.789 ns
          three single inverters with a third of the
          heads each, feeds where a part has room
u2        u1 with parts in 300 um                          3.613 ns      3.778 ns
v1        1.1's trunk and rails, feeds limited by room at  3.516 ns      3.557 ns
          0.35 ns a feed, taps of 12 heads in 200 um,
          sizing at 0.18 ns
v2        v1 with parts in 300 um                          3.450 ns      3.505 ns
v3        v1 with siblings for tree buffers and feeds      3.516 ns      3.557 ns
========  ===============================================  ============  ===========

Trials t1 to t5 ran until the balance and were stopped after the tree report
(t4 and t5 once more after a polarity error in the zone trunks was fixed).
Release 1.2's flow is v3 with a last growth pass for the free parts' buffers.

Cause
-----

A single ``clkinv_16`` reaches 0.210 ns at ss with its next stage and
about 600 um of wire and nothing else (the Liberty walk of
``scripts/clock_budget.py``), so a trunk within the limit runs at
0.44 to 0.55 ns a millimetre, against 0.32 to 0.38 for release 1.1's three
inverters in parallel every 850 um, whose delay the timer credits in
parallel while it gives their loads the edge of one inverter alone. On t2's
path to the egress unit the trunk took 1.70 ns to x 2,900 um and the rail
and tap 0.50 ns more, where release 1.1's tree stage reached the head of a
part at x 2,941 um at 1.668 ns::

     0.176  0.197  0.195  0.479 v clk_core_trunk_0_0/Y (clkinv_16)
     ...
     0.176  0.201  0.262  1.988 v clk_core_trunk_6_0/Y (clkinv_16)
     0.128  0.145  0.197  2.185 ^ clk_core_rail_6_0/Y (clkinv_16)
     0.063  0.124  0.301  2.486 ^ clk_core_tap_6_3/X (clkbuf_16)

Splitting the parallel rails (u1) moved the latest part's rail stage from
0.276 ns with 49 heads on three inverters to 0.451 ns with 16 heads on one,
because its input edge still comes from a trunk net timed as one inverter
alone.

Slew
----

Load pins over 0.210 ns at ss, by the class of the driving cell:

==========  ===============  ==============  ==============
Class       1.1 (worst)      v1 (worst)      v3 (worst)
==========  ===============  ==============  ==============
root        533 (0.472 ns)   327 (0.472)     333 (0.472)
rail        252 (0.455)      252 (0.455)     252 (0.455)
trunk       194 (0.474)      200 (0.476)     200 (0.476)
feed        \-               42 (0.227)      0 (0.197)
tap         17 (0.243)       0 (0.197)       0 (0.195)
tree        12 (0.274)       17 (0.274)      17 (0.274)
port        4 (0.215)        4 (0.215)       4 (0.215)
==========  ===============  ==============  ==============

The 17 tree pins of v3 lie on free parts of ``clk_rxa`` and ``clk_cfg`` whose
tree buffers stayed ``clkbuf_4`` after the balance, which the last growth
pass of the flow covers. The root pins over the limit are on the latest
parts, which have no room for a feed.

Not checked here: routed and extracted wires, the ECO rounds, idle power and
timing after repair. The release run (run 29) gives those figures.

Root siblings and split rails
-----------------------------

After a review of the plan, two more trials ran on the same database with
release 1.2's flow (commit ``812feca``). Trial w1 let a root over 0.18 ns
at ss take a sibling beside it on the head's net, each padded on its own;
w2 did the same and split each rail into three inverters at the middles of
their thirds of the heads, keeping the last stretch as it is. In both the
first slew round split 334 drivers (197 without roots), and the latest sink
after the tree moved to 3.727 ns (w1) and 3.756 ns (w2), on a free part of
the register unit whose sinks then spread from 3.201 to 3.727 ns. The cause
of that spread, which may lie in the free-part sizing of the sibling roots,
was not analysed. W1's balance overshot to 4.330 ns after the leaves. Both were stopped, and neither is in the flow.
