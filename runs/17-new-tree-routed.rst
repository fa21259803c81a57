Run 17: the new clock tree routed and signed off
================================================

Run 17 takes the tree of run 16 through routing to GDS and a whole sign-off
run, from run 15's placed database (RTL ``e45effd``). The tree, global and
detailed routing ran at 12 threads on a clean clone of commit ``c32e5ac``,
with the stage commands of ``flow/backend.mk``. Its first build stopped in
the third ECO round on ``RSZ-0074``, a global route of
``u_queue.u_walk.state[0]`` that reached one of its four pins. The ECO rounds,
the antenna stage and the final stage were then run again from the routed
database at 6 threads with the ECO round's clock balance of commit
``dc1b8e6`` (without its catch of ``RSZ-0074`` and with the balance stages
named ``*_trim_*``, so the power check counts them as tree cells). ``make
clocks``, the own layout checks and ``signoff run --record`` read the final
database. It is not a run of ``make signoff`` from a clean checkout.

Routing
-------

Global routing read -1.00 ns at ss (release 1.0: -1.03 ns), and detailed
routing ended with no violation in 25 minutes. The routed, extracted
database read -0.237 ns of setup and -0.036 ns of hold. The ECO rounds
closed both (+0.038 ns and +0.004 ns in the flow's own timing after the
second round) and the third had nothing to do.

Clock tree
----------

Extraction made the trunk slower than its estimate far from the pin. After
routing ``make clocks`` read 3.26 to 4.17 ns at ss with 0.92 ns of skew, the
east regions later than the rest. The routed trunk nets carry the heads of
up to 69 parts each, and the second one sums 2,263 ohm over its 122 wire
segments, so the third stage sees 1.24 ns of input slew at ss. The first
ECO round's balance added 273 stages before the roots of 192 parts.
``make clocks`` on the final database, insertion without derate::

    ss_100C_1v60, extracted, 6_final_ss_100C_1v60.spef, 6_final.odb, insertion without derate

    region      sinks   trunk    gate padding    tree    leaf       insertion  derated    skew
    seq           639   1.401   0.613   0.858   1.088   0.195     3.778-4.155    4.363   0.377
    queue        5473   1.399   0.616    1.05   0.879   0.222     3.793-4.166    4.374   0.372
    ungated      1003   1.003   0.431   1.169   0.767   0.743     3.820-4.113    4.319   0.293
    egress       2107   2.296   0.441    0.34   0.853   0.202     3.900-4.132    4.339   0.232
    buffer        865   1.423   0.609   0.976   0.915   0.217     3.828-4.140    4.347   0.312
    ingress       510   0.956   0.431   1.392   0.756   0.575     3.871-4.109    4.314   0.237
    clk_core    10597       -       -       -       -       -     3.778-4.166    4.374   0.388

In this report the balance stages before the roots still count as leaf, as
their names did not yet mark them as padding.

=========================================  ===================  ===================
Figure                                     Release 1.0          Run 17
=========================================  ===================  ===================
``clk_core`` insertion at ss               6.49-7.43 ns         3.78-4.17 ns
``clk_core`` insertion at tt               3.61-4.10 ns         2.10-2.44 ns
``clk_core`` insertion at ff               2.40-2.70 ns         1.40-1.67 ns
``clk_core`` skew, ss / tt / ff            0.95 / 0.49 / 0.30   0.39 / 0.34 / 0.27
``clk_rxa``, ss                            2.27-2.45 ns         1.74-1.94 ns
``clk_rxb``, ss                            1.82-1.97 ns         1.34-1.57 ns
``clk_tx``, ss                             5.76-6.16 ns         2.50-2.75 ns
``clk_cfg``, ss                            1.16-1.20 ns         1.58-1.66 ns
other clocks' skew at any corner           0.40 ns at most      0.25 ns at most
padding stages                             7,406                1,143
clock network pins over 150 ps at tt       15                   513
regional enable slack at ss                4.56 ns              6.81 ns
=========================================  ===================  ===================

Every register clock pin meets 150 ps at tt, and sign-off's clocks check
passes. The 513 pins over it are the trunk's (219, up to 938 ps) and those
of root and tree nets (294).

Power
-----

``tests/power/run.sh`` on the final database, standard-cell power by class
in mW, with the SRAMs' 2.79 mW idle and 23.21 mW at full load beside it.
Release 1.0's figures are the same check on run 15's final database:

================  ================  ================  ================  ================
Class             1.0 idle, ss      1.0 full, ss      run 17 idle, ss   run 17 full, ss
================  ================  ================  ================  ================
clock tree        6.20              37.46             10.87             50.26
padding stages    0.89              5.30              0.48              2.27
flops             2.12              19.60             2.14              19.68
other logic       0.25              8.43              0.25              8.46
standard cells    9.46              70.79             13.73             80.67
================  ================  ================  ================  ================

