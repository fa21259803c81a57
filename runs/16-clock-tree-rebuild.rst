Run 16: a clock tree built to a stage budget
=============================================

Run 16 rebuilds the tree step (``flow/cts.tcl``) and judges each structure at
the tree stage, on the placed database of run 15 (``4_place.odb``, RTL
``e45effd``), which stays unchanged in every trial. Each trial ran in a build
folder of its own at 3 or 4 threads and reported every part's latest sink at
ss on the flow's placement estimates, with the constraints' 5% late derate as
the flow reads them. The last trial was then given to ``make clocks``, which
judges insertion without the derate.

Cause
-----

Release 1.0 built one tree per regional gate with the tree builder and
padded every branch to the latest one. A trace of its latest branch (run 12)
showed the trunk of ``clkbuf_16`` every 600 um (2.14 ns to the egress tap),
a tree of three levels under each gate for sinks spread over 1,500 um, and
eight split stages added on one side of a branch by the slew pass. Every
other branch was padded up to it, 7,406 padding stages in all. Run 16 keeps
none of that: every cell is placed by the script, each region is split into
small parts under copies of its gate, and padding only evens out the trunk.

Trials
------

Figures are the latest sink of ``clk_core`` at ss with the derate, before
balance unless the row says otherwise.

=====  ===========================================================  ==============
Trial  Structure                                                    Latest sink
=====  ===========================================================  ==============
1      first script: trunk of ``clkbuf_16`` every 600 um, 19 parts  5.70 ns
2      trunk of two ``clkinv_16`` in parallel every 850 um          4.86 ns
3      parts of at most 600 um half perimeter (33 parts)            4.70 ns
4      parts hang on the trunk, rails only after odd inversions     4.11 ns
6      three ``clkinv_16`` in parallel                              4.09 ns
7      one ``clkinv_16`` a stage (east-most head at 2.09 ns)        4.41 ns
11     one tree level below the root                                4.06 ns
13     local gate copies drive their flops, no leaf buffer          3.89 ns
14     as 13, parts of at most 400 um (190 parts)                   3.80 ns
15     as 14, no trunk stage past the last part                     3.69 ns
17     as 15, parts behind tap buffers                              3.79 ns
20     as 15, balanced below the head                               3.19-3.76 ns
21     as 20, leaves trimmed within 0.25 ns                         3.35-3.76 ns
23     as 21, roots and tree buffers split for slew                 4.32 ns
24     one inverter a stage every 600 um with taps                  4.82 ns
25     as 21, only leaves split for slew (the flow)                 3.37-3.72 ns
=====  ===========================================================  ==============

