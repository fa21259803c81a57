Run 21: padding taken off late parts in the first ECO round
===========================================================

Run 21 repeats the ECO rounds, the antenna stage and the final stage of run
20 from run 20's routed and extracted database (``5_3_route.odb``), with the
first ECO round of commit ``943bcb7``, at 3 threads beside run 20. It is not
a release run, and at 3 threads it does not repeat what the flow gives at 12.

Cause
-----

In run 20 the latest ``clk_core`` sink after routing, 3.521 ns at ss, sat in
a part that the tree stage had padded on placement estimates, and the first
ECO round padded the other parts up to it, so 14 sinks of the final database
ended over 3.5 ns. The round now takes padding stages off each padded part
whose latest sink is more than 0.1 ns after the latest part without padding,
one stage for each 0.3 ns started, next to the part's root, and then pads
the early parts as before::

    eco: 5 padding stages removed from 5 parts
    eco: clk_core latest part 3.526 ns at ss
    eco: 58 clock stages before the roots of 58 parts
    eco: 183 cells added, 5 removed, 192 nets to route

The latest part figure is with the constraints' 5% derate (run 20's round:
3.697 ns, with 215 stages before the roots of 184 parts).

Results
-------

``make clocks`` on the final database, without derate:

====================  =================  =================  =================
Figure                ss                 tt                 ff
====================  =================  =================  =================
``clk_core``          2.946-3.392 ns     1.637-1.921 ns     1.088-1.296 ns
``clk_core`` skew     0.446 ns           0.284 ns           0.208 ns
other clocks' skew    0.278 ns           0.145 ns           0.098 ns
worst enable slack    7.47 ns            9.72 ns            10.64 ns
pins over 150 ps      2,134              457                266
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

Every limit of ``clock_tree`` is met at every corner: insertion 0.108 ns
under 3.5 ns at ss. ``clock_slew`` still misses (374.1 ps at
``clk_core_seq_24_tree_2/A`` at tt). The flow's final figures are setup
+0.043 ns and hold +0.003 ns, against run 20's +0.026 and +0.018 ns.

A whole sign-off run on run 21's final database ended::

    FAIL  record       21 of 23 items passed, 0 s
            fail excepted_endpoints: 23370, recorded as 23330 (within 0.02)
            fail power_mw: 119.95, recorded as 124.43 (within 2.49)
    SIGNOFF FAIL phoebe_ddq (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

Every other check passed, DRC, LVS, equivalence, gate-level simulation,
timing in both modes at every corner and the clocks check among them, so the
padding removal breaks none of them. The record still holds run 17's
figures.
