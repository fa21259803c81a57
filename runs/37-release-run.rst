Run 37: inverter-pair roots, release run of release 1.5
=======================================================

Release 1.4 (run 35) left 504 clock network pins over the constraints'
0.210 ns at ss as judged, 37 more than release 1.3, most of them on the root
nets of the latest parts (327 against 287), whose room before their clock's
target takes no ``clkbuf_16`` feed. Release 1.5 keeps release 1.4's RTL and
turns each such root into an inverter pair: a ``clkinv_8`` in the root's
place and a ``clkinv_16`` 35% of the way along the wire, which drives the
part's tree buffers.

Tree stage on release 1.4's placement
-------------------------------------

The tree stage of commit ``00a1521`` ran on a copy of run 35's placed
database, and ``scripts/clock_report.tcl`` read its tree database
(``5_1_cts_tree.odb``) in functional mode on placement estimates, beside the
same report on run 35's tree database. 63 parts got the pair.

=============================================  ===============  ===============
Figure (estimates, functional mode)            Run 35 tree      Pair tree
=============================================  ===============  ===============
pins over 0.210 ns at ss, by the timer         571              270
root-driven pins over (root and feed nets)     394              92 (16, 76)
worst pin at ss                                443.3 ps         328.8 ps
pins over 150 ps at tt                         532              211
latest ``clk_core`` sink after the leaves      3.542 ns         3.542 ns
setup at the end of the tree stage             -0.61 ns         -0.48 ns
=============================================  ===============  ===============

The clock report first stopped at tt on ``clk_core_seq_33_feed_1/A``, where
no rising edge arrives: the middle of the pair sees the rising clock edge as
a fall. The report now reads a pin's latency on either transition.

Routed trial and two fixes
--------------------------

The stages from the global route on ran on that tree database in a scratch
folder with commit ``00a1521``'s flow. Its placed and tree databases have the
same MD5 sums as those of the release build below. Detailed routing ended at
-0.256 ns (release 1.4: -0.465 ns), and ``make clocks``' report on the routed
database read 256 pins over 0.210 ns at ss by the timer, worst 510.4 ps at
``clk_core_seq_21_feed_1/A``. Two faults of the flow then showed:

- The ECO rounds' setup repair worked 1 of the 6 violating endpoints a round
  (``-repair_tns 10``), and its only move was a pin swap on the path from
  ``u_queue.list_empty[1]`` to ``u_queue.head_next[13]``. The swap read
  +0.045 ns on the estimates of the touched nets and -0.046 ns once rerouted,
  in the second and third rounds alike::

      routed: setup -0.070 ns (tns -0.122), hold 0.020 ns (tns 0.000), 0 slew, 0 capacitance
      routed: setup -0.046 ns (tns -0.067), hold 0.020 ns (tns 0.000), 0 slew, 0 capacitance

  Commit ``eb09b8f`` repairs every violating endpoint and leaves pin swaps
  out. On the same routed database the rounds then read +0.109 and
  +0.114 ns, and the third round found nothing to repair.
- The antenna stage stopped on ``net22919``, whose met3 run to a ``nand2_1``
  input (``_085959_/B``) read a side-area ratio of 4,227 against 3,130 with
  its ECO diode in place, after the stage's reroute above met1. One more
  ``diode_2`` raised the allowed ratio by 174 only. Commit ``07fc3ee`` adds
  diodes beside a pin still over the rule, one and then twice as many a pass,
  and the net met the rule after the third pass (seven diodes).

Release build
-------------

``make final views`` ran in a fresh clone of commit ``00a1521`` with no
build folder, from 16:42 at 12 threads, beside the routed trial and the
tree-stage reports. While detailed routing ran, the clone was brought to
commit ``eb09b8f``, whose only flow change is the ECO stage, so the ECO
stage's record (``eco.sum``) holds the new script. The build stopped at the
antenna stage at 19:01 as the trial had. The clone was brought to commit
``07fc3ee``, whose only flow change is the antenna stage, and ``make final
views`` redid the antenna stage, the final stage and the views (26 minutes).
Every stage record before them was left as it was, since none of their
inputs changed. The ECO rounds gave the same databases as the trial's new
rounds (MD5 sums of ``5_6_eco.odb`` equal).

=====================================  ==========
Stage                                  Minutes
=====================================  ==========
synthesis, floorplan and power grid    2
global placement                       43
detailed placement                     1
clock tree                             8
global routing                         7
detailed routing                       35
three ECO rounds with extractions      33
antenna stage, second run              15
final stage                            4
views                                  7
=====================================  ==========