The trunk and the part below the head each cost about half. A stage of
three parallel inverters takes 0.28 to 0.42 ns, because the timer gives
parallel drivers only part of their drive, and a part needs 1.6 ns from its
head to its flops. Balancing at the part's input slowed the trunk by 0.4 ns
(trial 19, not in the table), because the padding cells crowded the trunk
line and the legalizer spread them into long stubs on the trunk nets, so
the padding moved below the head. Splitting a root for slew loaded its head
with the siblings (trial 23, 1.0 ns of slew on the head's net), so only
leaves are split. Tap buffers and single inverters (trials 17 and 24) added a
stage more than they saved on the trunk.

Tree stage of the flow
----------------------

``make clocks DATABASE=5_1_cts.odb`` on trial 25, placement estimates,
insertion without derate::

    ss_100C_1v60, placement estimates, 5_1_cts.odb, insertion without derate

    region      sinks   trunk    gate padding    tree    leaf       insertion  derated    skew
    queue        5473   1.048   0.493   0.832   0.818   0.356     3.186-3.546    3.723   0.360
    ungated      1003   0.898   0.363   1.555   0.472   0.243     3.211-3.531    3.708   0.320
    egress       2107   1.764   0.411   0.372   0.668   0.276     3.221-3.490    3.665   0.270
    seq           639   0.897   0.403   1.356   0.657   0.222     3.247-3.536    3.712   0.289
    buffer        865   0.883   0.397   1.269   0.739   0.247     3.237-3.535    3.712   0.298
    ingress       510   1.002     0.5   1.075   0.711   0.284     3.296-3.573    3.752   0.277
    clk_core    10597       -       -       -       -       -     3.186-3.573    3.752   0.387

    padding stages: clk_core 829 clk_tx 40 clk_rxa 1

================================  ==================  ==================
Figure                            Release 1.0 tree    Trial 25 tree
================================  ==================  ==================
``clk_core`` insertion at ss      6.88-7.49 ns        3.19-3.57 ns
``clk_core`` skew, ss / tt / ff   0.62 ns at ss       0.39 / 0.24 / 0.22 ns
other clocks' skew at ss          0.40 ns at most     0.27 ns at most
padding stages                    7,406               870
regional enable slack at ss       4.56 ns at least    7.15 ns at least
clock pins over 150 ps at tt      not counted         675 (trunk 219, tree 456)
setup after the tree's repair     -0.31 ns            -0.36 ns
================================  ==================  ==================

Release 1.0's figures are ``make clocks`` on its ``5_1_cts.odb`` of run 15
with the earlier report, derate included. The tree has 190 parts of
``clk_core``, 164 of them under the five regional gates and their 159 copies
and 26 under ungated heads, with 2,214 local gate copies, 1,056 leaf buffers
and 188 leaf siblings for slew.

What is not met on estimates
----------------------------

The tree stage misses the routing gate that the plan sets (latest sink
3.3 ns, skew 0.5 ns, no clock pin over 150 ps at tt): the latest sink is
3.57 ns and 675 pins on the trunk and the root nets are over 150 ps at tt,
up to 488 ps at the third trunk stage's input. The register clock pins are
within the limit. The trunk's slew follows from the timer's model of the
parallel inverters, which gives the loads the edge of one inverter alone,
and the root nets carry up to 13 tree buffers over a part. The block was
routed anyway, since the estimate's clock wire resistance (0.35 ohm/um) is
about twice that of the trunk's met3 and met4 and the extracted figures
decide the target.

Placement by unit
-----------------

Beside the tree trials, three placements held the units in revised areas
(``PLACE_UNITS=1``, ``flow/place_units.tcl``), without the timing-driven
rounds, at 4 threads, from run 15's floorplan. Run 09's fences never
converged because the placer counts all 13 placement blockages (2.41 mm2 of
macro halos and channel mouths) against every fence, so each fence started
at a negative utilization::

    [INFO GPL-0015] Region area:                213840.000 um^2
    [INFO GPL-0017] Fixed instances area:       2413263.261 um^2
    [INFO GPL-0019] Utilization:                    -3.780 %

With the blockages lifted while the fenced placement runs, and put back
after it, every fence converged in 360 to 520 iterations. Only registers,
clock gates and pin drivers carry a module path, so each other cell joins
the unit that most of its neighbours belong to. The placer holds a group to
the box around all of its areas, so a unit with two areas is placed in that
box first and then split between its areas, each part in a rectangle of its
own, from the first pass's positions.

=======================================  ==============  =======  ===============  ==============
Figure                                   Release 1.0     a        b                c
=======================================  ==============  =======  ===============  ==============
registers and gates outside their area   4,235 (queue)   643      0                0
cells in the trunk band (y 856 to 896)   3,868           3,307    0                153
total wire, half perimeter               4,098 mm        \-       4,686 mm         7,302 mm
setup at ss after placement              -2.77 ns        \-       -11.94 ns        \-
=======================================  ==============  =======  ===============  ==============

Trial a used one fence per unit over both of its areas, so the fences
covered the trunk band and the register unit spread over ``seq2``. Trial b's
worst path runs from ``u_ingress_i.u_fifo.rd_index[0]`` to ``fr_seq[14]``
and crosses between areas five times through about 20 wire buffers, because
the cells of one logic cone joined three units by their neighbours, and
repair buffered the core reset's 5,423 loads in a chain of 20 ``buf_16``
stages (7 in release 1.0), which read -7.93 ns of recovery. Trial c let a
cell join the unit of the cells it drives. Its nets between units were
shorter, but the wide multiplexer cones moved away from their inputs and
the total wire grew by 56%, and it was stopped in repair after 52 minutes.
The flow keeps the spread placement, and the fenced one is an option of
``make place``.
