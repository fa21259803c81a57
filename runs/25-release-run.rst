Run 25: release run of release 1.1 (commit 2cef617)
===================================================

Run 25 is ``make signoff`` in a fresh clone of commit ``2cef617`` with no
build folder, from 22:28 to 01:00 (153 minutes) on the 15-core machine with
47 GB, and ``make signoff`` exited 0. The clone stayed at that commit for the
whole run. The flow ran at 12 threads. Beside it ran only short one-thread
reads: a record-by-record comparison of run 24's two GDS files and
checksums of the stage databases as they were written.

=====================================  ==========
Stage                                  Minutes
=====================================  ==========
synthesis                              1.6
floorplan and power grid               0.3
global placement                       30.6
detailed placement                     0.6
clock tree                             5.0
global routing                         4.7
detailed routing                       25.9
three ECO rounds with extractions      26.9
antenna stage                          0.2
final stage                            4.7
views and their read-back              6.2
own checks, layout checks, sign-off    46.2
=====================================  ==========

The stage times are the end times of each stage's log. The own checks, the
layout checks and the whole sign-off run overlap in the last 46 minutes.

The build repeated run 24
-------------------------

Every stage database (synthesis netlist, floorplan, power grid, global and
detailed placement, the tree stage before and after its repair, global and
detailed routing, the three ECO rounds, the antenna stage and the final
database) and the final netlist have the same MD5 sums as run 24's in the
main build folder. The detailed placement stage mirrored 30,519 cells and
the start of global routing 34,410, as in run 24. The extracted parasitics of the
final database at ss, tt and ff differ from run 24's only in their date
lines, and the GDS files only in the time stamps of the library and
structure headers (the same record-by-record comparison as in run 24).

The flow's figures, line for line as in run 24::

    routed: setup -0.132 ns (tns -0.149), hold 0.049 ns (tns 0.000), 0 slew, 0 capacitance
    eco: 6 padding stages removed from 6 parts
    eco: clk_core latest part 3.484 ns at ss
    eco: 32 clock stages before the roots of 32 parts
    eco: 149 cells added, 6 removed, 140 nets to route
    routed: setup 0.074 ns (tns 0.000), hold -0.001 ns (tns -0.001), 0 slew, 0 capacitance
    eco: 45 cells added, 0 removed, 16 nets to route
    extract: 1 open nets: u_egress_b.u_fifo.storage\[13\]\[2\]
    routed: setup 0.072 ns (tns 0.000), hold 0.006 ns (tns 0.000), 0 slew, 0 capacitance
    eco: 1 open nets in the input
    eco: 1 open nets routed again
    eco: 0 cells added, 0 removed, 0 nets to route

Clock tree
----------

``make clocks`` on the extracted final database, one corner a session,
without derate:

====================  =================  =================  =================
Figure                ss                 tt                 ff
====================  =================  =================  =================
``clk_core``          2.929-3.388 ns     1.640-1.917 ns     1.090-1.281 ns
``clk_core`` skew     0.459 ns           0.277 ns           0.191 ns
``clk_rxa``           1.639-1.869 ns     0.915-1.037 ns     0.616-0.706 ns
``clk_rxb``           1.380-1.617 ns     0.765-0.876 ns     0.514-0.590 ns
``clk_tx``            2.494-2.763 ns     1.383-1.536 ns     0.921-1.019 ns
``clk_cfg``           1.566-1.698 ns     0.874-0.950 ns     0.581-0.635 ns
other clocks' skew    0.269 ns at most   0.152 ns at most   0.098 ns at most
worst enable slack    7.485 ns           9.737 ns           10.648 ns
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

