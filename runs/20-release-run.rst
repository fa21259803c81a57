Run 20: release run of the tapped tree
======================================

Run 20 is ``make signoff`` in a fresh clone of commit ``e5b6509`` with no
build folder, started at 11:22 on the 15-core machine with 47 GB. The clone
stayed at that commit until the whole sign-off run had ended. The flow ran at
12 threads. Beside it ran a 3-thread trial of another trunk rule from 11:24
to 12:45 (stopped before it ended), a 3-thread trial on the routed database
(run 21) from 12:46, and from 13:42 two more sign-off runs, so the stage
times below are longer than on an idle machine.

=====================================  ==========
Stage                                  Minutes
=====================================  ==========
synthesis                              1.7
floorplan and power grid               0.3
global placement                       37
detailed placement                     0.7
clock tree                             5.7
global routing                         4.8
detailed routing                       25
three ECO rounds with extractions      about 17
antenna stage                          0.2
final stage                            4.3
views                                  about 7
=====================================  ==========

Synthesis and placement repeated run 15 (the placed database is the same
file), so the tree, global routing and detailed routing repeated run 19's
figures up to the trunk rule: the tree stage read -0.22 ns (tns -2.88) and
global routing -0.61 ns (tns -57.8). Detailed routing ended with no
violation and 24 antenna nets. The flow's own figures::

    routed: setup -0.153 ns (tns -0.200), hold 0.042 ns (tns 0.000), 0 slew, 0 capacitance
    eco: 215 clock stages before the roots of 184 parts
    eco: 344 cells added, 0 removed, 481 nets to route
    routed: setup 0.027 ns (tns 0.000), hold 0.018 ns (tns 0.000), 0 slew, 0 capacitance
    eco: 42 cells added, 0 removed, 16 nets to route
    routed: setup 0.026 ns (tns 0.000), hold 0.018 ns (tns 0.000), 0 slew, 0 capacitance
    final: setup 0.026 ns, hold 0.018 ns

Clock tree
----------

``make clocks`` on the routed database at ss read ``clk_core`` at 2.925 to
3.521 ns with 0.596 ns of skew, the latest sink ``u_seq.read_row_alt[79]``
behind a part near the pin whose padding was set on estimates and whose root
net to the sequence table took 0.99 ns against the tree stage's budget of
0.72 ns. The first ECO round padded every other part up to it. On the final database, one corner a
session, insertion without derate:

====================  =================  =================  =================
Figure                ss                 tt                 ff
====================  =================  =================  =================
``clk_core``          3.140-3.544 ns     1.755-2.003 ns     1.166-1.349 ns
``clk_core`` skew     0.404 ns           0.248 ns           0.183 ns
``clk_rxa``           1.640-1.869 ns     0.916-1.035 ns     0.617-0.706 ns
``clk_rxb``           1.380-1.621 ns     0.766-0.879 ns     0.514-0.591 ns
``clk_tx``            2.491-2.769 ns     1.386-1.531 ns     0.922-1.020 ns
``clk_cfg``           1.550-1.684 ns     0.865-0.941 ns     0.576-0.630 ns
worst enable slack    7.28 ns            9.61 ns            10.56 ns
pins over 150 ps      2,136              448                266
====================  =================  =================  =================

At ss, per region::

    region      sinks   trunk    gate padding    tree    leaf       insertion  derated    skew
    queue        5473   1.407   0.358   0.416   1.078   0.285     3.141-3.544    3.721   0.403
    seq           639   0.939   0.395   1.003   0.991   0.194     3.205-3.523    3.699   0.318
    ungated      1003   0.953   0.394   1.324   0.513   0.321     3.140-3.505    3.680   0.365
    egress       2107   1.611    0.41   0.374    0.75   0.351     3.181-3.497    3.672   0.316
    buffer        865   1.582   0.416   0.557    0.69   0.224     3.181-3.470    3.643   0.289
    ingress       510   0.945    0.42   1.361   0.542   0.217     3.275-3.485    3.659   0.210
    clk_core    10597       -       -       -       -       -     3.140-3.544    3.721   0.404

