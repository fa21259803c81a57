Run 32: routed build of the root feeds along the wire
=======================================================

Run 32 built commit ``6efbe6e`` (run 31's rule t3: feeds spaced evenly along
the root wire, kept where their measured cost fits the part's room, and the
flow's don't-use list in every stage) at 12 threads from release 1.2's
placed database. The detailed placement with the don't-use list gave the same
file as release 1.2's, and the tree stage gave the same database as trial t3
at 4 threads. The stages after the tree took 95 minutes, beside the
simulation work and the tree trials of run 33.

The final database missed setup, and its insertion missed the target by
4 ps:

=============================================  =============  ==============
Figure                                         Release 1.2    Run 32
=============================================  =============  ==============
setup at ss after the final stage              +0.056 ns      -0.168 ns
hold at ff after the final stage               +0.005 ns      +0.002 ns
``clk_core`` insertion at ss, without derate   3.015-3.427    3.008-3.504
``clk_core`` skew at ss                        0.412 ns       0.495 ns
pins over 0.210 ns at ss, as judged            467            336
pins over 0.210 ns at ss on root nets          287            150
pins over 150 ps at tt, as judged              378            303
=============================================  =============  ==============

The clock figures are ``scripts/clock_report.tcl`` at ss and tt in functional
mode on the extracted final database, with the parallel nets by the
calibrated simulation (release 1.2's from the same script on run 29's
database). The three failing endpoints are ``u_queue.desc_short[0]``
(-0.17 ns), ``u_queue.ev_die[1]`` and ``u_queue.link_desc[1]``. The first ECO
round took setup from -0.255 to -0.220 ns, where release 1.2's took -0.195 ns
to +0.056 ns. In the second and third rounds ``repair_timing`` stopped at once
on a net whose global route reached one of its pins (``RSZ-0074`` on
``_021310_`` and on ``u_queue.link_ok[0]``), which the flow reports and
passes over, so nothing repaired the remaining paths. The latest sink,
``u_seq.read_row_alt[79]``, is in ``clk_core_seq_9``, one of the sequence
table parts whose two feeds were placed on estimates.

Release 1.3 keeps release 1.2's feed rule (commit ``f8d66b0``), since the
record renewal and a second routed build of a fixed flow would not have
fitted before its release run. Two things need fixing before the rule can
come back: a retry of the ECO rounds' timing repair after ``RSZ-0074``, and
room for the feeds of the parts whose wire crosses an SRAM row.
