Run 39: sweep interval counter mend, and its layout from an empty folder
=========================================================================

Release 1.5's sweep interval counter let a visit fall due only while none was
waiting, and the waiting flag is still high in the cycle in which the last
visit issues. At a ``SWEEP_INTERVAL`` of 2 a visit that issued in the cycle in
which the next fell due dropped that next one, the visit after it met the
first one's c2 and issued a cycle late, and the phase kept itself: one visit
every fourth cycle, with no lookup needed to keep it. At the ports an HSR
pair could leave an entry in the table past ``MAX_AGE`` + 1 rounds.

Commit ``2492d69`` holds the count at the end of its interval until no visit
waits, so the next visit falls due in the cycle after the last one issues.
No visit is skipped, two visits still never issue in consecutive cycles, and
the arbitration is unchanged, so a lookup still waits for the sweep by at
most one cycle.

Bench test
----------

The new test ``sweep_pace`` (bench run ``registers,sweep_pace``, seed 6)
empties the table, sets ``SWEEP_INTERVAL`` 2 and ``MAX_AGE`` 4, and sends 13
pairs of 60-byte HSR frames from fresh sources, ring B's first word 0 to
48 ns after ring A's. With no other frame, a bad copy of each number follows
on ring A 80 us after the later end of its pair, and must be forwarded to
``txB``, since the entry is removed within five rounds of 1,024 cycles plus
three cycles for each of the pair's four lookups (65.7 us). Run with the
bench's Verilator build on each RTL::

    release 1.5's RTL: BENCH FAIL ... 8 of 13 entries still held 80 us after their pair at SWEEP_INTERVAL 2 and MAX_AGE 4
    commit 2492d69:    BENCH PASS (13 of 13 gone), $finish at 1.27 ms simulated, 3.7 s

Sweep measurement
-----------------

