Run 33: wider trunk stages and inverter-pair roots, tree-stage trials
=====================================================================

The simulation of the parallel-driver nets (``scripts/clock_spice.py``) reads
every trunk net and rail of release 1.2 over 0.210 ns at ss once calibrated,
and the review of the clock tree section proposed an inverter pair in place of
a root that keeps its wire. Run 33 tried both on the tree stage, with the flow
of commit ``6efbe6e`` (run 32's) and release 1.2's placement, at 3 threads, and
read each tree database with ``scripts/clock_report.tcl`` at ss in functional
mode on placement estimates, the parallel nets by the calibrated simulation.
None of them is in the flow.

- r4 and r6: four and six ``clkinv_16`` in parallel in every ``clk_core``
  trunk stage and rail (``trunk_parallel``), three in the flow.
- p1: the 29 parts whose feeds cost more than their room get a ``clkinv_8``
  in place of the ``clkbuf_16`` root and a ``clkinv_16`` 35% of the way along
  the wire, which drives the tree buffers.
- p2: every root over 0.18 ns gets that pair instead of feeds (136 parts).
- p3 and p4: p1 with the ``clkinv_16`` halfway along the wire, and p3 with a
  ``clkinv_16`` in place of the ``clkinv_8``.

==========  ===============  ======  ==============  ==================  =====================
Tree        ``clk_core``     Skew    Pins over       Parallel-net pins   Over the limit by
            at ss, ns        (ns)    0.210 ns at ss  over, simulated     driving stage
==========  ===============  ======  ==============  ==================  =====================
run 32      3.030-3.433      0.404   401             not read            root 224, rail 88,
                                                                         trunk 74, feed 15
r4          3.089-3.477      0.388   411             142 of 176          root 238, trunk 79,
                                                                         rail 79, feed 15
r6          3.250-3.610      0.360   370             65 of 198           root 272, trunk 77,
                                                                         feed 15, rail 6
p1          3.033-3.433      0.400   308             162 of 165          rail 91, trunk 86,
                                                                         feed 77, root 54
p3          3.033-3.433      0.401   315             162 of 165          rail 91, trunk 86,
                                                                         feed 72, root 66
p4          3.033-3.433      0.400   353             159 of 165          rail 91, trunk 83,
                                                                         feed 67, head 54,
                                                                         root 54, padding 4
==========  ===============  ======  ==============  ==================  =====================

Run 32's tree stage was read before the simulation was part of the report, so
its total counts the trunk and rail pins by the timer. More inverters a stage
cut the simulated pins over the limit but not to zero, and made the trunk
slower (six inverters a stage put the latest sink 0.18 ns later, with the
worst simulated slew 364 ps at ``clk_core_trunk_3_0/A``, whose stage now
carries six inverter inputs more).

The inverter pair of p1 left the latest sink where it was and brought the
pins over the limit on root and feed nets from 239 to 131. Its ``clkinv_16``
stage is still over on the longest wires (a share of 35% leaves it 65% of the
wire and the tree buffers). Halfway along the wire (p3) the root went over
more often than the second stage gained, and a ``clkinv_16`` first (p4) put
its heads over the limit, since it loads them three times as much. p2
gave a database that the clock report could not read: the report times a
part's stages on the rising edge at the pin and found no clock at
``clk_core_egress_13_feed_1/A``, which lies behind an inverter of the part.
The report needs a change before inverting stages inside a part can be
judged, so p2 was not judged.

The pair needs a routed build and a renewed record before it can be part of a
release, and neither fitted before release 1.3's release run.
