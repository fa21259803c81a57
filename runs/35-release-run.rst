Run 35: release run of release 1.4
====================================

Release 1.4 changes the RTL to mend eight faults seen at the ports of
release 1.3, each with a test that fails on release 1.3's RTL and passes on
release 1.4's. The RTL and the flow are those of commit ``94ea929``; later
commits up to the release add tests, documents and the crossing entry's
names, none of which the flow reads.

Tests against the faults
------------------------

Each test was run on release 1.3's RTL (commit ``2de2600``) with release
1.4's tests, and on release 1.4's RTL: the bench tests by
``signoff run --only bench``, the unit test by ``tb/unit/run_egress.sh`` and
the capture check by its script, outside the build of run 35.

========================================  ============================================  ====================================================
Fault                                     Test                                          On release 1.3's RTL
========================================  ============================================  ====================================================
cut-through copy runs dry                 egress unit bench, two cut-through            both ran dry past a cell boundary with tuser 1
                                          copies (``tb/unit/run_egress.sh``)            (73 passed, 6 failed)
short frames cut behind walks             ``walk_backlog`` (``duplicates`` +ppm)        port B frame 161 from lane A: 34 bytes tuser 1,
                                                                                        expected 36 bytes tuser 0; ``RX_DROP_A`` 5
interlink lane starved of cells           ``pool_dry`` (``prp``)                        ``RX_DROP_I`` 1 with the cell pool dry
copy lost after a core reset              ``core_reset_held`` (``backpressure``)        port B sent 2 of the three copies queued after
                                                                                        ``rst_core_n``
stale words after a ring break            ``break_core_reset`` (``reset_all``)          port I started a frame after ``rst_core_n``
                                                                                        with ``clk_rxa`` stopped
cut frame checked with 0                  ``cut_before_sequence`` (``resets`` +ppm)     ``DISCARD_B`` 1 after a stop at halfword 8
18-byte HSR frame not stripped            ``hsr_shortest`` (``prp``)                    interlink copy 14 bytes, expected 12 (on its own
                                                                                        run; in the merged run ``pool_dry`` fails first)
held request cleared by ``rst_cfg_n``     ``tests/cfg_capture/run.sh`` (own check)      ``req_data``, ``req_address`` and ``req_write``
                                                                                        cleared asynchronously by ``rst_cfg_n`` and
                                                                                        captured by ``clk_core``
========================================  ============================================  ====================================================

On release 1.4's RTL every bench run passed (19 of 19 items), with the line
rate at 100% and the ring latency at 398 ns against the bench's 444.8 ns.
A random port-level stress of cut-through copies under ``tready`` bursts
(``cut_through_end``) failed on release 1.3's egress in one build and passed
on it in the next, after edits elsewhere in the bench moved its random
stimulus, so it was taken out and the fault is tested in the egress unit
bench.

Build
-----

``make final views`` ran in a fresh clone of commit ``94ea929`` with no build
folder, from 04:24 to 06:34 on the 15-core machine with 47 GB, at 12 threads.
Beside it ran bench, coverage and mutant runs of the function checks at a
lower priority (two to four threads) until about 05:30. The clone was then
brought to commit ``acf2a4a``, whose changes after ``94ea929`` are tests,
documents and the bench's runs in ``design.json``, and
``make signoff SIGNOFF_CONFIG="signoff/phoebe_ddq.toml --record"`` found
every stage up to date, wrote the views again and ran the checks from 06:34
to 08:06.

=====================================  ==========
Stage                                  Minutes
=====================================  ==========
synthesis                              2.6
floorplan and power grid               0.4
global placement                       41.4
detailed placement                     0.7
clock tree                             8.3
global routing                         7.0
detailed routing                       30.3
three ECO rounds with extractions      25.1
antenna stage                          0.3
final stage                            6.0
views                                  8.5
own checks, layout checks and the      92
whole sign-off run
=====================================  ==========