Idle power is 16.97% of full load at ss and 16.44% at ff, over the 15%
limit, against 13.44% and 12.67% for release 1.0, and the own check fails.
The tree costs 4.7 mW more idle and 12.8 mW more at full load.

The tree's power by role, in mW at ss, from a session of the power check
on the same activity (outside the checks), puts the cost in the buffers, all
``clkbuf_16``:

============================  =======  =========  ==============
Role                          Cells    Idle       Full load
============================  =======  =========  ==============
trunk and rails               44       2.48       2.48
heads (gate copies, buffers)  211      0.49       1.16
roots                         211      1.56       7.07
tree buffers                  838      2.99       15.92
leaf buffers                  1,056    2.48       16.66
local gates and copies        2,709    0.71       6.14
balance stages of the ECO     273      0.17       0.84
============================  =======  =========  ==============

With no traffic the other four clocks, which have no regional gate, and the
ungated region keep their roots, tree buffers and leaf buffers running. A
``clkbuf_16`` drives every leaf of at most 16 flops. A trial of the tree
stage on run 15's placement started every root, tree buffer and leaf buffer
as a ``clkbuf_4`` and grew it while its loads saw more than 0.20 ns at ss,
which left 1,209 ``clkbuf_4``, 613 ``clkbuf_8`` and 283 ``clkbuf_16``. With
the same static activity (clock nets at their clock's rate, inputs at 0.1)
on placement estimates, the tree cells drew 28.4 mW against 37.8 mW for the
flow's tree (tree buffers 6.5 against 10.5, leaves 6.2 against 11.1, roots
4.5 against 5.2), but the weaker buffers put ``clk_core`` at 3.46 to 4.02 ns
at ss with 0.56 ns of skew, against 3.19 to 3.57 ns and 0.39 ns, so it was
not routed. A tree with copies of up to 30 flops within
100 um made 1,335 copies and needed 543 drivers split for slew at the tree
stage, so it was not routed.

Checks
------

The whole sign-off run on the final database (``signoff run --record``, 26
minutes) ended::

    SIGNOFF PASS phoebe_ddq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

It renewed ``runs/signoff.csv``, since the figures moved with the tree. A
later run of ``make signoff`` at 12 threads will not repeat run 17 exactly,
because its ECO rounds ran at 6 threads, and the record check allows 2%.

==========================  ===============  ===============
Sign-off figure             Release 1.0      Run 17
==========================  ===============  ===============
setup slack, ss             +0.055 ns        +0.038 ns
hold slack, ff              +0.036 ns        +0.004 ns
power                       113.77 mW        124.43 mW
cell area                   878,212 um2      858,660 um2
wire length                 5.51 m           5.49 m
timed endpoints             62,151           67,015
==========================  ===============  ===============

The own layout checks on the same database gave scan shift pass (583 s of
shift against a limit of 1,766 s), scan-input timing pass, utilization pass
(50.1% of the core), idle power fail, and the clock report and the unit
areas fail, which are listed. On the final netlist the testbench's workload
kept line rate on every port (100.0%, ``LINE_RATE`` run of the power
check's build) and its latency run forwarded a ring frame in 398.0 ns
against its bound of 444.8 ns. The latency script on the netlist was not run
again, since it fails on release 1.0's netlist for a cause not yet found.

Trunk at double width
---------------------

A trial from run 17's tree database gave the trunk and rail nets a
non-default rule of double width and spacing on met3 and met4 before global
routing (``create_ndr``, ``assign_ndr`` on the 13 nets), at 4 threads beside
the other runs. Global routing read -0.76 ns at ss, and detailed routing
ended with no violation. ``make clocks`` on the routed and extracted
database, before any ECO round:

==========================================  ==================  ==================
Figure at ss, before the ECO rounds         Minimum width       Double width
==========================================  ==================  ==================
``clk_core`` insertion                      3.26-4.17 ns        3.22-3.63 ns
``clk_core`` skew                           0.92 ns             0.40 ns
trunk stage to the egress parts             2.33 ns             1.89 ns
worst slew on the trunk                     1,258 ps            795 ps
==========================================  ==================  ==================

The first ECO round balanced the parts with 62 stages and read +0.232 ns of
setup and +0.048 ns of hold after it. The second round's detailed route then
stopped on ``DRT-0206`` (a connectivity error) with the pins of nine of the
wide nets, whose wires the round had removed for the antenna diodes it put on
them (36 on ``clk_tx_rail_2_clock``), so the trial wrote no final database
and the rule is not in the flow.
