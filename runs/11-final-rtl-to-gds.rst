Run 11: the last RTL round to GDS
=================================

Run 11 is ``make route_global`` at 12 threads in a clean clone of commit
``02daa05``, followed in the same clone by ``make signoff`` after the clone
was moved to commit ``82e9753``. The commits between them change the bench,
``design.json`` and the pending list only, so ``make`` ran synthesis again,
found the netlist unchanged and went on from detailed routing.

RTL round
---------

Run 10's global route missed setup at ss by 3.77 ns, with 837 of 1,199 failing
endpoints in the queue manager. Three classes made most of it: the close
choice through the frame's cell count, the limit adders and the link decision
into the descriptor free map, ``ev_lane`` through the interlink descriptor and
the pointer arrays into the 128 pointer gate enables, and the sequence
engine's c3 entry behind its alternative bit. Commit ``41a74b9`` took the
multiplexers off the front of each: the limit compares are formed for every
lane the choice can take, the descriptor map pops the previous decision's
links and offers the heads behind them, the unlink target is registered
one-hot with the decision, the port usage update selects among sums formed
from flops, and the forward flags of the sequence engine are registered after
the candidate choice. With no wires at ss the worst path into the queue
manager went from -0.74 ns to +1.89 ns (``sta`` on the synthesized netlist, no
wire load).

Commit ``e45effd`` fixed the egress abort counts that the reset test had
found. A transmit reset now owes one ``TX_ABORT`` for every unsent copy in
the egress FIFO except the copy in service, which its abort counts, and a
copy that was already reported sent is not counted again. The egress unit
bench gained the held-copy cases, which fail on the previous RTL.

Synthesis gives 69,532 cells. The bench passes 19 of 19 runs, the line rate
is 100% and ring-to-ring forwarding takes 12 core cycles. ``tests/resets``
passes 48 of 48 checks.

Placement, tree and global route
--------------------------------

======================================  ===========  ===========
Figure at ss                            Run 10       Run 11
======================================  ===========  ===========
placement, worst slack (ideal clocks)   -8.39 ns     -2.77 ns
placement, total negative slack         -1,138.1 ns  -178.8 ns
after the tree and its repair           -3.58 ns     -0.31 ns
after global routing                    -3.77 ns     -0.81 ns
total negative slack at global route    -1,292.4 ns  -109.7 ns
hold at global route                    +0.01 ns     +0.03 ns
clock padding stages                    6,206        7,406
global route overflow                   0            0
antenna nets on the global routes       0            0
======================================  ===========  ===========

At placement the worst paths still run from ``link_cells`` through the
ripple adders of the limit compare to the link decision (``link_desc``,
``desc_short``). After global routing the worst endpoints are the sequence
engine's c3 entry (-0.81 ns), ``room_ok`` (-0.71 ns), the head length
registers (-0.63 ns), a pointer gate enable (-0.55 ns) and the copy counts
(-0.53 ns). Detailed routing was started from there, since the ECO stage
repairs setup on the extracted wires.

The tree step now sizes clock drivers to 0.20 ns at ss in up to five rounds
(commit ``c842322``). On the tree's placement estimates the clock pins over
150 ps at tt fell from 773 (run 09 c) to 21. Of the nine drivers left, five
drive one SRAM clock pin each over 400 to 870 um of wire, because the slew
pass placed its buffer halfway to the macro's centre and the legalizer moved
it off the macro. The ECO stage buffers those wires along the line to the pin
itself. The other four are trunk buffers at 160 to 174 ps, whose loads are
tree cells and not registers.

The clock report on the tree's placement estimates (``scripts/clock_report.tcl``
on ``5_1_cts.odb``) gives, at ss::

    branch      sinks     trunk    gate    tree   local    leaf      leaf_range       insertion    skew
    ingress       512     0.931   0.364   5.948       -       -     5.945-6.312     6.875-7.243   0.367
    queue        5489     1.425   0.411   5.378   0.493    2.31     5.452-6.069     6.877-7.494   0.617
    egress       2153     2.329   0.357   4.558   0.439   1.098     4.570-4.915     6.899-7.244   0.345
    clk_core    10707         -       -       -       -       -               -     6.875-7.494   0.618
    enable ingress  setup slack   4.371 ns

Insertion stays near twice the 3.5 ns target. Before padding, the latest
group is in the queue manager's local-gate branch (7.04 ns mean): the tree
from the queue gate to about 400 local gates and their copies, the local gate
itself and the small tree under it. Every other branch is padded up to it.

Detailed route and the ECO stage
--------------------------------

Detailed routing ended its first pass with 36,763 violations (run 08: 72,619)
and reached none in the 6th iteration. Antenna checking then found 143 nets,
642 diodes went into free sites with every other cell locked, and the second
route ended clean with 17 antenna nets left, all in about 50 minutes at 12
threads.

The ECO stage read the routed wires extracted in a session of their own::

    routed: setup -0.447 ns (tns -2.112), hold 0.034 ns (tns 0.000), 3 slew, 0 capacitance
    eco: 16 SRAM clock pins over 0.20 ns at ss
    eco: 10 buffers on SRAM clock wires
    eco: 194 cells added, 0 removed, 195 nets to route
    eco: 5 antenna nets after the round

