Run 41: release 1.6, the sweep interval mend as an ECO on release 1.5
======================================================================

Release 1.5 keeps a sweep interval counter that can drop a visit, and the
mended RTL of commit ``2492d69`` laid out from an empty folder misses the
``clk_core`` insertion limit (runs 39 and 40 a), since a small move of the
placement changes the tree stage's parts. The mend is therefore laid out as
an ECO on release 1.5's routed database, under the specification's rule: the
frozen design's RTL, flow and constraints stay as they are in ``rtl/``,
``flow/`` and ``constraints/``, and the change is a patch in ``eco/`` that
make applies to a copy, with a script on the frozen database and a sign-off
configuration of its own.

The patch
---------

In the RTL the mend moves the clearing of the count under the condition that
no visit waits. In gates the frozen next state of count bit ``i`` is
``nz & !end & (count + 1)[i]``, where ``nz`` is a nonzero ``SWEEP_INTERVAL``
and ``end`` is the count at ``SWEEP_INTERVAL - 1`` or above, and the mended
one is the same or-ed with ``nz & end & wake_sweep & count[i]``. The frozen
netlist already holds ``nz & end`` on one net (``_114485_/Y``, a ``nor2_4``
beside the counter) and ``wake_sweep`` on another (``_083117_/Y``, an
``inv_1`` 1.36 mm west of it), so the patch is one ``a31o_1`` in front of
each count flop's ``D``, 16 gates.

