Closure round: RTL, placement by unit, clock tree and routing
=============================================================

Runs: trial stages on run 08's netlist in build folders of their own (global
placement with fences, global placement with units moved into their areas,
the new tree step, the new global route, the ECO stage on run 08's routed
database), then ``make place`` on the RTL of commit ``c2d64dd`` at 12 threads
in a clean clone (run 09), and three placements of that netlist side by side
on five cores each (run 09 b, c and d). No run of this round was routed.

RTL round
---------

Run 08's worst paths ran 40 to 50 cells from the cell writer's lane choice to
the banks' ``addr0`` pins and the egress in-flight counts. The writer's bank
and link writes now leave flops one cycle after the grant, the arbiters pick
by fixed indices, and the egress registers the writer's progress and splits
its in-flight update. Ring-to-ring forwarding stays at 12 core cycles.

The sequence table reads an alternative index on port 1 of ``seq0`` to
``seq2`` in the same cycle as the primary index on port 0, so a second source
on a live entry is tracked without a cycle more on the ring path. The window
grew from 14 to 18 numbers by storing ``sa[47:9]`` and an alternative bit,
which covers a stated skew of 11,424 ns between the two copies of a frame.
The change was reviewed against the requirements and the changed plan alone
(eight findings, in ``doc/design_review.rst``), and both Murphi models were run
again with two candidates. ``hash_pair`` and ``late_copy`` pass with their
next harder cases (three sources on the same candidates, a copy at the stated
skew and one beyond it) and left ``signoff/pending``.

The three faults listed late in the design review each have a bench run
(``limit_exact``, ``no_buffer_both``, ``collision_ageing``) that failed on the
frozen RTL and passes now. A new reset test from the specification
(``tests/resets``) found three more faults: register read data cleared by a
core reset before the register port had taken it, ``TX_FRAMES`` counted
before the copy had left the port, and a descriptor prefetch of four that
three lanes could empty in three cycles. All three were fixed. One check
still fails, because a copy that ``rst_tx_n`` cuts with its last word already
in the egress FIFO is counted twice in ``TX_ABORT``, and it is listed.

Placement by unit
-----------------

Global placement with exclusive fences for the units did not converge. The
placer counted every macro against every fence and started each fence at a
negative utilization::

    [INFO GPL-0015] Region area:                214500.000 um^2
    [INFO GPL-0017] Fixed instances area:       2390306.243 um^2
    [INFO GPL-0019] Utilization:                    -3.268 %
         1700 |   1.0905 |  7.777084e+06 |   +0.00% |  4.81e+22 |  (ingress)

Its overflow stayed above 1.0 after 1,700 iterations, so the run was stopped.
Global placement then ran without fences at the channel's own density (0.187
plus 0.10), and each unit's cells were moved into its area afterwards. Fences
kept for legalization boxed in repair buffers between two fences or between a
fence and the core edge (``DPL-0036`` on a port buffer of ``rst_core_n``), and
with those buffers joined to their nearest fence the legalizer crashed in
``checkPadding``, so legalization runs without fences.

Run 09 spread each unit over its area by rank in x and in y. That keeps the
order of the cells along each axis but not their neighbours, and the queue
manager's free-cell map came apart::

    5    0.05    0.45    1.01    1.01 v u_queue.u_cell_map.first_group[1]$_DFF_PN0_/Q
    1    0.05    1.62    1.48    4.46 ^ _056718_/Y (sky130_fd_sc_hd__a22oi_1)
    3    0.09    2.86    2.70   14.83 ^ _056899_/Y (sky130_fd_sc_hd__o21bai_1)
                                 26.66   data arrival time
                                -15.24   slack (VIOLATED)

Run 09 b mapped each unit's placed box linearly onto its area instead, which
keeps the neighbours. The units had spread over 1.1 to 2.7 mm of the channel
(the queue manager over 2,743 x 767 um), so the map squeezed them and
stretched every wire between units. Run 09 c is the spread placement without
any move, and run 09 d the clustered placement of run 08 (density 0.55):