Setup at ss after extraction was 0.36 ns better than the estimate at global
route (-0.81 ns), so the estimates at this stage err on the safe side by about
that much. The round resized 8 cells, added 47 hold buffers, 10 buffers on
SRAM clock wires and 137 diodes, and routed only the 195 changed nets, with
five retries for ``DRT-1231`` on reset pins of untouched nets. The final
stage then read hold at -0.258 ns on ``u_seq.u_seq0.u_macro/din0``: the
SRAM clock buffers' nets had no parasitics in the ECO session, so the hold
repair saw those macros clocked too early. The ECO stage now runs a second
round on the first round's wires extracted afresh (commit ``b909b0c``)::

    routed: setup -0.037 ns (tns -0.102), hold -0.258 ns (tns -1.480), 0 slew, 0 capacitance
    eco: 65 cells added, 0 removed, 43 nets to route
    eco: 0 antenna nets after the round
    final: setup 0.002 ns, hold 0.029 ns

First sign-off and its fixes
----------------------------

The first whole ``signoff run`` on this database could not read the final
netlist. The tree step gives each local gate copy's clock net the copy's own
name (and one branch buffer its net's name), which a Verilog netlist cannot
hold::

    ERROR: Cannot add cell `\gclk_buffer_flops' because a signal with the same name was already created

So ``rtl``, ``structure``, ``equiv``, ``crossings``, ``gatesim``, ``power``
and ``ir`` stopped, ``parasitics`` found 136 nets without parasitics (the same
names), and the scan shift and idle power scripts could not build their
benches. The final stage now renames the 148 nets that share a cell's name
(commit ``371a1d4``). The checks that did run passed setup and hold in both
modes at ss, tt and ff, the clock check (clock-pin slew at tt and port
register spread at every corner), antennas, the grid, macros, placement,
constraints and exceptions. ``electrical`` failed on the 27 port-1 address
pins of ``seq0`` to ``seq2`` (0.19 ns at ss against the SRAM view's 0.04 ns,
the pins that the alternative index added and that the configuration did not
yet hold to the design's limit, as it does ``addr0``) and on ``scan_in[0]``
and ``scan_in[5]``, which reach their first flop with no buffer because the
chains are stitched after the ports are buffered. The configuration now
lists the port-1 address pins, and the ECO stage buffers such scan inputs
(commit ``e5bf14b``). Run 11 b is ``make signoff`` in a fresh clone of that
commit into which run 11's build folder was copied, so ``make`` found every
stage up to detailed routing unchanged by content and started at the ECO
stage.

Run 11 b
--------

The two ECO rounds gave the same first round as before and then::

    routed: setup -0.013 ns (tns -0.013), hold -0.258 ns (tns -1.480), 0 slew, 0 capacitance
    eco: 76 cells added, 0 removed, 42 nets to route
    eco: 0 antenna nets after the round
    final: setup 0.038 ns, hold 0.042 ns

The whole sign-off run that ``make signoff`` started passed 27 checks, DRC,
LVS, equivalence, the RTL match, gate-level simulation, crossings, antennas,
IR and electrical among them, with the mutant bar open as listed. It ended
``SIGNOFF FAIL`` on ``record`` alone, since ``runs/signoff.csv`` still held run
08's figures (setup -0.924 ns, 66,633 cells). A second
whole run on the same database with ``--record`` (40 minutes) wrote
``runs/signoff.csv`` anew and ended::

    SIGNOFF OPEN phoebe_ddq (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` is not applicable in a clone outside the project's own folder;
``signoff lock`` run in the project's folder gave ``LOCK PASS``.

==================================  ===============================
Figure (sign-off, run 11 b)         Value
==================================  ===============================
setup, func, ss                     +0.038 ns
hold, func and shift, ff            +0.042 ns
setup, shift, ss                    +9.256 ns
clock-pin slew at tt (registers)    122.1 ps
port registers about their mean     207 ps
clk_core latency (mean, ss)         6.47 ns
synthesized cells                   69,524
placed cells, utilization           95,799, 51.5%
wire length                         5.51 m
DRC, router violations              0, 0
IR drop                             0.053% (estimate)
power, workload                     114.2 mW (estimate)
line and branch coverage            99.1%, 97.1%
mutants, all and control            24 of 30, 15 of 20
==================================  ===============================

The own checks passed on this database, except the two that stay listed:
``clock_tree`` (``make clocks``: insertion 6.52 to 7.63 ns at ss, skew 1.11 ns
across the regions at ss and 0.66 ns at tt) and ``unit_areas``. The scan shift
simulation through every chain, the scan-input timing of every chain and
the utilization check passed. Idle power, on the final netlist with activity from simulation, is 13.34% of
full load at ss and 12.67% at ff (standard cells, 9.51 mW against 71.28 mW
at ss), up from run 08's 10.57%. Where the difference arises was not
analysed.

The SRAM clock buffers that the ECO stage adds brought every register clock
pin within 150 ps at tt, but they clock the sequence table's macros up to
0.6 ns after the latest other sinks, which took the skew across the regions from
0.62 ns on the tree's estimates to 1.11 ns at ss. Neither the insertion
delay nor this skew is judged by the sign-off command. The tree step's
aim at a macro's centre, which causes those wires, and its net names, which
the final stage renames, are mended after the fact and not at their cause.