Synthesis gave 70,715 cells (release 1.3's RTL in the same flow: 69,532).
At placement, before repair, the worst path ran from a job slot of the
release walk through its choice of the shortest job to ``pick_cells``
(-2.11 ns, tns -129.7), against -2.77 ns in run 16 on release 1.1's RTL. The
tree stage's repair took it off the list, and the worst paths were then the
old ones of the sequence engine's write-back (``u_seq.c3_write``, -0.61 ns).
Global routing ended with no overflow at -0.87 ns (tns -158.2), as run 23
did. The flow's own figures after detailed routing and each ECO round::

    routed: setup -0.465 ns (tns -1.184), hold 0.035 ns (tns 0.000), 0 slew, 0 capacitance
    eco: 1 padding stages removed from 1 parts
    eco: clk_core latest part 3.621 ns at ss
    eco: 174 clock stages before the roots of 166 parts
    eco: 293 cells added, 1 removed, 419 nets to route
    routed: setup 0.123 ns (tns 0.000), hold 0.000 ns (tns 0.000), 0 slew, 0 capacitance
    eco: 28 cells added, 0 removed, 9 nets to route
    routed: setup 0.123 ns (tns 0.000), hold 0.000 ns (tns 0.000), 0 slew, 0 capacitance
    final: setup 0.123 ns, hold 0.000 ns

The ECO rounds repair hold only when it is below zero, so the first round's
+0.0004 ns at ff stood through the second and third rounds. No round met
``RSZ-0074``.

Sign-off
--------

The whole sign-off run ended ``SIGNOFF PASS``: 28 passed, not applicable
lock (the clone has no locked limits beside it), frozen, rebuilt, levels,
faults and record, which ``--record`` renewed (21 figures) instead of
comparing. The crossings check passed 12 of 12 with the new entry for the
ring lanes' release level and reply. Its figures::

    setup_slack_ns=0.123246 hold_slack_ns=0.000383 power_mw=120.63
    cell_area_um2=854801 timed_endpoints=67161 excepted_endpoints=24024
    bench_line_rate_pct=100 bench_ring_latency_ns=398 synth_cells=70707
    mutants 26 of 30 and 15 of 20, lines 99.59%, branches 98.52%

The mutant draw moved with the RTL. The survivors over all modules are an
inverted synchronizer stage of an egress abort report, the unreset progress
count of a write lane, bit 6 of the first cell of release-walk slot 13 held
at 0 (the bench no longer fills that slot, since the walk takes the shortest
job first) and a leave's last flag held at 1 in the link length. In control
logic five survive: an egress's take held at 1 in its lane choice, the
interlink descriptor's load condition inverted, the sequence engine's lane
take held at 1 for ``c0_seq``, an egress's frame count left unreset and a
write lane's frame-end flag inverted in the class record.

Own and layout checks
---------------------

The own checks passed 14 of 14, ``cfg_capture`` among them. The layout
checks passed ``scan_shift``, ``scan_timing``, ``clock_tree``, ``idle_power`` (13.90% at ss, 13.34% at ff) and ``utilization`` (50.0% at the end) and
missed ``clock_slew`` and ``unit_areas``, both listed in
``signoff/pending``.

=============================================  ===============  ===============
Figure (``make clocks``, ss unless named)      Release 1.3      Release 1.4
=============================================  ===============  ===============
``clk_core`` insertion without derate          3.015-3.427 ns   3.033-3.449 ns
``clk_core`` skew at ss, tt, ff                0.412/0.246/     0.416/0.255/
                                               0.180 ns         0.185 ns
other clocks' skew                             0.348 ns         0.269 ns
worst regional enable slack                    7.376 ns         7.266 ns
pins over 0.210 ns as judged (timer alone)     467 (457)        504 (493)
parallel-net pins over 0.210 ns                157 of 165       155 of 162
pins over 150 ps at tt                         378              386
over 0.210 ns by stage: root, rail, trunk,     287, 90, 82, 8   327, 81, 88, 8
feed
idle power against full load, ss and ff        13.72%, 13.19%   13.90%, 13.34%
cells outside their unit's area                6,081            5,822 (miss)
=============================================  ===============  ===============

What was not run
----------------

``signoff run --release`` (the pending list is not empty), a second whole
sign-off run judging the renewed record, and a build at another thread
count to see the databases repeat. The lock check is not applicable in the
clone; ``signoff lock`` in the project folder gave ``LOCK PASS``.
