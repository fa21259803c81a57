Run 30: release run of release 1.2 (commit 44e1d30)
===========================================================

Run 30 is ``make signoff`` in a fresh clone of commit ``44e1d30``,
which stayed at that commit, with a copy of run 29's build folder as its
build folder, from 08:49 to 09:48 on the 15-core machine (59 minutes), and
``make signoff`` exited 0. Between ``812feca``, which run 29 built,
and ``44e1d30`` no file that a flow stage reads changed: the commits
renew ``runs/signoff.csv`` from run 29's build (a whole sign-off run with
``--record``), and change documents, records, the pending list and the
clock tree budget script. Make therefore found every stage up to date by the
content of its inputs and rebuilt nothing; it ran the views' read-back, the
own checks, the layout checks and a whole sign-off run into
``build/signoff-full``. Beside it ran only short reads.

This is a release run on a build made earlier from a clean checkout, not a
build from an empty folder at the release commit. Run 29 was such a build at
``812feca``; its whole sign-off run failed only on the record, which had to
be renewed from that build, and a second build from an empty folder would
not have ended within the session.

Sign-off
--------

The whole sign-off run that ``make signoff`` started ended::

    PASS  slack        42 of 42 items passed, 1135 s
    PASS  electrical   19 of 19 items passed, 1133 s
    PASS  clocks       16 of 16 items passed, 1381 s
    PASS  lvs          11 of 11 items passed, 1416 s
    PASS  drc          3 of 3 items passed, 2383 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS phoebe_ddq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its figures are run 29's to the last digit: setup +0.056 ns at ss, hold
+0.005 ns at ff in both modes, register clock-pin slew 107.9 ps at tt, port
registers within 162 ps of their mean, 67,125 timed endpoints and 23,516
under exceptions, cell area 853,920 um2, wire length 5.49 m, workload power
121.45 mW at tt, IR drop 0.094%, no router or DRC violation, line rate 100%
and ring latency 404.3 ns on the RTL, mutants 27 of 30 (control 16 of 20),
coverage 99.1% of lines and 97.2% of branches. The lock check is not
applicable in the clone, which has no locked limits beside it; ``signoff
lock`` in the project folder gives ``LOCK PASS``. ``signoff/pending`` is not
empty (``clock_slew``, ``unit_areas`` and the ``tool:`` row
``clock_path_limit``), so ``signoff run --release`` was not run.

Own checks
----------

The own checks passed 13 of 13. The layout checks passed ``scan_shift``,
``scan_timing`` and ``clock_tree`` and missed ``clock_slew`` (listed), with
the figures of run 29 (``runs/29-release-build.rst``). They also passed
``idle_power`` (13.72% at ss, 13.19% at ff, estimates) and ``utilization``
and missed ``unit_areas`` (listed), so the layout checks passed 5 and missed
the 2 listed.

Verdict
-------

Release 1.2 is commit ``44e1d30``, built by run 29 and signed off by the
sign-off command in this run: ``SIGNOFF PASS``. The block is not signed off
by the specification's rule, since two own layout checks miss
(``clock_slew``, ``unit_areas``).
