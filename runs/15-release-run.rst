Run 15: release run, SIGNOFF PASS
=================================

Run 15 is the release run of release 1.0. ``make signoff`` started at 19:01
in a fresh clone of commit ``efccccc`` with no build folder, at 12 threads,
and ended at 21:47 after 166 minutes with exit status 0. At 20:16, during
detailed routing, the clone was moved to ``4ad879b``, which adds the
``idle_wake`` and ``walk_full`` tests and removes the mutant pending row. The
commits between change only ``tb/``, the bench runs in ``design.json``,
``doc/``, ``runs/`` and ``signoff/pending``, none of which a flow stage
reads (synthesis tracks the RTL file list of ``design.json``, not the file),
so nothing was rebuilt and every stage ran once. Nothing else ran on the
machine during the flow stages. The mutant check of those tests was run
beforehand on the working tree of ``4ad879b``
(``signoff run --only design,bench,coverage,mutants``: 27 of 30 and 16 of 20
caught, and it failed only on the pending row that the tests made stale).

Stages
------

=====================================  ==========
Stage                                  Minutes
=====================================  ==========
synthesis                              1.5
floorplan and power grid               0.3
global placement                       33
detailed placement                     0.6
clock tree                             20
global routing                         5.3
detailed routing                       27
three ECO rounds with extractions      about 30
antenna stage                          3.4
final stage                            4.1
views                                  about 7
own checks, layout checks, sign-off    about 35
=====================================  ==========

The flow repeated run 14 exactly, since its inputs are the same and the
thread count is fixed::

    routed: setup -0.341 ns (tns -2.918), hold 0.027 ns (tns 0.000), 0 slew, 0 capacitance
    eco: 160 cells added, 0 removed, 142 nets to route
    routed: setup 0.025 ns (tns 0.000), hold 0.027 ns (tns 0.000), 0 slew, 0 capacitance
    eco: 53 cells added, 0 removed, 20 nets to route
    routed: setup 0.026 ns (tns 0.000), hold 0.027 ns (tns 0.000), 0 slew, 0 capacitance
    eco: 4 cells added, 0 removed, 4 nets to route
    final: setup 0.055 ns, hold 0.036 ns

Sign-off
--------

The whole sign-off run that ``make signoff`` started ended::

    PASS  electrical   19 of 19 items passed, 897 s
    PASS  mutants      2 of 2 items passed, 1302 s
    PASS  drc          3 of 3 items passed, 1903 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS phoebe_ddq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``record`` compared the run with ``runs/signoff.csv`` from run 14 and found
every figure within its bound. ``lock`` is not applicable in a clone outside
the project's folder; ``signoff lock`` in the project's folder gives
``LOCK PASS``.

==================================  ===============================
Figure (sign-off, run 15)           Value
==================================  ===============================
setup, func, ss                     +0.055 ns
hold, func and shift, ff            +0.036 ns
setup, shift, ss                    +9.259 ns
clock-pin slew at tt (registers)    129.8 ps
port registers about their mean     217 ps
synthesized cells                   69,524
placed cells, utilization           95,633, 51.5%
wire length                         5.51 m
DRC, router violations              0, 0
worst capacitance, ss               23.61 fF against 26.56 fF
IR drop                             0.053% (estimate)
power, workload                     113.8 mW (estimate)
line and branch coverage            99.1%, 97.2%
mutants, all and control            27 of 30, 16 of 20
==================================  ===============================

Release bars
------------

``signoff/pending`` holds only the project's own rows (``clock_tree`` and
``unit_areas``), which the sign-off command does not judge, so
``signoff run --release`` was run on the same database after ``make
signoff`` (30 minutes). It ended::

    SIGNOFF PASS phoebe_ddq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Own checks
----------

``tests/run_own.sh`` passed 13 of 13. ``tests/run_own.sh layout`` passed 4
and missed the two rows that ``signoff/pending`` lists:

* ``clock_tree`` (``make clocks``): ``clk_core`` insertion 6.49 to 7.43 ns at
  ss against 3.5 ns, skew across regions 0.95 ns at ss against 0.6 ns
  (0.49 ns at tt, 0.30 ns at ff), 15 tree-cell pins over 150 ps at tt (worst
  261.1 ps at ``clock_split_141926319/A``). The other clocks' skew is at
  most 0.40 ns, and every regional enable meets setup with at least
  4.56 ns at ss.
* ``unit_areas``: the same counts of cells outside their units' areas as
  runs 11 and 13 (queue 4,235, egress 1,185, ingress 1,011).

Idle power is 9.51 mW against 70.78 mW at full load at ss (13.44%) and
12.51 mW against 98.78 mW at ff (12.67%), an estimate from simulated
activity. Ring-to-ring forwarding is 12 core cycles in every case of
``tests/latency``, and ``tests/resets`` passed 48 of 48.

Not done
--------

The clock tree and unit area rows stay listed, each with the three attempts
recorded in runs 08 to 12; this run changed neither. The clone was moved
once during the run, as described above, so the release was not built by
one ``make signoff`` in a clone that stayed at the release commit.
