Run 28: release 1.2's tree routed ahead of the release run
==========================================================

Run 28 builds commit ``812feca`` from the tree stage on, from a copy of run
24's build folder (the placed database of releases 1.1 and 1.2), at
8 threads: ``make -o build/phoebe_ddq/4_place.odb final`` in a fresh clone,
from 04:46 to 06:47, beside the release run (run 29) and, for parts of it,
the third unit-area attempt (run 27), tree-stage trials and a CI run, with
the machine's load between 10 and 23. It is not a release run. Its tree
stage, global routing and detailed routing gave the same files as the
release run's, which ran at 12 threads (the same MD5 sums).

``make clocks`` was then run on its final database by calling
``scripts/clock_report.tcl`` once for each corner and mode with the
Makefile's variables, since the Makefile target would have rebuilt the
placement, whose constraints changed since run 24 (a first attempt through
``make clocks`` began that rebuild and was stopped).

Tree stage
----------

On the tree stage's database with placement estimates, at ss without
derate, ``clk_core`` reads 3.030 to 3.388 ns (3.557 ns derated) with 0.358 ns
of skew and 640 padding stages, against the 3.3 ns aimed for on estimates.
495 pins of 23,716 are over 0.210 ns at ss, by driving stage root 333,
rail 88 and trunk 74. The block was routed with the aim missed, as in
releases 1.0 and 1.1, because the final database is what the limits judge.

Final database
--------------

====================================  ================  ================  ================
Figure                                ss                tt                ff
====================================  ================  ================  ================
``clk_core`` insertion, no derate     3.015-3.427 ns    1.703-1.950 ns    1.138-1.318 ns
``clk_core`` insertion, derated       3.599 ns          2.047 ns          1.383 ns
``clk_core`` skew                     0.412 ns          0.246 ns          0.180 ns
other clocks' skew, at most           0.348 ns          0.146 ns          0.091 ns
worst regional enable slack           7.376 ns          9.640 ns          10.583 ns
pins over 0.210 ns (of 23,948)        457               255               116
pins over 150 ps                      1,584             380               257
worst clock network pin               612.3 ps          409.7 ps          284.2 ps
====================================  ================  ================  ================

The func and shift modes read the same slews. Every clock target of the
specification is met, with 0.073 ns left to 3.5 ns. By the class of the
driving stage, the pins over 0.210 ns at ss are root 287, rail 88,
trunk 74 and feed 8 (release 1.1: root 403, rail 88, trunk 72, tap 17,
tree 6). The worst pin moved from a tree buffer's input under a root
(561.5 ps in release 1.1) to ``clk_core_seq_24_feed_1/A``: part
``clk_core_seq_24`` had room for one feed only, which the flow then places at
the part, so the root still drives the whole wire from the trunk line to the
north edge. Feeds limited by room would do better spread along the wire.

At ss, per region::

    region      sinks   trunk    gate padding    tree    leaf       insertion  derated    skew
    queue        5473   1.512   0.429   0.217   0.943   0.318     3.043-3.418    3.589   0.376
    seq           639   0.939   0.399   0.521   0.297   1.272     3.015-3.427    3.599   0.412
    ungated      1003   1.335    0.27   1.021   0.514   0.258     3.063-3.398    3.568   0.335
    egress       2107   1.603   0.417   0.403   0.712   0.267     3.167-3.401    3.571   0.234
    buffer        865   1.555    0.41   0.717   0.497   0.218     3.086-3.397    3.567   0.311
    ingress       510   1.347   0.327   0.547   0.284   0.864     3.162-3.368    3.537   0.206
    clk_core    10597       -       -       -       -       -     3.015-3.427    3.599   0.412

The ECO rounds took 3 padding stages off 3 parts and put 119 stages before
the roots of 119 parts in the first round (``eco: clk_core latest part
3.584 ns at ss``, derated), and left no antenna net after the third.
