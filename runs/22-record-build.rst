Run 22: the 12-thread build of the padding removal, for the record
================================================================

Run 22 builds commit ``cab9f32`` from run 20's build folder at 12 threads, so
that ``runs/signoff.csv`` can be renewed from the same build that a release
run of that commit makes. The flow files of ``cab9f32`` differ from run 20's
commit ``e5b6509`` only in ``flow/eco.tcl`` (the padding removal of run 21),
so every stage up to detailed routing kept its input hashes and was not run
again; ``make final views`` ran the three ECO rounds with their extractions,
the antenna stage, the final stage and the views, in 27 minutes from 15:57,
with nothing else running.

The ECO rounds printed the same figures as run 21's at 3 threads (the
clock figures at tt below differ from run 21's by 8 ps at most)::

    routed: setup -0.153 ns (tns -0.200), hold 0.042 ns (tns 0.000), 0 slew, 0 capacitance
    eco: 5 padding stages removed from 5 parts
    eco: clk_core latest part 3.526 ns at ss
    eco: 58 clock stages before the roots of 58 parts
    eco: 183 cells added, 5 removed, 192 nets to route
    routed: setup 0.042 ns (tns 0.000), hold 0.003 ns (tns 0.000), 0 slew, 0 capacitance
    eco: 40 cells added, 0 removed, 15 nets to route
    routed: setup 0.043 ns (tns 0.000), hold 0.003 ns (tns 0.000), 0 slew, 0 capacitance
    eco: 7 cells added, 0 removed, 3 nets to route
    eco: 0 antenna nets after the round
    final: setup 0.043 ns, hold 0.003 ns

``make clocks`` on the final database, one corner a session, without derate.
The figures at tt are not run 22's own: the reused build folder still held
run 20's final parasitics at tt, which the report and the views read
(``runs/24-repeat-build.rst``). The figures at ss and ff are its own:

====================  =================  =================  =================
Figure                ss                 tt                 ff
====================  =================  =================  =================
``clk_core``          2.946-3.392 ns     1.629-1.915 ns     1.088-1.296 ns
``clk_core`` skew     0.446 ns           0.286 ns           0.208 ns
``clk_rxa``           1.640-1.869 ns     0.916-1.035 ns     0.617-0.706 ns
``clk_rxb``           1.380-1.621 ns     0.766-0.879 ns     0.514-0.591 ns
``clk_tx``            2.491-2.769 ns     1.386-1.531 ns     0.922-1.020 ns
``clk_cfg``           1.550-1.684 ns     0.865-0.941 ns     0.576-0.630 ns
worst enable slack    7.47 ns            9.73 ns            10.64 ns
pins over 150 ps      2,134              448                266
====================  =================  =================  =================

At ss, per region::

    region      sinks   trunk    gate padding    tree    leaf       insertion  derated    skew
    queue        5473   1.405   0.355   0.219   1.077   0.285     2.946-3.342    3.509   0.395
    seq           639   0.949   0.414   0.864   0.944   0.221     3.041-3.392    3.561   0.351
    egress       2107   1.608   0.418   0.208   0.865   0.237     3.010-3.336    3.503   0.326
    ungated      1003   0.838   0.322   1.308   0.559   0.311     3.008-3.338    3.505   0.331
    buffer        865   0.952    0.41   1.115   0.668   0.215     3.059-3.361    3.529   0.302
    ingress       510   0.944    0.42     1.2   0.542   0.217     3.107-3.323    3.489   0.216
    clk_core    10597       -       -       -       -       -     2.946-3.392    3.561   0.446
    budget               1.81    0.43       -    0.72    0.45

Every limit of ``clock_tree`` is met at every corner, so its row leaves
``signoff/pending`` (at tt from the stale parasitics, and at ss and ff with
room). The slew at every clock network pin read 374.5 ps at tt on the same
stale parasitics, so ``clock_slew`` stays listed. Padding
stages: 792 for ``clk_core`` (run 20: 954) and 43 for ``clk_tx``.

Record
------

``signoff run signoff/phoebe_ddq.toml --record --out build/signoff-record``
on run 22's build, from 16:26 to 17:00 with only ``make clocks`` beside it,
ended::

    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS phoebe_ddq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures, now in ``runs/signoff.csv``: setup +0.043 ns at ss, hold
+0.003 ns at ff, cell area 850,822 um2, wire length 5.48 m, workload power
119.95 mW (an estimate, on the SRAMs' typical-only views), 67,035 timed
endpoints and 23,370 under exceptions. Run 21's whole sign-off run on the
3-thread build read the same power, endpoints and hold. The record was
taken on the expectation that a release run of the same commit builds the
same database; run 23 did not, from the tree stage's mirroring on, and its
record check failed (``runs/23-release-run.rst``).