The flow's own figures after detailed routing and each ECO round::

    routed: setup -0.256 ns (tns -0.633), hold 0.015 ns (tns 0.000), 0 slew, 0 capacitance
    eco: clk_core latest part 3.610 ns at ss
    eco: 154 clock stages before the roots of 151 parts
    eco: 271 cells added, 2 removed, 384 nets to route
    routed: setup 0.109 ns (tns 0.000), hold 0.020 ns (tns 0.000), 0 slew, 0 capacitance
    eco: 33 cells added, 0 removed, 13 nets to route
    routed: setup 0.114 ns (tns 0.000), hold 0.020 ns (tns 0.000), 0 slew, 0 capacitance
    eco: 2 cells added, 0 removed, 2 nets to route
    antenna route: 4 diodes added, 0 nets over the rule after pass 3
    final: setup 0.114 ns, hold 0.020 ns

The global routing stage's own report gave -1.22 ns in the release build and
-0.97 ns in the trial, from databases with the same MD5 sum; the cause was not
traced.

Sign-off
--------

The clone was brought to commit ``f27fccf``, which adds documents only, and
``make signoff SIGNOFF_CONFIG="signoff/phoebe_ddq.toml --record"`` found
every stage up to date, wrote the views again and ran the checks from 19:25
to 20:37. The whole sign-off run ended ``SIGNOFF PASS``: 28 passed, not
applicable lock (the clone has no locked limits beside it), frozen, rebuilt,
levels, faults and record, which ``--record`` renewed (21 figures) instead of
comparing. Its figures::

    setup_slack_ns=0.11414 hold_slack_ns=0.019675 power_mw=121.25
    cell_area_um2=856813 timed_endpoints=67206 excepted_endpoints=24180
    bench_line_rate_pct=100 bench_ring_latency_ns=398 synth_cells=70707
    mutants 26 of 30 and 15 of 20, lines 99.59%, branches 98.52%

The worst setup path still runs from ``u_queue.list_empty`` to
``u_queue.head_next[13]``. The mutant draw and its nine survivors are run
35's, since the RTL is the same. Register clock pins are within 111.3 ps at
tt and the port registers within 179 ps of their mean (``clk_tx``, ss).

Own and layout checks
---------------------

The own checks passed 14 of 14. The layout checks passed ``scan_shift``,
``scan_timing``, ``clock_tree``, ``idle_power`` (14.16% at ss, 13.49% at ff)
and ``utilization`` (50.1% at the end) and missed ``clock_slew`` and
``unit_areas``, both listed in ``signoff/pending``.

=============================================  ===============  ===============  ===============
Figure (``make clocks``, ss unless named)      Release 1.3      Release 1.4      Release 1.5
=============================================  ===============  ===============  ===============
``clk_core`` insertion without derate          3.015-3.427 ns   3.033-3.449 ns   3.092-3.476 ns
``clk_core`` skew at ss, tt, ff                0.412/0.246/     0.416/0.255/     0.385/0.245/
                                               0.180 ns         0.185 ns         0.173 ns
other clocks' skew                             0.348 ns         0.269 ns         0.335 ns
worst regional enable slack                    7.376 ns         7.266 ns         7.246 ns
pins over 0.210 ns as judged (timer alone)     467 (457)        504 (493)        258 (246)
worst pin over 0.210 ns                        612.3 ps         643.6 ps         511.7 ps
parallel-net pins over 0.210 ns                157 of 165       155 of 162       156 of 162
pins over 150 ps at tt                         378              386              195
worst pin at tt                                409.7 ps         431.2 ps         332.5 ps
over 0.210 ns by stage: root, rail, trunk,     287, 90, 82, 8   327, 81, 88, 8   16, 82, 88, 70
feed
padding stages                                 797              797              891
idle power against full load, ss and ff        13.72%, 13.19%   13.90%, 13.34%   14.16%, 13.49%
cells outside their unit's area                6,081            5,822 (miss)     5,822 (miss)
=============================================  ===============  ===============  ===============

The pairs reach their parts sooner than the buffers they replace: in the
tree stage's log the latest ``clk_core`` part read 3.473 ns after the tree
and 3.420 ns after the pairs, and the balance pads parts to the figure after
the tree, hence the 94 more padding stages. The cause of the 0.027 ns later
latest sink on the final database was not traced. Two pins over the limit at
ss are on padding nets.

What was not run
----------------

``signoff run --release`` (the pending list is not empty), a second whole
sign-off run judging the renewed record, a second build from an empty folder
at commit ``f27fccf`` with the checkout held there throughout, and a build at
another thread count to see the databases repeat. The lock check is not
applicable in the clone; ``signoff lock`` in the project folder gave
``LOCK PASS``. A third stage on the longest pair wires was not tried.
