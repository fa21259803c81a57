Runs
====

Each row is one run of the flow that decided something. Timing is at ss
(1.60 V, 100 C) in functional mode with 5% derates and the specified
uncertainty. Before the clock tree the clocks are ideal and parasitics are
estimated from placement. Area is standard-cell area without macros. A dash
means the run did not reach the stage that gives the figure.

====  =======================  ==============  ========  =========  =========  ========  ===  ==========
Run   RTL                      Stage reached   WNS (ns)  TNS (ns)   Hold (ns)  Overflow  DRC  Area (um2)
====  =======================  ==============  ========  =========  =========  ========  ===  ==========
01    complete RTL, depth 32   synthesis       \-        \-         \-         \-        \-   640,000
02 a  complete RTL, depth 32   detailed place  -6.52     -14,339.5  \-         \-        \-   \-
02 b  store rework, part way   detailed place  -4.14     -2,570.9   \-         \-        \-   \-
02 c  store rework, depth 32   detailed place  -1.26     -425.5     \-         \-        \-   605,000
03    as 02 b, back end        detailed route  -3.93     -1,067     +0.10      0         0    841,100
04    counter paths, depth 16  detailed place  -1.19     -299.9     \-         \-        \-   \-
05    walk room registered     detailed place  +0.60     0          \-         \-        \-   609,159
06    scan, tree balance       detailed route  -0.04     -0.09      +0.10      0         0    \-
07    idle gating, RTL freeze  detailed route  -0.00     -0.00      +0.08      0         0    687,094
08    extracted wires          GDS, sign-off   -0.92     -37.0      -0.01      0         0    735,585
08 t  new tree on 08's place   clock tree      -1.26     -268.3     +0.06      \-        \-   \-
08 r  new global route         global route    -1.01     -222.4     +0.06      0         \-   \-
09    RTL round, rank move     detailed place  -15.24    -8,390.2   \-         \-        \-   \-
09 b  linear move              detailed place  -27.89    -22,397.0  \-         \-        \-   \-
09 c  spread, no move          detailed place  -10.56    -1,423.9   \-         \-        \-   \-
09 c  as 09 c, tree and route  global route    -6.40     -1,704.8   +0.03      0         \-   \-
09 d  clustered, density 0.55  detailed place  -13.61    -1,795.1   \-         \-        \-   \-
10    queue manager paths      detailed place  -8.39     -1,138.1   \-         \-        \-   \-
10    as 10, tree and route    global route    -3.77     -1,292.4   +0.01      0         \-   \-
11    last RTL round           detailed place  -2.77     -178.8     \-         \-        \-   \-
11    as 11, tree and route    global route    -0.81     -109.7     +0.03      0         \-   \-
11 b  two ECO rounds, fixes    GDS, sign-off   +0.04     0          +0.04      0         0    879,980
12    tree trials on 11 b      clock tree      \-        \-         \-         \-        \-   \-
13    release, clean clone     GDS, final      +0.05     0          +0.04      0         0    \-
13 b  antenna stage            GDS, sign-off   +0.05     0          +0.04      0         0    878,215
14    ECO electrical margin    GDS, sign-off   +0.05     0          +0.04      0         0    878,212
15    release, clean clone     GDS, sign-off   +0.05     0          +0.04      0         0    878,212
16    tree trials on 15        clock tree      -0.36     -4.3       +0.08      \-        \-   \-
17    new tree, routed         GDS, sign-off   +0.04     0          +0.00      0         0    858,660
18    trunk taps on 15         clock tree      \-        \-         \-         \-        \-   \-
19    wide trunk on 15         ECO round 2     -0.76     -60.8      -0.06      0         0    \-
20    release, clean clone     GDS, sign-off   +0.03     0          +0.02      0         0    851,661
21    ECO of 20, 3 threads     final stage     +0.04     0          +0.00      0         0    \-
22    ECO of 20, 12 threads    GDS, sign-off   +0.04     0          +0.00      0         0    850,822
23    release, clean clone     GDS, sign-off   +0.07     0          +0.01      0         0    850,290
24    open nets, mirroring     GDS, sign-off   +0.07     0          +0.02      0         0    850,293
25    release 1.1, clone       GDS, sign-off   +0.07     0          +0.02      0         0    850,293
26    tree trials, 1.2         tree stage      \-        \-         \-         \-        \-   \-
27    unit areas, third        global place    -2.62     -430       \-         \-        \-   \-
28    tree of 1.2, 8 threads   GDS             \-        \-         \-         \-        \-   \-
29    release build of 1.2     GDS, sign-off   +0.06     0          +0.00      0         0    853,920
30    release 1.2, clone       GDS, sign-off   +0.06     0          +0.00      0         0    853,920
31    root feed trials         tree stage      \-        \-         \-         \-        \-   \-
32    feeds along the wire     GDS             -0.17     \-         +0.00      \-        \-   \-
33    trunk and root trials    tree stage      \-        \-         \-         \-        \-   \-
34    release 1.3              GDS, sign-off   +0.06     0          +0.00      0         0    853,920
35    release 1.4, RTL mends   GDS, sign-off   +0.12     0          +0.00      0         0    854,801
36 a  1.4, hold round          final stage     +0.12     0          +0.03      0         0    854,821
36 b  1.4, no ABC buffers      final stage     -0.06     \-         +0.02      0         0    845,764
36 c  1.4, ABC &nf mapper      final stage     -0.81     \-         +0.03      0         0    852,465
37 a  1.4, pair tree, old ECO  antenna stage   -0.05     -0.07      +0.02      0         0    \-
37    release 1.5, pair tree   GDS, sign-off   +0.11     0          +0.02      0         0    856,813
39    sweep counter mend       GDS, sign-off   +0.16     0          +0.02      0         0    865,191
40 a  as 39, clock slew        final views     +0.16     0          +0.02      \-        \-   \-
40 b  as 40 a, tree trial j    detailed route  -0.08     -0.16      +0.06      \-        \-   \-
41    release 1.6, sweep ECO   GDS, sign-off   +0.11     0          +0.02      0         0    856,969
42    as 41, slew unlisted     GDS, sign-off   +0.11     0          +0.02      0         0    856,969
====  =======================  ==============  ========  =========  =========  ========  ===  ==========

