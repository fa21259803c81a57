Run 34: release run of release 1.3
====================================

Run 34 is ``make signoff`` in a fresh clone of commit ``f8d66b0`` with no
build folder, from 12:57 to 15:53 on the 15-core machine with 47 GB. The
clone stayed at that commit. The flow ran at 12 threads. Beside it ran
tree-stage checks at 3 threads until 13:10 and a CI run of ``.ci/run`` at the
lowest priority from 13:12 to 13:47, so the load stood near 16 during global
placement.

=====================================  ==========
Stage                                  Minutes
=====================================  ==========
synthesis                              2.4
floorplan and power grid               0.4
global placement                       43.5
detailed placement                     0.8
clock tree                             7.5
global routing                         6.2
detailed routing                       28.2
three ECO rounds with extractions      28
antenna stage                          0.2
final stage                            3.8
views, own checks, layout checks and   54
the whole sign-off run
=====================================  ==========

Every stage's database, from the synthesis netlist through the placed, tree,
routed and ECO databases to the final one, has the same MD5 sum as release
1.2's build (run 29), so the figures of the layout are release 1.2's and the
record renewed from run 29 still holds.

Sign-off
--------

The whole sign-off run ended ``SIGNOFF PASS``: 29 passed, not applicable
lock (the clone has no locked limits beside it), frozen, rebuilt, levels and
faults. The record passed 23 of 23 items. ``signoff lock`` in the project
folder gave ``LOCK PASS``. Its figures::

    setup_slack_ns=0.055705 hold_slack_ns=0.004921 power_mw=121.45
    cell_area_um2=8.5392e+05 timed_endpoints=67125 excepted_endpoints=23516
    bench_line_rate_pct=100 bench_ring_latency_ns=404.3 synth_cells=69524

Own and layout checks
---------------------

The own checks passed 13 of 13. The layout checks passed ``scan_shift``,
``scan_timing``, ``clock_tree``, ``idle_power`` and ``utilization``, and missed ``clock_slew``
and ``unit_areas``, both listed in ``signoff/pending``.

``make clocks`` on the final database, now with the pins of the six nets
with parallel drivers judged by the calibrated simulation:

========================================  ========  ========  ========
Figure                                    ss        tt        ff
========================================  ========  ========  ========
calibration factor                        1.796     1.917     2.107
parallel-net pins over 0.210 ns (of 165)  157       109       78
parallel-net pins over 150 ps (of 165)    165       145       119
worst calibrated slew, ps                 375.9     298.5     252.0
network pins over 0.210 ns, as judged     467       218       89
network pins over 0.210 ns, timer alone   457       255       116
network pins over 150 ps, as judged       1,602     378       229
========================================  ========  ========  ========

By driving stage at ss the 467 pins lie on root nets (287), rails (90),
trunk nets (82, with the port buffer's net at 210.5 ps by the timer) and
feeds (8). The shift mode gives the same figures. ``clk_core`` reads 3.015
to 3.427 ns at ss without derate (3.599 ns derated), skew 0.412, 0.246 and
0.180 ns at ss, tt and ff, the other clocks' skew at most 0.348 ns, and every
regional enable at least 7.376 ns of setup slack at ss, so ``clock_tree``
passes.

The simulation was seen to fail on bad inputs before the run, on copies of
release 1.2's final database at ff: with ngspice off the path
(``FAIL clock net simulation failed: ngspice is not on the PATH``), with the
device models missing, with one trunk net taken out of the SPEF
(``no parasitics for 1 nets ... such as clk_core_trunk_2_clock``), and with
two of ``clk_core_trunk_2``'s three inverters disconnected, where the net
has one driver left and the timer's 228.4 ps fails it (its simulated figure
is 316.7 ps calibrated). With one of the three disconnected the net reads
203.8 ps calibrated at ff, within the limit.

``tests/power/run.sh`` on the final database: the standard cells draw
10.85 mW idle against 78.50 mW at full load at ss (13.72%) and 14.59 mW
against 110.30 mW at ff (13.19%). By class, in mW, the same as release 1.2's
(run 29) to the last digit, since the netlist and parasitics are the same:

================  ========  =========  ========  =========
Class             Idle, ss  Full, ss   Idle, ff  Full, ff
================  ========  =========  ========  =========
clock tree        8.05      48.15      11.15     67.86
padding stages    0.43      2.23       0.59      3.11
flops             2.13      19.67      2.78      28.40
other logic       0.25      8.46       0.07      10.93
standard cells    10.85     78.50      14.59     110.30
SRAM macros       2.79      23.21      2.79      23.21
================  ========  =========  ========  =========

These figures rest on the SRAMs' typical-only views and on a Verilator
simulation of the netlist with the kit's primitive flop models, and are
estimates.

``make signoff`` exited 0 after 175 minutes, since the two checks that
missed are listed. ``signoff run --release`` was not run, because
``signoff/pending`` is not empty.
