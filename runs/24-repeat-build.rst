Run 24: the flow of f413382, built twice
========================================

Run 24 builds commit ``f413382`` (open nets routed again after each
extraction, the cell mirroring moved from the tree stage to the start of
global routing) at 12 threads in the main build folder, from the placed
database of runs 15 to 23 (the same file), from 19:38 to 20:52 with
``make final views``. Beside it, from 19:48 to 20:52, run 24 b built the
same stages at 12 threads in another folder by the commands of
``flow/backend.mk``, from a tree stage run at 3 threads; the two shared the
15 cores, so both ran slower than alone.

Repeat
------

Every database of the two builds is the same file: the tree stage's (at 3
and at 12 threads), global and detailed routing, the three ECO rounds, the
antenna stage and the final database, and the final netlist. The extracted
parasitics are the same apart from their date line. The GDS files have the
same length and differ in 2,032 bytes; a comparison record by record (a
short Python reader of the stream format, run after the session) found the
same sequence of records in both and differences only in the time stamps of
the library header and of the 507 structure headers. Global and detailed routing also gave the same files as run
23's, whose tree stage had mirrored the same 34,410 cells.

The flow's figures, the same in both builds::

    routed: setup -0.132 ns (tns -0.149), hold 0.049 ns (tns 0.000), 0 slew, 0 capacitance
    eco: 0 open nets in the input
    eco: 149 cells added, 6 removed, 140 nets to route
    routed: setup 0.074 ns (tns 0.000), hold -0.001 ns (tns -0.001), 0 slew, 0 capacitance
    eco: 0 open nets in the input
    eco: 45 cells added, 0 removed, 16 nets to route
    extract: 1 open nets: u_egress_b.u_fifo.storage\[13\]\[2\]
    routed: setup 0.072 ns (tns 0.000), hold 0.006 ns (tns 0.000), 0 slew, 0 capacitance
    eco: 1 open nets in the input
    eco: 1 open nets routed again
    eco: 0 cells added, 0 removed, 0 nets to route
    extract: 0 open nets
    antenna route: 0 open nets
    final: 0 open nets
    final: setup 0.072 ns, hold 0.018 ns

The second round's router left the same net open as in run 23, and the third
round routed it again.

Clock tree
----------

``make clocks`` on the final database gives run 23's figures at every
corner: ``clk_core`` 2.929 to 3.388 ns at ss, 1.640 to 1.917 ns at tt and
1.090 to 1.281 ns at ff, skew 0.459, 0.277 and 0.191 ns, the other clocks
0.269 ns at most, enables at least 7.49 ns, so ``clock_tree`` passes; 451
pins of the clock network over 150 ps at tt, worst 376.1 ps, so
``clock_slew`` misses as listed.

The first report at tt read other figures (448 pins, ``clk_core`` 1.629 to
1.915 ns), the same as run 22's. The final stage writes the parasitics of
ss and ff only, and the views and the clock report extract tt only when its
file is missing, so in a reused build folder they read the file of an older
final database: here, and in run 22, run 20's file of 13:00. Run 22's
figures at tt are therefore not its own. With that file deleted, the views
and the report at tt were made again and gave the figures above. The final
stage now deletes every corner's parasitics of the old final database
(commit ``c56bf98``); a build from an empty folder, as a release run is,
never had the fault.

Sign-off and record
-------------------

``signoff run signoff/phoebe_ddq.toml --record --out build/signoff-record``
on run 24's build, from 20:54 to 21:23, ended::

    SIGNOFF PASS phoebe_ddq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.072 ns at ss, hold +0.018 ns at ff in both modes, clock-pin slew
112.9 ps at tt, port registers within 148 ps of their mean, workload power
119.92 mW (an estimate), cell area 850,293 um2, 66,965 timed endpoints and
23,230 under exceptions. These figures are now in ``runs/signoff.csv``, so a
release run of a commit with this flow repeats the build they came from if
the flow repeats as it did here.