``eco/find_nets.py`` finds the two nets by simulating the counter's
next-state logic in the frozen synthesized netlist on 20,000 random register
values, and checks first that each count flop's next state is the frozen
RTL's. Run on the mended RTL's netlist (run 40 a's ``1_synth.v``) it stops
with ``interval_count[0]'s next state is not the frozen RTL's``.

``eco/sweep_interval.tcl`` reads the frozen ``5_7_antenna.odb``, adds the
gates beside the flops, legalizes them with every other cell locked (largest
move 5.4 um), removes the wires of the 51 nets that gained or lost a pin and
routes them incrementally. The flow's repair rounds, antenna stage and final
stage then run on the result as they do in the frozen build, from the second
round on, so the first round's tree balancing is not repeated.

A trial of the script on run 40 a's database, with stand-in nets, named each
new net after its cell. Two of those nets then stayed unannotated in every
extraction (``extract: 2 open nets``), and the repair rounds rerouted them
to no effect. With names apart from the cells' the extraction found 0 open
nets, and commit ``fb40a09`` has that naming.

The build
---------

The frozen layout was built from an empty folder with ``make final`` in a
worktree of commit ``f27fccf`` (the RTL, flow and
constraints of release 1.5, which commit ``fda2b89`` keeps), at 12 threads.
Synthesis gave 70,715 cells in the synthesis report, as in release 1.5's
build, and the flow's figures repeat run 37's::

    eco: 271 cells added, 2 removed, 384 nets to route
    eco: 33 cells added, 0 removed, 13 nets to route
    eco: 2 cells added, 0 removed, 2 nets to route
    antenna route: 4 diodes added, 0 nets over the rule after pass 3
    final: setup 0.114 ns, hold 0.020 ns

The first form of the patch (commit ``fb40a09``) computed the hold term once,
in an ``and2_2`` beside the counter, and fed 16 ``a21o_1``. Its wake input
sat at the end of the 1.36 mm ``wake_sweep`` wire. The repair rounds
buffered that wire (it read 3.8 ns of slew) and put 22 and 11 diodes on it,
but the and2's input still broke the side-area rule on met3::

    Net: net25464
      Pin:   u_seq.eco_hold_gate/B (sky130_fd_sc_hd__and2_2)
        Layer: met3
          Partial area ratio: 9607.62
          Required ratio: 4869.08 (Side area) (VIOLATED)

and the antenna stage's reroute of that net sat at one violation in its
fifth iteration for about ten minutes (120 CPU minutes at 12 threads),
when it was stopped. Commit ``fda2b89``
gives each count bit an ``a31o_1`` that reads ``wake_sweep`` itself, so the
long wire ends at 16 gate inputs.

``make eco_final`` in a clone of commit ``fda2b89`` on the same build folder
then gave::

    sweep interval patch: 16 cells added, 50 nets to route
    sweep interval patch: 0 antenna nets
    routed: setup 0.114 ns (tns 0.000), hold 0.020 ns (tns 0.000), 18 slew, 1 capacitance
    eco: 1 cells added, 0 removed, 3 nets to route
    eco: 0 antenna nets after the round
    routed: setup 0.114 ns (tns 0.000), hold 0.020 ns (tns 0.000), 0 slew, 0 capacitance
    antenna route: 0 nets over the rule
    final: setup 0.114 ns, hold 0.020 ns

The 18 slew misses lay on the ``wake_sweep`` net, now an ``inv_1`` driving
1.36 mm of wire to 16 gates: the first round put one buffer on it, and the
second round found nothing to repair. The sign-off command's ``frozen``
check on the ECO's final database against the frozen ``6_final.odb``
passed 6 of 6 items (ports, pins, pin order, outline, clock tree and
placement with 0 changes) with 17 cells added, 0 removed, 1 resized, 0
moved and 76 nets rerouted.

Sign-off
--------

``make signoff ECO_SIGNOFF_CONFIG="signoff/phoebe_ddq_eco.toml --record"``
in the clone of commit ``fda2b89`` found the frozen stages, the ECO and the
views up to date (``make views`` and ``make eco_final`` had run there before
it) and ran the checks. The whole sign-off run of the ECO's
configuration, on the patched copy of the RTL and testbench and the ECO's
final database, ended::

    PASS  frozen       6 of 6 items passed, 419 s
    PASS  equiv        6 of 6 items passed, 1778 s
    PASS  mutants      2 of 2 items passed, 1980 s
    PASS  gatesim      24 of 24 items passed, 2074 s
    PASS  drc          3 of 3 items passed, 2569 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS phoebe_ddq_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

with ``setup_slack_ns=0.11414 hold_slack_ns=0.019675 power_mw=121.25
cell_area_um2=8.5697e+05 synth_cells=70602 excepted_endpoints=24180``. The
equivalence check compared the final netlist with the patched RTL's
synthesis (70,610 cells in the synthesis report, as in run 39), and the RTL
check with the patched RTL. ``lock`` is not applicable in a clone outside
the project's own folder. The mutant draw on the patched RTL caught 26 of
30 over all modules and 16 of 20 in control logic, with release 1.5's
survivors but the unreset egress frame count, which it reports as proved
equivalent. ``electrical`` passed 19 of 19 with the 258 clock network pins
over the constraints' clock-path limit, as in every earlier release.

The own checks passed 14 of 14 on the frozen RTL. The layout checks on the
ECO's final database, with the frozen build's floorplan and placement for
the unit areas and utilization, gave:

    PASS scan_shift
    PASS scan_timing
    PASS clock_tree
    MISS clock_slew (listed in signoff/pending)
    idle over full load at ss_100C_1v60: 14.16% (limit 15%)
    PASS idle_power
    MISS unit_areas (listed in signoff/pending)
    final    90150      856969     2182482     6069571    50.1
    PASS utilization

``make signoff`` took 71 minutes and exited 0.

``make clocks`` with ``CLOCK_LIMITS=slew`` on the ECO's final database,
run again outside ``make signoff`` at 4 threads, read the clock network's
slew by the timer alone (the same in func and shift mode):

==========  ===================  ========================================
Corner      Pins over 0.210 ns   Worst pin
==========  ===================  ========================================
ss          246                  511.7 ps at ``clk_core_seq_21_feed_1/A``
tt          163                  336.7 ps at ``clk_core_egress_4_gate/CLK``
ff          87                   257.9 ps at ``clk_core_egress_4_gate/CLK``
==========  ===================  ========================================

As judged, with the parallel-driver pins by calibrated simulation, 258 at
ss, 95 at tt and 37 at ff, and 195 over 150 ps at tt, as in release 1.5.
Every clock target figure equals run 37's (``clk_core`` insertion 3.092 to
3.476 ns at ss, skew 0.385 ns, other clocks 0.335 ns, enable slack at least
7.246 ns).

CI
--

``.ci/run`` on commit ``fda2b89`` in a fresh clone with an empty ``HOME``
passed in 1,801 s, while the ECO and the sign-off run above ran: the bench
19 of 19 on the frozen RTL and 19 of 19 on the patched copy, coverage and
mutants passed, own checks 14 of 14, the early sign-off and the floorplan
and scan targets with 0 failures.

Figures
-------

=============================================  ===============  ===============
Figure                                         Release 1.5      Release 1.6
=============================================  ===============  ===============
``sweep_pace``                                 8 of 13 held     13 of 13 gone
cells added by the ECO (``frozen``)            \-               17
setup at ss, hold at ff                        +0.114, +0.020   +0.114, +0.020
standard-cell area                             856,813 um2      856,969 um2
workload power at tt                           121.25 mW        121.25 mW
idle power against full load, ss and ff        14.16%, 13.49%   14.16%, 13.49%
mutants caught, all and control                26, 15           26, 16
=============================================  ===============  ===============

Not run: the release bars (``signoff run --release``), since the pending
list is not empty; no build of commit ``fda2b89`` itself from an empty
folder, whose frozen stages have the inputs of the worktree's.
