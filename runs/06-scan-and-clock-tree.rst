Scan chains, clock tree balance and routing
===========================================

Run: ``make final`` with 6 threads on the RTL of commit ``60170b4`` (the
placement of run 05) and the flow of commit ``36051e0``, which stitches the
scan chains in detailed placement and balances the clock tree at its sink
groups.

Scan
----

The eight chains are stitched by location before legalization, clk_core's
flops in four slabs of equal count from west to east and each of the other
clocks in one chain, each walked in 20 um strips::

    scan chain 0: 2530 flops, first u_writer.g_lane[1].u_lane.op_data[13]
    scan chain 4: 368 flops, first u_ingress_a.u_fifo.storage[12][5]
    scan chain 7: 86 flops, first req_data[13], last cfg_rdata[11]

The first tree run then spent its hold repair on ``scan_en``, whose input delay
was timed against every flop's ``SCE`` pin (-2.117 ns on
``u_ingress_b.u_fifo.u_wr_code_sync.stage1[4]``). Both test ports are held by
case analysis in every sign-off mode, so the back-end stages now leave their
own transitions untimed.

Clock tree
----------

After the tree builder, the sink groups of clk_core (the sinks that share a
driving net) spread from 2.65 to 3.60 ns at ss. The SRAM clock pins came
0.5 to 0.7 ns early and the registers behind the queue manager's local gates
latest, two tree levels deeper than the registers on the regional tree::

    ('queue', 'local')   3648 sinks  3.342  3.489  3.603 ns
    ('seq', 'sram')         3 sinks  2.673  2.689  2.702 ns

The tree script now removes the root buffer that the builder places below
each local gate when it drives four leaf buffers or fewer (301 removed),
pads each branch at its pin until its latest group reaches the target, and
then pads every group ahead of its own driver until its mean latency does.
The target is the latest group's mean, 3.51 ns here, above the 3.2 ns aimed at.

========================  =================  ==================
clk_core at ss            Before balancing   After
========================  =================  ==================
group means               2.65 to 3.60 ns    3.39 to 3.66 ns
SRAM clock pins           2.67 to 2.98 ns    3.48 to 3.90 ns
padding stages            0                  1,065
========================  =================  ==================

The figures are from placement parasitics. One SRAM group (``u_bank1``)
overshot to 3.90 ns because its first stage, a buffer of its own, is slower
than the 0.17 ns guessed. The insertion limit of 3.5 ns is missed by the
queue manager's local-gate registers, which are already at 3.5 ns with no
padding.

Routing
-------

Global routing had no overflow (met1 19.5%, met2 18.0%, met3 13.7%, met4
7.1%) and -0.04 ns of setup at ss on estimated wires. Eight nets still broke
the antenna rule after five repair rounds. Two causes showed in them, and both
are fixed in the flow for the next run:

- ``scan_in[3]`` ran 2.4 mm unbuffered from its pin, west of the bank row, to
  the first flop of the easternmost slab. Nets over 1.2 mm now get repeaters
  after stitching.
- The strong inverter that drives ``u_link``'s ``addr0[4]`` stood 700 um from
  the pin, at its own driver. Every SRAM pin driver is now moved beside its pin
  before legalization, as the SRAM wrappers intend.

Detailed routing reached 0 violations after 11 iterations (84,117 after the
first). The router's result then had 281 antenna violations, and repair left
10 for the next routing round. That round reran detailed routing for about an
hour and left 3, and the run was stopped in the round after it. Its build
folder was then rebuilt for the new RTL, so no routed database of this run is
kept.