Run 03 gives its timing at global route and its hold at ff. Its detailed
route ended with no router markers but 147 antenna nets, and the antenna round
after it was stopped, so it wrote no routed database. The records of runs 01 to
07 are in this folder. The area of run 05 is the cell area that the floorplan
measures after scan flops are swapped in.

Runs 06 and 07 give their timing and hold at global route on estimated wires.
Run 11 b gives the sign-off run's figures: setup at ss and hold at ff, in
both modes, on the extracted final layout.
Both reached 0 router violations in detailed routing and were stopped in an
antenna round, so neither wrote a final database. The area of run 07 is the
cell area after global routing, without taps, fill and decap.

Run 08 is the first with wire estimates correlated to extraction, and gives
extracted timing of the final database from the whole sign-off run (hold at
ff in functional mode; shift mode misses hold by 3.29 ns). Its area is the
standard-cell area of the final database without macros. Runs 02 to 07
estimated wires from the technology LEF at about half the extracted
capacitance, so their timing is optimistic.

Rows 08 t and 08 r run the new tree step on run 08's placed database and the
new global-route stage on run 08's tree, both on run 08's netlist with the
flow's placement or global-route estimates. Runs 09 to 09 d place the RTL of
commit ``c2d64dd`` and differ only in how the units are placed, and run 10
places the RTL of commit ``5b81f2f`` as run 09 c does
(``runs/09-closure-round.rst``).
Run 11 places the RTL of commit ``e45effd`` with the flow of run 10 and the
tree's driver sizing at 0.20 ns, and run 11 b is its build from the ECO stage onwards with the later flow fixes
(``runs/11-final-rtl-to-gds.rst``).
Run 12 repeats the tree step on run 11 b's placement in eight trials, stopped
before padding and repair, and gives no slack (``runs/12-clock-tree-trials.rst``).
Run 13 is the release run from an empty build folder, which stopped after
the final stage with one antenna net (its figures are the final stage's own
report), and run 13 b is its build from the new antenna stage onwards, whose
whole sign-off run gives its figures (``runs/13-release-run.rst``).
Run 14 repeats run 13 b's build from the ECO stage onwards with a 5% slew
and capacitance margin in every ECO round (``runs/14-capacitance-margin.rst``).
Run 15 is the release run of release 1.0 from an empty build folder, whose
whole sign-off run ended ``SIGNOFF PASS`` (``runs/15-release-run.rst``).
Run 16 rebuilds the clock tree on run 15's placement and gives the tree
stage's timing after its repair (``runs/16-clock-tree-rebuild.rst``). Run 17
routes that tree to GDS, and its whole sign-off run ended ``SIGNOFF PASS``
(``runs/17-new-tree-routed.rst``). Its hold is +0.004 ns at ff.
Run 18 changes the tree step on run 15's placement in ten trials, stopped
before timing repair, and gives no slack (``runs/18-trunk-taps.rst``). Run 19
routes run 18's tree with the inner trunk nets at double width and stopped in
the second ECO round; its figures are from global routing
(``runs/19-wide-trunk.rst``). Run 20 is the release run of commit ``e5b6509`` from an empty
build folder, whose whole sign-off run failed only the record check
(``runs/20-release-run.rst``). Run 21 repeats run 20's ECO rounds with the
padding removal and gives the flow's final figures
(``runs/21-padding-removal.rst``). Run 22 builds the same ECO rounds at 12
threads from run 20's routed database, and its whole sign-off run with
``--record`` renewed ``runs/signoff.csv`` (``runs/22-record-build.rst``).
Run 23 is the release run of commit ``361b8f6`` from an empty build folder,
whose build did not repeat run 20's from the tree stage's mirroring on and
whose whole sign-off run failed on one open net and the record
(``runs/23-release-run.rst``). Run 24 builds the flow of commit ``f413382``
twice from the tree stage on, with the same databases, and its whole
sign-off run with ``--record`` renewed ``runs/signoff.csv``
(``runs/24-repeat-build.rst``).
Run 25 is the release run of release 1.1 (commit ``2cef617``) from an empty
build folder, which repeated run 24's databases and whose whole sign-off run
ended ``SIGNOFF PASS`` (``runs/25-release-run.rst``).
Run 26 tries clock trees within the constraints' new clock-path limit on
run 24's placement, at the tree stage only (``runs/26-tree-trials.rst``).
Run 27 is the third attempt at holding the units in their areas, judged at
global placement (``runs/27-unit-areas.rst``); its WNS and TNS are at ss
before repair. Run 28 builds release 1.2's tree from run 24's placement at
8 threads; its figures were read with the clock report only
(``runs/28-routed-trial.rst``). Run 29 builds commit ``812feca`` from an
empty folder, with the same databases as run 28, and its whole sign-off run
failed on the record (``runs/29-release-build.rst``). Run 30 is the release
run of release 1.2 on run 29's build (``runs/30-release-run.rst``). Runs 31
and 33 are tree-stage trials on release 1.2's placement, judged with the
clock report on placement estimates (``runs/31-root-feed-trials.rst``,
``runs/33-trunk-and-root-trials.rst``). Run 32 routes run 31's feed rule from
that placement; its figures are from the final stage's report
(``runs/32-routed-feed-trial.rst``). Run 34 is the release run of release 1.3
from an empty folder (``runs/34-release-run.rst``). Run 35 is the release run of
release 1.4, the first layout of the mended RTL (``runs/35-release-run.rst``);
its hold at ff is +0.0004 ns.
Run 36 a is a hold round with a floor on a copy of run 35's routed database,
and runs 36 b and 36 c are builds from empty folders with other ABC scripts;
their figures are the final stage's own report, with no sign-off run
(``runs/36-hold-round-and-synthesis-trials.rst``).
Run 37 a routes the inverter-pair tree from release 1.4's placement with
the earlier ECO and antenna stages; it stopped at the antenna stage, and its
figures are the third ECO round's. Run 37 is the release run of release 1.5
from an empty folder (``runs/37-release-run.rst``).
Run 38 is a unit simulation of the sequence engine's sweep under lookups and
has no row (``runs/38-sweep-under-lookups.rst``).
Run 39 builds the mended sweep counter from an empty folder; its sign-off run
failed on the record only, and its clock tree misses the insertion limit
(``runs/39-sweep-counter-mend.rst``).
Run 40 a builds the main branch from an empty folder again (run 39's
figures at ss) and measures the clock network's slew by the timer at every corner and mode; run 40 b routes
a tree trial that met the clock targets but stopped in its first ECO round
(``runs/40-clock-slew.rst``).
Run 41 is the release run of release 1.6: release 1.5's layout rebuilt from
an empty folder with the sweep interval mend as an ECO on it
(``runs/41-sweep-interval-eco.rst``).
Run 42 repeated run 41 with the clock-path slew misses taken off the
pending list, so that ``make signoff`` fails on them
(``runs/42-clock-slew-known-issues.rst``).