==========================  ===========  ===========  ===========  ===========
Placement, RTL c2d64dd      09 rank      09 b linear  09 c spread  09 d 0.55
==========================  ===========  ===========  ===========  ===========
WNS at ss before the tree   -15.24 ns    -27.89 ns    -10.56 ns    -13.61 ns
TNS                         -8,390       -22,397      -1,424       -1,795
legalization, mean move     7.0 um       18.6 um      0.9 um       1.3 um
==========================  ===========  ===========  ===========  ===========

The flow keeps 09 c's placement. The floorplan check now measures the units
against their areas as a layout check of its own, and the miss is listed:
in 09 c, 4,132 of the queue manager's 5,463 registers and gates lie outside
its area, and similar shares of every other unit.

In 09 c and 09 d the worst paths end in the queue manager's descriptor free
map (``u_queue.u_desc_map.queue``) and its descriptor choice
(``u_queue.choice_desc``), after the prefetch grew from four to eight entries
in the RTL round (09 b's worst ends in the register counters, -24.26 ns, and
the map follows at -22.71 ns). The map's pop count
comes from the link decision in the same cycle, through the queue's refill
index, so the RTL round's target of -0.64 ns at placement is missed by about
10 ns on that path. The writer and egress paths of run 08 are no longer among
the worst.

Run 09 c went on through the tree step and global routing in its own
folder, to judge the flow's later stages on the new netlist::

    clock padding stages: 4970
    worst slack max -6.03            (after the tree and its repair)
    met1            826112        314854           38.11%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 6932678 um
    [INFO ANT-0002] Found 0 net violations.
    worst slack max -6.40            (after global routing and its repair)

Global routing had no overflow and left no antenna net, with 6.93 m of wire
against run 08's 5.24 m, since the spread placement lengthens the nets
between units. Setup is missed by 6.40 ns (TNS -1,704.8 ns) on the descriptor
free-map path, and hold is met (+0.03 ns). The tree padded every group of
``clk_core`` to 6.69 ns, the latest group of the queue manager's local gates.
Detailed routing was not started, since the setup miss needs an RTL change
first.

``make clocks`` on run 09 c's tree (placement estimates, ``DATABASE`` set to
its ``5_1_cts.odb``) fails at ss on insertion and at tt on slew, and meets
the skew limits and every enable setup::

    ss_100C_1v60, placement estimates, 5_1_cts.odb
    branch      sinks     trunk    gate    tree   local    leaf      leaf_range       insertion    skew
    ingress       518     0.925   0.361   5.589       -       -     5.679-5.950     6.605-6.875   0.271
    queue        5412     1.423   0.424   5.075    0.52   2.045     5.112-5.499     6.535-6.922   0.387
    egress       2134     2.337   0.359   4.173   0.478   0.758     4.209-4.532     6.547-6.869   0.323
    clk_core    10628         -       -       -       -       -               -     6.535-6.922   0.387
    clk_tx        594     5.082-5.319   0.237
    enable ingress  setup slack   4.661 ns
    clock pin slew: worst 379.4 ps at u_seq.u_seq0.u_macro/clk0, 773 of 28288 pins over 150 ps   (tt)

The tree column includes the padding that lifts every group to the latest one
(4,970 stages), so the regions' own trees are shorter than it shows. The SRAM
clock pins rest on the typical-only macro views, so these figures are
estimates.

Read data leaves each SRAM after the falling edge of its clock. The
registers behind each ``dout`` pin (``rd_data``, ``lk_data``, ``read_row`` and
``read_row_alt``) and the cells between are found from the pin and placed in a
column outside the halo before global placement, which then places the logic
around them.

Clock tree
----------

The tree step was rebuilt on run 08's placement (the stage budget is in the
clock-tree section of ``doc/plan.rst``). Every clock port drives a
``clkbuf_16`` at its pin, each regional gate stands on the trunk above the
middle of its loads with its enable flop beside it, and drives only up to
three branch buffers beside it. A local gate whose flops span more than
240 um is copied per cluster of its flops, and after the tree a clock cell
whose loads see more than the sizing limit is sized up or has its loads split.

