Run 40: clock network slew on the main branch's layout, and tree trials
=======================================================================

The constraints hold every clock network pin to 0.210 ns
(``set_max_transition -clock_path``) at ss, tt and ff in both modes. The
sign-off command's electrical check does not judge that limit, so this run
measures it with the timer alone, as the sign-off keys
``phoebe_ddq:electrical:slew/<mode>/<corner>`` would name it, on the main
branch's layout, and tries tree changes that keep the ``clk_core`` insertion
limit of 3.5 ns at ss.

40 a: the main branch's layout
------------------------------

``make final views`` from an empty folder at commit ``308cb9b`` (the flow
and RTL of the main branch), 12 threads, on this 15-core machine. Then
``scripts/clock_report.tcl`` with ``CLOCK_LIMITS=slew`` on the extracted
final database at each corner and mode, as ``make clocks`` runs it. The
line "clock pin slew by the timer alone" gives::

    func  ss_100C_1v60  worst 580.8 ps at clk_core_free_13_head/A, 283 pins over the clock path limit
    func  tt_025C_1v80  worst 415.2 ps at clk_core_free_13_head/A, 167 pins over the clock path limit
    func  ff_n40C_1v95  worst 321.8 ps at clk_core_free_13_head/A,  97 pins over the clock path limit
    shift ss_100C_1v60  worst 580.8 ps at clk_core_free_13_head/A, 283 pins over the clock path limit
    shift tt_025C_1v80  worst 415.2 ps at clk_core_free_13_head/A, 167 pins over the clock path limit
    shift ff_n40C_1v95  worst 321.8 ps at clk_core_free_13_head/A,  97 pins over the clock path limit

As judged (the three-driver nets by calibrated simulation) 293 pins are over
at ss, by driving stage feed 102, rail 97, trunk 82, root 8 and padding 4;
116 at tt and 63 at ff. These are run 39's figures at ss (283 by the timer,
293 as judged). The flow's final report gives setup +0.162 ns and hold
+0.022 ns, and the clock report's targets at ss give ``clk_core``
insertion 3.123 to 3.547 ns (102 sinks over 3.5 ns), all as in run 39. No
whole sign-off run and no own checks ran on this build.

Why the pins are over
---------------------

The ``clk_core`` trunk runs 3.4 mm from the mid-west pin along the channel,
a stage every 850 um of three ``clkinv_16`` on one net, and the rails beside
its odd stages are three more ``clkinv_16`` on one net each. The timer
combines parallel drivers' edges for the driving pin but gives each load the
edge of one driver with the whole net behind it, so every load of those nets
is over (up to 580.8 ps at a rail's head). A single ``clkinv_16`` keeps its
loads within the limit at ss up to about 165 fF (Liberty, ss, 0.22 ns input
edge), about 550 um of clock wire on the flow's estimate of 0.23 fF/um with
the next stage's 38 fF, and one stage then takes about 0.24 ns.

Tree trials on placement estimates
----------------------------------

Each trial ran the tree stage (``flow/cts.tcl`` with the change named, four
threads) on run 40 a's placed database and ``scripts/clock_report.tcl`` on
its tree database, with placement estimates. Pins over are by the timer at
ss; the latest sink is at ss without derate. Run 39's record reads 266 pins
and 3.368 ns for the tree as built on the same tree stage.

=====  ===================================================================  =========  ===========
Trial  Change                                                               Pins over  Latest sink
=====  ===================================================================  =========  ===========
a      one ``clkinv_16`` a trunk stage, a stage every 300 um                16         4.332 ns
b      as a, every 400 um                                                   79         4.184 ns
c      as a, taps of at most 8 heads within 150 um                          12         4.314 ns
d      one inverter a stage, each stage placed where its net's estimated    10         4.392 ns
       load reaches 150 fF, at most 500 um
e      three inverters a stage; each rail inverter drives a net of its own  196        3.376 ns
       to a third of the stretch's heads
f      as e, taps of at most 8 heads within 150 um                          199        3.390 ns
g      as e, the last stretch's heads on taps                               85         3.667 ns
h      as e, a sibling beside each inverter pair's second stage over the    122        3.376 ns
       limit
i      as j, an inverter in place of the port buffer                        135        3.365 ns
j      as h, a padding stage added at 0.95 of a stage instead of 0.8        122        3.338 ns
=====  ===================================================================  =========  ===========

Single-driver trunks leave almost no pin over, but the trunk reaches the far
end about 1 ns later (2.6 ns against 1.6 ns to the east parts), and every
part is padded to the latest, so the insertion limit is missed by 0.7 to
0.9 ns before routing. Trial j keeps the three-driver trunk and removes the
other parallel nets and the overloaded pair stages; the pins it leaves over
are the trunk nets' loads (86), the pair roots that drive two second stages
(25) and the rails' most crowded runs (20). The port inverter (i) turns the
rails into taps and the taps into rails, and the crowded stretch then
overloads its rails.

40 b: trial j routed
--------------------

Commit ``285c084`` holds trial j. ``make final views`` ran in a clone of
it, with run 40 a's global and detailed placement databases (the change
is to the tree stage and to one key of ``flow/config.tcl`` that only the
tree stage reads; synthesis, floorplan and power grid, which ran again in
the clone, gave files with the same MD5 sums as run 40 a's). The tree stage
gave 200 parts, 71 inverter-pair roots, 19 pair siblings, and 374 padding
stages in the balance rounds; global routing 6 minutes, detailed routing 27 minutes (setup
-0.079 ns and hold +0.063 ns on the routed extraction). The first ECO round
then stopped with ``DRT-1231`` on seven flop reset pins with no access point
(``Error: eco.tcl, 486``), so there is no final database. Why the round's
placement left those pins without access was not examined.

The clock report on the routed database (``5_3_route.odb`` with its
extraction; tt extracted by the report), by the timer alone::

    func and shift, ss  worst 479.6 ps at clk_core_trunk_3_2/A, 150 pins over the clock path limit
    func and shift, tt  worst 316.5 ps at clk_core_trunk_3_2/A,  82 pins over the clock path limit
    func and shift, ff  worst 236.3 ps at clk_core_trunk_3_2/A,  29 pins over the clock path limit

By driving stage at ss, as judged: trunk 86, root 25, rail 20, feed 20,
other 8 (159 as judged). The specification's clock targets pass at ss:
``clk_core`` insertion 2.893 to 3.302 ns, skew 0.409 ns; other clocks' skew
at most 0.262 ns; the regional enables meet setup by 7.172 ns at least. On
run 40 a's routed database before its ECO rounds the same report reads 279
pins over at ss by the timer and a latest sink of 3.540 ns.

Commit ``b458f1b`` takes trial j back out, since the main branch must build
its final database; the main branch's layout is run 40 a's.