``clock_tree`` passed at every corner: the latest ``clk_core`` sink is
0.112 ns under 3.5 ns at ss (3.557 ns with the constraints' 5% late derate).
The tree stages of the sequence table (0.939 ns) and of the egress part
(0.749 ns) are over their budget of 0.72 ns, which the trunk and padding
make up. ``clock_slew`` missed as listed: 451 of 23,734 clock network pins
over 150 ps at tt, worst 376.1 ps at ``clk_core_seq_25_tree_1/A``, on trunk
(173) and tree (278) nets. Padding stages: 765 for ``clk_core`` and 43 for
``clk_tx``.

The over-limit pins by net, from ``scripts/clock_slew_nets.tcl`` on the
final database at tt (run after run 25 on run 24's final database in the
main build folder, the same file), the first ten of 51 nets::

    net | cell | stage | loads | pins over | worst ps | load spread um
    clk_core_seq_25_root_clock | clkbuf_16 | tree | 5 | 5 | 376.1 | 220
    clk_core_seq_24_root_clock | clkbuf_16 | tree | 2 | 3 | 354.7 | 28
    clk_core_seq_33_root_clock | clkbuf_16 | tree | 5 | 5 | 341.3 | 217
    clk_core_seq_9_root_clock | clkbuf_16 | tree | 2 | 2 | 333.6 | 10
    clk_core_rail_2_clock | clkinv_16 | trunk | 49 | 49 | 327.9 | 787
    clk_core_trunk_2_clock | clkinv_16 | trunk | 6 | 6 | 318.2 | 864
    clk_core_rail_0_clock | clkinv_16 | trunk | 33 | 33 | 310.9 | 592
    clk_core_trunk_3_clock | clkinv_16 | trunk | 44 | 44 | 309.0 | 869
    clk_core_seq_5_root_clock | clkbuf_16 | tree | 4 | 3 | 302.7 | 125
    clk_core_seq_10_root_clock | clkbuf_16 | tree | 3 | 4 | 298.8 | 121
    ...
    51 nets, 451 pins over 150 ps at tt_025C_1v80

The 51 nets are 41 root nets (278 pins), six trunk nets (68), three rail
nets (88) and one tap net (17). The root buffer of every part stands beside
the part's gate on the trunk line (y of about 880 um), and the sequence
table's parts lie on the north edge (y of about 1,720 um). ``report_net``
on four root nets (``clk_core_seq_9``, ``_24`` and ``_25`` and
``clk_core_queue_25``) gave 0.18 to 0.29 pF of wire against 0.008 to
0.10 pF of pins, an input slew of 50 to 63 ps at the root buffer and 261 to
312 ps at its output. The load makes the slew: by the typical Liberty table
of ``clkbuf_16``, its output transition reaches 150 ps at about 0.13 pF
(123 ps at 0.105 pF, 409 ps at 0.402 pF, input slew 10 to 53 ps), and
``clkbuf_16`` is the strongest clock buffer of the library. The wire of
these nets, about 0.35 fF per um of the 843 um from the trunk line to the
north edge, is more than twice that, so a root net that long needs two more
stages (or drivers in parallel and one more stage) to meet 150 ps, which
add to the path of the latest parts, whose sink is 0.112 ns under the
3.5 ns insertion limit. The three root nets whose routing rule was read
(``clk_core_seq_9``, ``_25``, ``clk_core_queue_25``) have no non-default
rule. Neither change was tried.

Sign-off
--------

The whole sign-off run that ``make signoff`` started ended::

    PASS  slack        42 of 42 items passed, 886 s
    PASS  clocks       16 of 16 items passed, 1120 s
    PASS  lvs          11 of 11 items passed, 1194 s
    PASS  routing      6 of 6 items passed, 1242 s
    PASS  drc          3 of 3 items passed, 1997 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS phoebe_ddq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its figures: setup +0.072 ns at ss (functional mode, from
``u_queue.list_empty[2]`` to ``u_queue.head_next[14]``), hold +0.018 ns at
ff in both modes, clock-pin slew 112.9 ps at tt, port registers within
148 ps of their mean, 66,965 timed endpoints and 23,230 under exceptions,
cell area 850,293 um2 (89,671 placed cells, 69,524 synthesized), wire length
5.48 m, no router or DRC violation, IR drop 0.093%, workload power
119.92 mW at tt, line rate 100% and ring latency 404.3 ns (bound 444.8 ns)
in the bench runs on the RTL, mutants 27 of 30 (control 16 of 20). In the
gate-level simulation of the final netlist (the ``gatesim`` check, its
``final`` runs, with the flops started from three seeds and from ones) the
workload run reported a line rate of 100.0% and the latency run a worst
ring-to-ring latency of 398.0 ns against the bound of 444.8 ns, in all four
starts (read from the runs' logs in ``build/signoff-full/gatesim/final``). The
lock check is not applicable in the clone, which has no locked limits
beside it; ``signoff lock`` in the project folder gives ``LOCK PASS`` on the
same files. ``signoff/pending`` is not empty (``clock_slew``,
``unit_areas``), so ``signoff run --release`` was not run.

Own checks
----------

The own checks passed 13 of 13 (unit benches, latency on the RTL with
12 cycles, four-state, ``hash_pair``, ``late_copy``, resets 48 of 48, the
reference model's tests). The layout checks passed ``scan_shift``,
``scan_timing``, ``clock_tree``, ``idle_power`` and ``utilization`` and
missed the two listed: ``clock_slew`` (above) and ``unit_areas`` (queue
2,781, egress 1,082, ingress 1,012, registers 606, writer 415, sequence
engine 185 cells outside their revised areas; the placement is the same file
as in runs 15 to 24).

``tests/power/run.sh`` on the final database: the standard cells draw
10.51 mW idle against 76.78 mW at full load at ss (13.69%) and 14.11 mW
against 107.78 mW at ff (13.09%). By class, in mW:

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

These figures rest on the SRAMs' typical-only views and on a Verilator
simulation of the netlist with the kit's primitive flop models, and are
estimates.

Verdict
-------

Release 1.1 is commit ``2cef617``, built by this run. The sign-off command's
verdict is ``SIGNOFF PASS``. The block is not signed off by the
specification's rule, since two own layout checks miss (``clock_slew``,
``unit_areas``).
