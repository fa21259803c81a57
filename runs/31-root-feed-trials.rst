Run 31: root feeds along the wire, tree-stage trials
=====================================================

Release 1.2 leaves 287 clock pins over 0.210 ns at ss on root nets. A root
whose loads were over 0.18 ns got feeds only where its part had room at a flat
0.35 ns a feed, and a single feed stood at the part, so the root still drove
the whole wire. Run 31 places the feeds along the wire instead and measures
what they cost.

Each trial ran the tree stage (``flow/cts.tcl`` up to ``5_1_cts_tree.odb``,
without timing repair) at 4 threads on release 1.2's placed database, whose
MD5 sum the detailed placement with the flow's don't-use list repeated. Each
tree database was read by ``scripts/clock_report.tcl`` at ss and tt in
functional mode on placement estimates, with STA's slew at every pin (the
simulation of the parallel-driver nets came later). Release 1.2's own tree
database (run 29) is the baseline.

Trials
------

- t1: feeds spaced evenly at ``i/(n+1)`` of the wire, one more each round while
  the root or any feed was over 0.18 ns. 198 feeds on 136 parts. The parts of
  the sequence tables lie north of the north SRAM row, so their feeds could
  not stand on the macros, the stage across the macro stayed over the limit
  and the rounds took those parts to six feeds and 1.07 ns later. Not judged.
- t2: one feed for every 400 um after the first, no rounds. A part whose feeds
  cost more than its room kept none, and its head and root moved toward the
  part so that the root drove at most 300 um (16 parts).
- t3: t2 without the move. 107 parts kept 114 feeds, 29 kept their root wire.
- t4: t3, keeping feeds only where the cost was 0.05 ns below the room. 95
  parts kept 102 feeds, 41 kept their root wire.

=========  ===============  ======  ==============  ====================  ===============
Database   ``clk_core``     Skew    Pins over       Over 0.210 ns, root   Pins over
           at ss, ns        (ns)    0.210 ns at ss  nets                  150 ps at tt
=========  ===============  ======  ==============  ====================  ===============
1.2        3.030-3.388      0.358   495             333                   450
t2         3.036-3.570      0.534   406             211                   353
t3         3.030-3.433      0.404   401             224                   371
t4         3.030-3.433      0.404   461             284                   425
=========  ===============  ======  ==============  ====================  ===============

A feed cost its part 0.19 to 0.27 ns at ss on estimates (t3: 0.21 ns for the
typical 300 to 500 um wire, 0.43 ns for two feeds), since a ``clkbuf_16``
takes about 0.2 ns at ss and the clock wire that it cuts in two is cheap in
delay. A feed therefore fits only a part with that much room, and the 29
latest parts keep their root wire. The moves of t2 hung the heads on stubs
of the trunk, rail and tap nets, which put 816.7 ps on
``clk_core_seq_32_gate/CLK`` and made the latest sink 0.18 ns later. In t3
and t4 the latest sink moved from 3.388 to 3.433 ns in the same part,
``clk_core_buffer_4``, whose second balance round padded it past the target
(0.21 ns past it by the tree stage's own measure and 0.045 ns past the
latest part by the report's). The 0.05 ns margin of t4 left that in place and
cost 60 pins, so t3's rule went into commit ``6efbe6e`` and was routed in
run 32, which missed setup, and release 1.3 keeps release 1.2's rule.

The rails (88 pins) and trunk nets (74) are the same in every trial. The run
did not try the budget's other ways of making room, such as a faster trunk.