==========================================  ===============  ===============
Figure, run 08's placement                  Run 08 (final)   New tree step
==========================================  ===============  ===============
wires                                       extracted        estimates
clk_core insertion, ss                      4.71-5.82 ns     5.42-5.86 ns
clk_core skew, ss / tt / ff                 1.10/0.67/0.43   0.44/0.27/0.20
clk_tx skew, ss                             0.27 ns          0.29 ns
worst enable setup slack, ss                6.84 ns          5.94 ns
clock pins over 150 ps at tt                3,777            634
worst clock-pin slew, tt                    1,165 ps         211 ps
padding stages                              2,339            3,083
==========================================  ===============  ===============

Skew and slew came down, insertion did not. At ss a ``clkbuf_16`` stage costs
0.40 to 0.55 ns and a gate 0.45 to 0.6 ns. The trunk to the east gates takes
four stages (2.0 ns) and the regional trees 1.8 to 2.0 ns, so the 3.5 ns limit
is missed by about 2 ns before any local gate. Tried and dropped: local gates
driving their flops directly (1,117 copies, queue latency 5.21 to 5.12 ns, 301
gates over the slew limit), a 0.28 ns slew target given to the tree builder
(deeper trees, 5.72 to 6.17 ns), and a second tree-builder call with wider
clusters (``CTS-0065``). A 600 um trunk pitch with a 0.25 ns sizing limit cut
the pins over the limit at tt to 407 and added 0.55 ns of insertion, and it
is what the flow builds.

Routing and the ECO stage
-------------------------

Run 08's antenna nets were mostly long runs that global routing had laid on
met1 and met3 under a flat adjustment of 0.15, and nets that timing repair
rebuffered after the diodes. Global routing now sets 0.3, 0.25, 0.15 and 0.15
on met1 to met4 (only in its own stage), repairs timing first and adds diodes
last. On run 08's tree this left 0 antenna nets on the global routes (24
before) and 72,619 violations after the first detailed pass (92,944).
Adjustments of 0.6, 0.45, 0.2 and 0.15 stopped with ``GRT-0116`` and 1,338
overflow in the dense middle of run 08's placement.

``DRT-1231`` is not caused by an ECO's edits. ``detailed_route
-no_pin_access`` on run 08's routed database with nothing changed stops on
``u_queue.job_count[2]/RESET_B``, whose met1 wire ends where none of the pin's
stored access points lies. ``DRT-1010`` was not reproduced: in-session
extraction rewrites each wire as one path and drops the router's 7,616 patch
rectangles, so extraction stays in its own session. The ECO stage now routes
only the nets whose pins changed and, when the router names a pin without
access, removes that net's wires and routes again. On run 08's database its
first route passed the failing pin after one retry and was stopped at 90% of
its first pass (9,593 violations) when the trial ended, so its time is not
known.

Run 10
------

The queue manager then compares the usage for every cell count that the
current leave can add and lets the leave select the result, registers the
linked copy's cells with the decision, and the descriptor free map forms its
next state for each pop count (commit ``5b81f2f``). Without wires at ss the
path fell from 15.73 to 12.98 ns (55 to 50 cells). ``make place`` on that RTL
in a clean clone (run 10, the flow of run 09 c) reads::

    worst slack max -8.39
    tns max -1138.06
    u_queue.u_desc_map.map[43]$_DFF_PN1_/D (sky130_fd_sc_hd__sdfstp_1)   11.96   20.35   -8.39 (VIOLATED)

The same free map is still the worst endpoint, now reached from the choice of
the closing lane through that lane's cell count, the limit adder and the link
decision. The next step is to form the limit sums from flops for each lane and
let the lane choice select after the compare. The bench (19 of 19), coverage,
the unit benches and the latency script pass on this RTL, and mutants stay at
24 of 30.

``make route_global`` then took run 10 through the tree and global routing::

    clock padding stages: 6206
    worst slack max -3.58            (after the tree and its repair)
    met1            826051        310211           37.55%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 6842999 um
    global route: 0 antenna nets
    worst slack max -3.77            (after global routing, TNS -1,292.4 ns, hold +0.01 ns)
    u_queue.g_pointer[62].u_prev_gate.u_cell/GATE (sky130_fd_sc_hd__sdlclkp_4)   16.43   20.20   -3.77 (VIOLATED)

The worst endpoints after the tree are the queue manager's pointer gate
enables and its descriptor free count. Detailed routing was not started.