``tb/unit/run_seq_sweep.sh`` (run 38's bench) on release 1.5's RTL gave run
38's table again, and on the mended RTL::

    interval  round one lookup per lookup   slow cases  longest  random 2 / 5 / 20 %: longest round, seeds left slow
           1   1024          2       2.50     0 of 840       1152  1098 0/40 | 1170 0/40 | 1728 0/40
           2   1024          2       2.50     0 of 1120      1152  1098 0/40 | 1170 0/40 | 1728 0/40
           3   1536          1       2.00     0 of 1400      1663  1580 0/40 | 1639 0/40 | 2026 0/40
           4   2048          1       1.95     0 of 1680      2173  2053 0/40 | 2068 0/40 | 2284 0/40
           8   4096          0       1.89     0 of 2800      4217  4096 0/40 | 4097 0/40 | 4123 0/40

No case is left slow at any interval. A single lookup lengthens its round by
up to 2 cycles (release 1.5: 3 at an interval of 3), and the worst case per
lookup is 2.5 cycles, two lookups holding off one visit for five cycles. From
the RTL, a visit is held off by each lookup's own cycle, by each writing
lookup's c2 and once by the previous visit's c2, so n lookups that hold off
one visit lengthen the round by at most 2n + 1 cycles, and one lookup alone by
two, since its c2 comes three cycles after its issue. The interface
reference and the plan give these figures. The ``lost`` column of the bench
now counts cycles in which the count waits at its end.

The sequence engine's unit bench passed (20,289 checks). ``.ci/run`` on a
fresh clone of commit ``2492d69`` with an empty HOME passed in 1,617 s: bench
19 of 19, lines 99.59% and branches 98.52%, mutants 26 of 30 and 16 of 20.
The draw now holds a mutant of the sweep counter, which is caught, and
reports the unreset egress frame count (``u_egress_b.frames_sent``), a
survivor in releases 1.4 and 1.5, as proved equivalent.

Layout from an empty folder
---------------------------

``make final views`` ran in a fresh clone of commit ``2492d69`` with no build
folder, 00:40 to 02:42 at 12 threads, beside the CI run above. Synthesis gave
70,610 cells (release 1.5: 70,715 in the same report). The flow's own
figures::

    routed: setup -0.131 ns (tns -0.192), hold -0.032 ns (tns -0.032), 0 slew, 0 capacitance
    eco: clk_core latest part 3.679 ns at ss
    eco: 248 cells added, 3 removed, 335 nets to route
    routed: setup 0.161 ns (tns 0.000), hold 0.022 ns (tns 0.000), 0 slew, 0 capacitance
    routed: setup 0.162 ns (tns 0.000), hold 0.022 ns (tns 0.000), 0 slew, 0 capacitance
    antenna route: 0 nets over the rule
    final: setup 0.162 ns, hold 0.022 ns

``scripts/clock_report.tcl`` on the final database, with the build's
extracted parasitics, in functional mode:

=============================================  ===============  ===============
Figure                                         Release 1.5      Run 39
=============================================  ===============  ===============
``clk_core`` parts (flow log)                  183              200
loads on ``clk_core_rail_2_clock``             49               62
``clk_core`` insertion at ss, no derate        3.092-3.476 ns   3.123-3.547 ns
trunk share of the latest sink's path          1.568 ns         1.772 ns
``clk_core`` skew at ss                        0.385 ns         0.424 ns
pins over 0.210 ns at ss as judged (timer)     258 (246)        293 (283)
parallel-net pins over by simulation           156 of 162       165 of 173
worst pin at ss, timer                         511.7 ps         580.8 ps
pins over 150 ps at tt                         195              220
worst pin at tt                                332.5 ps         421.7 ps
=============================================  ===============  ===============

The layout misses the 3.5 ns insertion limit that release 1.5 meets (102
sinks over, 61 of them in the cell writer, latest 3.547 ns at
``head_lane[2]``), and the clock network pins over the limit rise. The cause is in the tree stage's parts, not in the
changed cells: the parts are cut by halving until each holds at most 2,000
flops in a half perimeter of 400 um, and the new placement of the same
regions gave 17 more parts, ten of them in the buffer region (39 against 29).
Their heads load the rail of the third trunk stretch with 62 pins against 49,
whose inputs see 580.8 ps by the timer (``clk_core_free_13_head/A``) and
whose trunk and rail take 1.772 ns to the latest part against 1.568 ns.
Release 1.5 met the limit by 0.024 ns, so the tree has no margin for such a
move.

One tree-stage trial on this build's placed database put the heads of a rail
with more than 12 of them behind tap buffers, as the trunk's other stretches
have. On placement estimates the pins over 0.210 ns at ss as judged fell
from 275 to 147 (parallel-net pins over by simulation from 164 to 78), but
the latest sink moved from 3.368 to 3.598 ns, since every part on the rail
gains a stage. A second trial split each rail of more than 12 heads at its
middle head, the far half on three more ``clkinv_16`` on the trunk net. The
pins over as judged on estimates fell from 275 to 190 (parallel-net pins
over by simulation from 164 to 84), but the latest sink moved to 3.574 ns:
the trunk net before the last stretch now drives six rail inverters, and the
queue region's latest unpadded sink came to 3.508 ns. Neither trial was
routed, and the flow is unchanged.

=============================================  ==========  ==========  ==========
Tree stage on run 39's placement, estimates    as built    rail taps   rail split
=============================================  ==========  ==========  ==========
pins over 0.210 ns at ss as judged             275         147         190
pins over 0.210 ns at ss, timer alone          266         144         252
parallel-net pins over, simulation             164         78          84
latest ``clk_core`` sink, no derate            3.368 ns    3.598 ns    3.574 ns
=============================================  ==========  ==========  ==========

Sign-off on the build
---------------------

``signoff run signoff/phoebe_ddq.toml`` on the build, without ``--record``,
ran 03:00 to 03:59 and ended ``SIGNOFF FAIL`` on the record alone: 28
passed, and ``excepted_endpoints`` read 23,506 against the recorded 24,180,
a count the new tree moves. Its figures::

    setup_slack_ns=0.16166 hold_slack_ns=0.022004 power_mw=122.62
    cell_area_um2=865191 timed_endpoints=67091 excepted_endpoints=23506
    bench_line_rate_pct=100 bench_ring_latency_ns=398 synth_cells=70602
    mutants 26 of 30 and 16 of 20, lines 99.59%, branches 98.52%

The gate-level runs of the bench, the new test's run among them, passed 24
of 24, and equivalence, timing, DRC, LVS and antennas passed. The cell area is
8,378 um2 above release 1.5's and the workload power 1.37 mW above, within
the record's 2%. The own checks and the other layout checks were not run on
this build, and the record was not renewed. No release was made from it.