Fourteen sinks are over 3.5 ns at ss, the latest 3.544 ns at
``u_queue.d_first[61]``, so ``clock_tree`` misses by 0.044 ns. The skew, the
other clocks and the enables meet their limits at every corner. The worst
slew on the clock network at tt is 374.5 ps at ``clk_core_seq_24_tree_2/A``
(run 17: 938 ps), on 448 trunk and tree pins (run 17: 513), so ``clock_slew``
misses. Padding stages: 954 for ``clk_core``, 43 for ``clk_tx``.

Sign-off
--------

The whole sign-off run that ``make signoff`` started ended::

    FAIL  record       21 of 23 items passed, 0 s
            fail excepted_endpoints: 23366, recorded as 23330 (within 0.02)
            fail power_mw: 120.3, recorded as 124.43 (within 2.49)
    SIGNOFF FAIL phoebe_ddq (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

Every other check passed: DRC, LVS, equivalence, the RTL match, gate-level
simulation, crossings, setup and hold in both modes at ss, tt and ff, clocks,
electrical limits, antennas, IR, power, coverage and the mutant bars.
``runs/signoff.csv`` held run 17's figures, which the new tree moved (power
by 3.3%, and 36 more endpoints under exceptions), and it had not been renewed
before the run. ``signoff lock`` in the project folder gives ``LOCK PASS``.

==========================  ===============  ===============  ===============
Sign-off figure             Release 1.0      Run 17           Run 20
==========================  ===============  ===============  ===============
setup slack, ss             +0.055 ns        +0.038 ns        +0.026 ns
hold slack, ff              +0.036 ns        +0.004 ns        +0.018 ns
power, workload at tt       113.77 mW        124.43 mW        120.30 mW
cell area                   878,212 um2      858,660 um2      851,661 um2
wire length                 \-               5.49 m           5.49 m
clock-pin slew, tt          129.8 ps         \-               111.6 ps
==========================  ===============  ===============  ===============

``make signoff`` ended at 13:49 after 147 minutes and exited 2, for the
sign-off verdict. The own checks passed 13 of 13, and the layout checks
passed four (``scan_shift``, ``scan_timing``, ``idle_power``,
``utilization``) and missed the three listed in ``signoff/pending``
(``clock_tree``, ``clock_slew``, ``unit_areas``).

Power
-----

``tests/power/run.sh`` on the final database: idle power is 13.82% of full
load at ss and 13.06% at ff, within 15%, so the ``idle_power`` row of run 17
(16.97%) is closed. By class, in mW:

================  ==========  ==========  ==========  ==========
Class             Idle, ss    Full, ss    Idle, ff    Full, ff
================  ==========  ==========  ==========  ==========
clock tree        7.69        46.39       10.67       65.44
padding stages    0.50        2.71        0.69        3.76
flops             2.13        19.67       2.78        28.40
other logic       0.25        8.46        0.07        10.93
standard cells    10.57       77.22       14.21       108.53
SRAM macros       2.79        23.21       2.79        23.21
================  ==========  ==========  ==========  ==========

Against run 17 the tree draws 3.2 mW less idle and 3.9 mW less at full load
at ss. In the idle window only the sequence table's regional gate runs
(16.03 MHz, for the sweep), and 32 of 2,868 local gates pulse. The figures
rest on the SRAMs' typical-only views and on a Verilator simulation of the
netlist with the kit's primitive flop models, and are estimates.

Record
------

A sign-off run with ``--record`` on run 20's final database, started beside
run 21's sign-off run, was stopped by the kernel's out-of-memory killer
(10.3 GB resident in the sign-off process, 47 GB on the machine) after 16
minutes, so ``runs/signoff.csv`` still holds run 17's figures. Renewing it
from run 20 would not serve the next release run either, since the main
branch's ECO change moves the endpoints under exceptions again (23,370 in
run 21). Two whole sign-off runs must not run side by side on this machine.
