Run 36: hold round on release 1.4's routed database, and two synthesis trials
==============================================================================

Release 1.4 (run 35) left a hold margin of +0.0004 ns at ff, against
+0.005 ns in release 1.3, and 1,183 more synthesized cells and 881 um2 more
cell area than release 1.3. Run 36 tries a hold round with a margin on the
routed database, and two ABC scripts that give fewer cells. None of it is a
release, and no whole sign-off run was made.

Hold round (36 a)
-----------------

The ECO rounds repaired hold only when it was below zero. Run 35's first
round left +0.000 ns, and the later rounds did nothing. With a floor of
0.01 ns and a margin of 0.03 ns, the second round on a copy of run 35's
routed database (``5_3_route.odb``, commit ``acf2a4a``) found three endpoints
below the margin, and the resizer counted them mended with no cell added::

    routed: setup 0.123 ns (tns 0.000), hold 0.000 ns (tns 0.000), 0 slew, 0 capacitance
    [INFO RSZ-0046] Found 3 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% |   0.000 |   0.000 | u_queue.d_prev[205]$_DFF_P_/SCD
    final |       0 |       0 |            0 |    +0.0% |   0.033 |   0.000 | u_queue.d_seq[182]$_DFF_P_/SCD

Within a round the resizer times the nets it touches on estimates, and the
routed wires disagree with them by a few picoseconds. The worst endpoints
in run 35's sign-off were scan hops of the queue manager and the release
walk (``u_queue.d_prev[350]`` to ``u_queue.d_prev[205]``, +0.0004 ns at ff).
The ECO script therefore also puts a ``dlygate4sd3_1`` next to each endpoint
that read below the floor on the routed wires, when the repair left its
driver in place and its setup slack is at least 1 ns. The third round was
run again with that script (commit ``7fe5d0c``) on the second round's
output; the first two rounds ran with the floor and margin only, so this is
not exactly what the committed script gives from ``5_3_route.odb``::

    eco: 1 endpoints below 0.010 ns of hold
    eco: 1 delay cells at hold endpoints
    eco: 1 cells added, 0 removed, 2 nets to route
    final: setup 0.123 ns, hold 0.031 ns

The cell area rose by 20 um2 (854,821 um2 by the same count as sign-off's
854,801 for run 35). Sign-off's timing checks alone on that final
database (``signoff run --only timing -D build=...``, signoff 1.6d) ended
``SIGNOFF PARTIAL`` with parasitics, electrical, corners, slack, clocks, sdc,
constrained and exceptions passed, and read:

=================================  ==============  ==============
Figure (sign-off, timing only)     Run 35          36 a
=================================  ==============  ==============
setup at ss, func                  +0.123 ns       +0.123 ns
hold at ff, func and shift         +0.0004 ns      +0.0313 ns
hold at tt, func and shift         +0.067 ns       +0.102 ns
=================================  ==============  ==============

The electrical check passed 19 of 19 items on a clock network that the
delay cell does not touch and on which ``make clocks`` read 504 pins over the
constraints' clock-path limit in run 35, so its ``tool:`` row in
``signoff/pending`` stands (``make clocks`` was not run on 36 a).

Synthesis trials (36 b, 36 c)
-----------------------------

Both trials ran ``make final`` from empty folders on release 1.4's RTL at
12 threads, side by side, with the hold floor and margin above but without
the delay cells. Only the ABC script differed from release 1.4's.

==========================  ==============  ==============  ==============
Figure (flow's own report)  Run 35          36 b            36 c
==========================  ==============  ==============  ==============
ABC script                  ``dch -f``,     as run 35,      ``&dch``,
                            ``map -D``,     without         ``&nf -D``,
                            ``buffer -c``   ``buffer -c``   ``buffer -c``
synthesized cells           70,715          67,009          63,001
ABC's delay estimate        9.34 ns         38.55 ns        11.83 ns
global routing WNS          -0.87 ns        -1.04 ns        -1.33 ns
after detailed routing      -0.465 ns       -0.047 ns       -0.875 ns
final stage setup, hold     +0.123, +0.000  -0.056, +0.020  -0.807, +0.030
cell area at the final      854,801 um2     845,764 um2     852,465 um2
stage (sign-off's count)
build time                  130 min         135 min         179 min
==========================  ==============  ==============  ==============

The fanout buffers of ``buffer -c`` were 3,706 cells of the netlist. Without
them the placement's repair buffers the nets against placed loads, and
36 b ends with 9,037 um2 less cell area than run 35 and better slack after
detailed routing. Its last ECO round stopped on ``RSZ-0074`` (a net whose
global route reached one of its five pins) before it repaired the one path
left, from the release walk's job slots through its choice of the shortest
job to ``u_queue.u_walk.pick_cells[1]`` (-0.06 ns at ss), so its final stage
misses setup. A fourth round with the committed ECO script on 36 b's last
round (extracted at ss and ff) found the same -0.056 ns, swapped the pins of
one gate (``RSZ-0043``), added no cell and ended with ``RSZ-0062``, so the
path needs a change before routing rather than another round. 36 c maps to
larger cells and misses by 0.8 ns. Neither is
adopted. 36 b's script with an ECO round that gets past ``RSZ-0074`` is the
next candidate for a release that has fewer cells and less area than
release 1.3.

Not run: views, clock reports, layout checks and sign-off of 36 b and 36 c,
and a build of commit ``7fe5d0c`` from an empty folder.
