Idle gating and the second back-end pass
========================================

Run: ``make final`` with 6 threads on the RTL of commit ``798a2cc`` (RTL
freeze) and the flow of commit ``a760c65``, in a build folder of its own. It
was stopped in the first antenna round after detailed routing, so it wrote no
final database or GDS.

Idle power
----------

The idle-power check (``tests/power/run.sh``) on the placement of run 06 read
31.5% of full load at ss against the limit of 15%. Its per-clock breakdown
showed two causes. Every sweep visit opened all five regional gates, because
the sequence engine's busy level, which includes its sweep work, entered the
shared enable. The 912 words of the three ingress FIFOs ran on free receive
clocks. The engine now exports a second busy level for frame lookups alone,
which is the one the other regions see, and every FIFO's words sit behind a
local gate opened by a push. The testbench (19 of 19 items), the unit benches
and the own scripts pass on the new RTL, and the mutant figures are unchanged
(23 of 30 over all modules, which stays listed, and 14 of 20 in control logic).

====================  ==============  ==============
Placed design         Run 06          Run 07
====================  ==============  ==============
idle, ss              7.47 mW         not recorded
full load, ss         23.73 mW        not recorded
idle over full, ss    31.5%           9.73%
idle over full, ff    33.9%           7.63%
====================  ==============  ==============

Both figures come from placement parasitics, before the clock tree, and from
the SRAMs' typical-only models, so they are estimates. The check still fails
on run 07's placement, because the unbuffered gated clock nets are analysed
below the clock frequency (``u_clocks.u_gate_queue.u_cell/GCLK`` at 45 MHz
for 78 MHz) until the tree is built.

Flow changes
------------

The floorplan keeps the starting utilization at 46.0% (44.6% in run 06) by
fitting the core's width to the row count chosen for the macro edges. SRAM pin
drivers are moved beside their pins, and nets over 1.2 mm get repeaters after
stitching. The other four clocks are balanced at their sink groups as well,
since their FIFO words now sit behind gates.

====================================  ==============  ==============
Figure                                Run 06          Run 07
====================================  ==============  ==============
starting utilization                  44.6%           46.0%
setup after placement, ss             +0.58 ns        +0.40 ns
clk_core latest group, no padding     3.51 ns         3.68 ns
padding stages                        1,065           1,570
setup after the tree, ss              +0.45 ns        +0.10 ns
global route overflow                 0               0
setup after global route, ss          -0.04 ns        -0.00 ns
hold after global route               +0.10 ns        +0.08 ns
antenna nets after global route       8               2
detailed route violations, end        0               0
antenna nets after detailed route     281             50
====================================  ==============  ==============

Timing is from estimated wires at each stage. Utilization after global
routing, with the tree and repair buffers, is 47.3%
(``scripts/utilization.py`` counts cells without taps, fill and decap).

Not reached
-----------

Run 06 was stopped in its second antenna round, and its build folder was
then taken over by the new RTL, so neither run has a routed and repaired
database, extracted timing, a GDS, the clock report on the final tree, the
scan shift simulation on the final netlist, IR drop or a sign-off run of the
layout. The scan shift simulation passes on run 06's placed netlist (8
chains, 11,516 flops). Each antenna round reran detailed routing for 20 to 60
minutes at 6 threads, which is where both runs ran out of time.
