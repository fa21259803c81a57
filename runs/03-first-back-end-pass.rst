First back-end pass
===================

Runs: ``flow/cts.tcl``, ``flow/route_global.tcl`` and ``flow/route_detail.tcl``
run one after another on the placement of run 02 b (the store rework part way),
with 6 threads. The pass did not reach a GDS.

=============  ========  =================  ==================  ==============================  ==============
Stage          Time      WNS / TNS at ss    Hold at ss / ff     Result                          Cell area
=============  ========  =================  ==================  ==============================  ==============
clock trees    233 s     -3.24 / -1,821 ns  +0.34 / +0.10 ns                                    832,800 um2
global route   453 s     -3.93 / -1,067 ns  +0.37 / +0.10 ns    no overflow, 16.5% used         841,100 um2
detail route   80 min    not measured       not measured        0 markers, then 147 antenna
                                                                nets (218 pins)
=============  ========  =================  ==================  ==============================  ==============

Global routing first stopped with GRT-0029 on ``probe_p_8`` buffers that
placement repair had inserted, because those cells carry metal up to met5,
above the signal layers. They are now excluded in every stage.

The clock report (``scripts/clock_report.tcl``, on the tree with placement
parasitics, ss) failed on clk_core, as it should: skew 1.03 ns against 0.6,
and insertion up to 3.63 ns against 3.5 at 1,749 sinks.

=========  ==========  ====================  =========
Branch     Trunk (ns)  Sink latency (ns)     Skew (ns)
=========  ==========  ====================  =========
ingress    1.77        3.23 to 3.32          0.09
seq        1.27        2.62 to 3.44          0.82
buffer     1.28        2.61 to 3.40          0.79
queue      0.84        2.71 to 3.63          0.93
egress     1.61        2.99 to 3.42          0.42
ungated    none        3.19 to 3.41          0.22
=========  ==========  ====================  =========

The other clocks met their 0.5 ns limit (clk_rxa 0.02, clk_rxb 0.05, clk_tx
0.19, clk_cfg 0.01 ns). The queue manager's 256 local gates sit under its
regional gate and their flops land about 0.5 ns late, while the SRAM clock pins
get a shallower tree about 0.8 ns early, and the tree builder balances neither
against the flops. Two attempts did not converge: moving the local gates up the
tree oscillated, and leaving them without trees gave 3.62 ns. The next attempt
hangs the SRAM clock pins on leaf buffers of the register tree and pads the
local-gate net against it.

Detailed routing converged to no markers. The antenna repair round that
followed left 147 nets and was stopped while rerouting, so no routed database,
ECO, GDS, extracted timing or idle-power figure exists from this pass. Setup
stays the first problem: the pass ran on RTL that missed by more than 3 ns.
