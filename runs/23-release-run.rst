Run 23: release run of commit 361b8f6
=====================================

Run 23 is ``make signoff`` in a fresh clone of commit ``361b8f6`` (the
record of run 22 committed) with no build folder, from 17:01 to 19:25 on the
15-core machine with 47 GB. The clone stayed at that commit for the whole
run. The flow ran at 12 threads. From 18:50, beside its views, own checks and
sign-off run, ran the repeats of the tree stage's repair described below
(two at 3 threads, then from 19:23 two at 12 threads) and short 2-thread
sessions that read its databases.

=====================================  ==========
Stage                                  Minutes
=====================================  ==========
synthesis                              1.7
floorplan and power grid               0.3
global placement                       37
detailed placement                     0.6
clock tree                             5.7
global routing                         5.1
detailed routing                       25
three ECO rounds with extractions      about 17
antenna stage                          0.2
final stage                            3.8
views, own checks, sign-off run        about 47
=====================================  ==========

The build did not repeat run 20
-------------------------------

Synthesis and placement gave the same files as runs 15, 20 and 22, and the
tree stage's database before repair (``5_1_cts_tree.odb``) was the same file
as run 20's. Its log differed from run 20's in one step only, the mirroring
of cells after the tree stage's repair::

    run 20:  [INFO DPL-0020] Mirrored 34409 instances
    run 23:  [INFO DPL-0020] Mirrored 34410 instances

From there every stage differed: global routing read -0.87 ns (run 20:
-0.61 ns), detailed routing -0.132 ns before the ECO rounds (run 20:
-0.153 ns), and the first ECO round took 6 padding stages off and put 32
stages before the roots of 32 parts (run 22 on run 20's routed database: 5
and 58)::

    routed: setup -0.132 ns (tns -0.149), hold 0.049 ns (tns 0.000), 0 slew, 0 capacitance
    eco: 6 padding stages removed from 6 parts
    eco: clk_core latest part 3.484 ns at ss
    eco: 32 clock stages before the roots of 32 parts
    eco: 149 cells added, 6 removed, 140 nets to route
    routed: setup 0.074 ns (tns 0.000), hold -0.001 ns (tns -0.001), 0 slew, 0 capacitance
    eco: 45 cells added, 0 removed, 16 nets to route
    routed: setup 0.072 ns (tns 0.000), hold 0.006 ns (tns 0.000), 0 slew, 0 capacitance
    final: setup 0.072 ns, hold 0.006 ns

To find the step, the tree stage's repair, legalization and mirroring were
repeated on run 20's tree database in a script of their own, writing the
database after each (``repaired``, ``legal``, ``mirrored``): two runs at 3
threads and two at 12 gave the same repaired and legalized files every
time, and the mirrored file differed in one of the runs at 12 threads
(34,409 cells mirrored against 34,410). The mirroring alone, on the
legalized database read from its file, gave the same file in six runs at 12
threads and six at 1 thread. The mirroring therefore depends on the state of
the session that ran the repair before it, and the tree stage's result was a
matter of chance. The main branch moves the mirroring to the start of the
global route stage, on the database as read from its file (commit
``f413382``).

Clock tree
----------

``make clocks`` on the final database, one corner a session, without derate:

====================  =================  =================  =================
Figure                ss                 tt                 ff
====================  =================  =================  =================
``clk_core``          2.929-3.388 ns     1.640-1.917 ns     1.090-1.281 ns
``clk_core`` skew     0.459 ns           0.277 ns           0.191 ns
``clk_rxa``           1.639-1.869 ns     0.915-1.037 ns     0.616-0.706 ns
``clk_rxb``           1.380-1.617 ns     0.765-0.876 ns     0.514-0.590 ns
``clk_tx``            2.494-2.763 ns     1.383-1.536 ns     0.921-1.019 ns
``clk_cfg``           1.566-1.698 ns     0.874-0.950 ns     0.581-0.635 ns
worst enable slack    7.49 ns            9.74 ns            10.65 ns
pins over 150 ps      2,196              451                264
====================  =================  =================  =================

At ss, per region::

    region      sinks   trunk    gate padding    tree    leaf       insertion  derated    skew
    queue        5473   1.359   0.337   0.591   0.664    0.36     2.929-3.311    3.477   0.382
    seq           639   0.948   0.414   0.865   0.939   0.223     3.053-3.388    3.557   0.335
    ungated      1003    0.95   0.394   1.136   0.514   0.321     2.985-3.315    3.481   0.330
    egress       2107   1.596   0.408   0.212   0.749   0.349     2.999-3.314    3.480   0.316
    buffer        865    0.95   0.409   1.106    0.67   0.215     3.019-3.351    3.518   0.332
    ingress       510   0.943   0.419   1.204   0.539   0.216     3.095-3.321    3.487   0.226
    clk_core    10597       -       -       -       -       -     2.929-3.388    3.557   0.459
    budget               1.81    0.43       -    0.72    0.45

