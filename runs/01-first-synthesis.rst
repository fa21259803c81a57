First synthesis and FIFO depth
==============================

Run: ``make synth`` on the complete RTL at ``FIFO_DEPTH`` 32, Yosys at the
ss_100C_1v60 corner.

The netlist had 82,701 cells and 13,253 flops, against the 35,000 cells of the
estimate::

    82701  6.4E+05 cells
     6163  1.54E+05  sky130_fd_sc_hd__dfrtp_1
     6657  1.33E+05  sky130_fd_sc_hd__dfxtp_1

The queue manager alone held 5,202 flops, most of them in the 64 descriptors
and the 256 two-bit copy counts. Each step of 8 words in ``FIFO_DEPTH`` moves
about 1,800 cells across the six FIFOs, so no depth in the allowed range brings
the total near 35,000. The depth was set to 16, the nearest, and the unit
benches and all twelve testbench runs were repeated at that depth. Until
the flow's own depth setting was removed, synthesis still built depth 32 while
the RTL default and the testbench used 16, so the 75,089-cell run below is at
32.

========================  ==============  =======
Run                       ``FIFO_DEPTH``  Cells
========================  ==============  =======
first synthesis           32              82,701
after the store rework    32              75,089
after the store rework    16              65,065
========================  ==============  =======

The count stays within the locked bar (1.5 times 70,000). It is recorded in
the plan as a departure from the estimate.
