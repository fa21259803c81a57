Run 42: make signoff with the clock-path slew misses unlisted
=============================================================

The clock-path slew limit of the constraints (``set_max_transition
-clock_path``, 0.210 ns) is one that the sign-off command's electrical check
does not judge, and the specification has the project measure it itself and
fail ``make signoff`` where a pin is over. Commit ``5225e4d`` therefore takes
the ``clock_slew`` and ``clock_path_limit`` rows out of ``signoff/pending``,
and the README lists the misses under Known issues by the sign-off command's
item names. Run 42 is ``make signoff`` in a fresh clone of that commit on an
empty build folder, at 12 threads, to see the check fail where it should.

The build
---------

Every stage repeated run 41 (release 1.6)::

    eco: 271 cells added, 2 removed, 384 nets to route
    eco: 33 cells added, 0 removed, 13 nets to route
    eco: 2 cells added, 0 removed, 2 nets to route
    antenna route: 4 diodes added, 0 nets over the rule after pass 3
    final: setup 0.114 ns, hold 0.020 ns
    sweep interval patch: 16 cells added, 50 nets to route
    eco: 1 cells added, 0 removed, 3 nets to route
    antenna route: 0 nets over the rule
    final: setup 0.114 ns, hold 0.020 ns

Own and layout checks
---------------------

The own checks passed 14 of 14. On the ECO's final database the layout
checks gave::

    PASS scan_shift
    PASS scan_timing
    PASS clock_tree
    FAIL clock pin slew 511.7 ps at clk_core_seq_21_feed_1/A, 258 pins over the clock path limit of constraints/func.sdc
    FAIL clock_slew
    idle over full load at ss_100C_1v60: 14.16% (limit 15%)
    idle over full load at ff_n40C_1v95: 13.49% (limit 15%)
    PASS idle_power
    MISS unit_areas (listed in signoff/pending)
    PASS utilization
    own: 5 passed, 2 failed

The clock report's slew by the timer alone, the same in func and shift mode,
is the figure of the six items that the README lists:

==========  ===================  ========================================
Corner      Pins over 0.210 ns   Worst pin
==========  ===================  ========================================
ss          246                  511.7 ps at ``clk_core_seq_21_feed_1/A``
tt          163                  336.7 ps at ``clk_core_egress_4_gate/CLK``
ff          87                   257.9 ps at ``clk_core_egress_4_gate/CLK``
==========  ===================  ========================================

As judged, with the parallel-driver pins by calibrated simulation, 258 pins
are over at ss, 95 at tt and 37 at ff, and 195 over 150 ps at tt, as in
run 41.

Sign-off
--------

The whole sign-off run of ``signoff/phoebe_ddq_eco.toml`` ended::

    PASS  frozen       6 of 6 items passed, 446 s
    PASS  electrical   19 of 19 items passed, 1218 s
    PASS  mutants      2 of 2 items passed, 2051 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS phoebe_ddq_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

with ``setup_slack_ns=0.11414 hold_slack_ns=0.019675 power_mw=121.25
cell_area_um2=8.5697e+05 synth_cells=70602``. The record that run 41 wrote
was compared this time, and every figure was within its bar. ``electrical``
passed with the 246 pins over the clock-path limit at ss by the timer, since
it does not judge that limit. The mutant draw caught 26 of 30 over all
modules and 16 of 20 in control logic, as in run 41.

``make signoff`` ended with ``make: *** [Makefile:138: signoff] Error 1``
after 14,551 s (4 hours 3 minutes, the frozen build, the ECO and the checks),
failing on ``clock_slew`` as intended. Nothing else changed from run 41.

Not run: the release bars (``signoff run --release``), since the block is
not signed off; no attempt on the clock tree itself, whose layout is frozen
in release 1.6.