``clock_tree`` passed at every corner: the latest sink is 0.112 ns under
3.5 ns at ss. ``clock_slew`` missed as listed (376.1 ps at
``clk_core_seq_25_tree_1/A`` at tt, 451 pins over 150 ps). Padding stages:
765 for ``clk_core`` and 43 for ``clk_tx``.

Sign-off
--------

The whole sign-off run that ``make signoff`` started ended::

    FAIL  parasitics   0 of 3 items passed, 640 s
            fail ss_100C_1v60: 1 of 82734 loaded nets have no or partial parasitics (unrouted or open?): u_egress_b.u_fifo.storage\[13\]\[2\]
    FAIL  lvs          10 of 11 items passed, 1035 s
            fail opens: 1 opens: u_egress_b.u_fifo.storage[13][2] is in 2 pieces, the smallest with u_egress_b.u_fifo.storage[13][2]$_DFFE_PP_/Q (3228.51, 648.72)
    FAIL  routing      5 of 6 items passed, 1114 s
            fail opens: 1 of 82886 signal nets open: u_egress_b.u_fifo.storage[13][2] (u_egress_b.u_fifo.storage[13][2]$_DFFE_PP_/Q on li1 at 3233.170 648.918 um does not reach _075093_/A)
    FAIL  record       22 of 23 items passed, 0 s
            fail excepted_endpoints: 23230, recorded as 23370 (within 0.02)
    SIGNOFF FAIL phoebe_ddq (not signed off): 25 passed; failed: routing, lvs, parasitics, record; not applicable: lock, frozen, rebuilt, levels, faults

The other 25 checks passed, among them DRC, equivalence, the RTL match,
gate-level simulation, crossings, setup (+0.072 ns at ss) and hold
(+0.006 ns at ff) in both modes at every corner, clocks, electrical limits,
antennas, IR, power (119.92 mW, within 2% of the record) and the mutant
bars. ``make signoff`` exited 2.

The open net. The net from the flop ``u_egress_b.u_fifo.storage[13][2]``
to an inverter that abuts it and to the next flop's scan input reached the
flop's output pin through a via in the first ECO round's database. In the
second round none of its pins changed, so the round kept its wires, but the
detailed router, rerouting a neighbour, replaced its met1 with a run that
passes over the output pin on met1 without a via to the pin's li1, and
ended with no violation. The extraction after that round warned
(``RCX-0114``: the net does not start from a pin), and the third round and
the final stage passed the net on. The main branch now lists, after each
extraction, the nets whose parasitics reach only some of their pins
(``report_parasitic_annotation``); the next ECO round or the antenna stage
routes them again, and the final stage stops on any that remain. On run 23's
second-round database the list named this net alone, and on its first-round
database none; the third round with the change routed it again, and the
extraction of its result listed no open net (at 3 threads, outside the
flow).

The record. The endpoints under exceptions depend on the clock stages that
the ECO rounds add and remove, so a build that does not repeat the record's
build cannot pass the record check.

Own checks
----------

The own checks passed 13 of 13. The layout checks passed ``clock_tree``,
``scan_shift``, ``scan_timing``, ``idle_power`` and ``utilization`` and
missed the two listed in ``signoff/pending`` (``clock_slew``,
``unit_areas``: 6,081 cells outside their revised areas, the same placement
as runs 15 to 22).

``tests/power/run.sh`` on the final database: idle power is 13.69% of full
load at ss and 13.09% at ff. By class, in mW:

================  ==========  ==========  ==========  ==========
Class             Idle, ss    Full, ss    Idle, ff    Full, ff
================  ==========  ==========  ==========  ==========
clock tree        7.71        46.43       10.69       65.49
padding stages    0.42        2.22        0.58        3.10
flops             2.13        19.67       2.78        28.41
other logic       0.25        8.45        0.07        10.92
standard cells    10.51       76.78       14.12       107.92
SRAM macros       2.79        23.21       2.79        23.21
================  ==========  ==========  ==========  ==========

The figures rest on the SRAMs' typical-only views and on a Verilator
simulation of the netlist with the kit's primitive flop models, and are
estimates.
