Run 14: electrical repair with a margin
=======================================

Run 13 b left one pin over its capacitance limit at sign-off: ``_110577_/Y``,
an ``o21ai_0`` that drives the enable of the local gate
``u_queue.g_pointer[59].u_prev_gate``, at 26.72 fF against 26.56 fF at ss.
Run 14 finds why no ECO round repaired it, gives the rounds a margin, and
repeats run 13 b's build from the ECO stage onwards.

Cause
-----

The pin is not lost between the two extractions. The flow's own parasitics
of run 13 b's final database (``6_final_ss_100C_1v60.spef``) give the same
figure as sign-off, and the wire capacitance of the net is the same in the
second ECO round's extraction and in the final one (24.74 fF). What differs
is how the pin is counted. In one OpenROAD session on those parasitics::

    sta::max_capacitance_violation_count          0
    report_check_types -max_capacitance -violators -corner ss_100C_1v60   (nothing)
    report_check_types -max_capacitance -corner ss_100C_1v60
      _110577_/Y    0.03    0.03   -0.00 (VIOLATED)
    report_net: pin capacitance 0.00170-0.00199, total 0.02644-0.02672

The load pin (``GATE`` of ``sdlclkp_4``) is 1.70 fF rising and 1.99 fF
falling. The violator count, which decides whether an ECO round repairs
anything, and the violator list in the final stage's report left the pin
out, while the worst-pin report and sign-off take the larger figure. The
final stage's electrical report was empty for the same reason.

Fix
---

Every ECO round now runs ``repair_design -slew_margin 5 -cap_margin 5``
whether or not the count reads a miss, and the final stage writes the
violator list and the worst pin of each check for each corner
(``flow/eco.tcl``, ``flow/finish.tcl``, commit ``dc707d8``). In a scratch
session on run 13 b's second-round database the margin resized just that
driver; with a capacitance margin alone it buffered the net instead.

Run 14 is ``make final views`` in a clone of ``dc707d8`` into which run
13 b's build folder was copied, so ``make`` began at the ECO stage (37
minutes to the views), followed by a whole ``signoff run --record``
(30 minutes). The first round resized ``_110577_`` to ``o21ai_1``::

    routed: setup -0.341 ns (tns -2.918), hold 0.027 ns (tns 0.000), 0 slew, 0 capacitance
    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0039] Resized 1 instances.
    eco: 160 cells added, 0 removed, 142 nets to route
    routed: setup 0.025 ns (tns 0.000), hold 0.027 ns (tns 0.000), 0 slew, 0 capacitance
    eco: 53 cells added, 0 removed, 20 nets to route
    routed: setup 0.026 ns (tns 0.000), hold 0.027 ns (tns 0.000), 0 slew, 0 capacitance
    eco: 4 cells added, 0 removed, 4 nets to route
    final: setup 0.055 ns, hold 0.036 ns

The antenna stage again routed one net on met2 and above and left none.

Result
------

==================================  ===============  ===============
Figure (sign-off)                   Run 13 b         Run 14
==================================  ===============  ===============
worst capacitance, ss               26.72 fF (over)  23.61 fF
                                                     (``_111825_/Y``)
setup, func, ss                     +0.046 ns        +0.055 ns
hold, ff                            +0.036 ns        +0.036 ns
cell area                           878,215 um2      878,212 um2
wire length                         5.5098 m         5.5097 m
power, workload                     113.8 mW         113.8 mW
==================================  ===============  ===============

The sign-off run ended::

    fail pending/capacitance/*: nothing fails under the pending row phoebe_ddq:electrical:capacitance/*: remove the row
    SIGNOFF FAIL phoebe_ddq (not signed off): 26 passed; failed: electrical; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

Every electrical item passed, and ``electrical`` failed only on the pending
row that the fix made stale, which was then removed. ``runs/signoff.csv``
was renewed from this run. The own checks were not run on run 14's
database; the release run that follows runs them.
