# Phoebe-DDQ

Phoebe-DDQ is the duplicate-discard queue manager of a three-port HSR/PRP
redundancy switch. Frames from ring port A, ring port B and the interlink enter
on the west edge as 16-bit streams, are stored once in a shared cell buffer of
four SRAM banks, are looked up in a sequence table of three SRAMs that decides
which copies are duplicates, and leave in order on three transmit ports on the
east edge, with the HSR tag inserted or stripped. It is one flat block,
`phoebe_ddq`, in sky130hd with eight SRAM macros, clocked at 78.125 MHz.

![routed layout](doc/layout.png)

The picture is the final database of release 1.2 (runs 29 and 30, the same
file as run 28's; `make picture`), with the sequence table and link table
macros on the north edge, the four buffer banks on the south edge and the
logic spread between them, under the metal fill. Release 1.3's release run
(run 34) built the same final database from an empty folder.

Release 1.3 is commit `f8d66b0`. Its release run, run 34
(`runs/34-release-run.rst`), is `make signoff` in a fresh clone of that
commit, which stayed at the commit, with no build folder. Its whole sign-off
run ended `SIGNOFF PASS` (29 passed, the record 23 of 23), and `make signoff`
exited 0 after 175 minutes.
Commits after `f8d66b0` change records and documents only.

The block is **not signed off**: the specification counts it signed off only
when one `make signoff` run gives `SIGNOFF PASS` and the project's own checks
pass. In run 34 the own checks passed 13 of 13, and the layout checks passed
`clock_tree`, `scan_shift`, `scan_timing`, `idle_power` and `utilization`
and missed the two listed in `signoff/pending`:

- `clock_slew`: 467 of 23,948 clock network pins are over the constraints'
  0.210 ns at ss as judged (457 by the timer alone) and 378 over 150 ps at
  tt. The 165 pins of the six nets with parallel drivers (the trunk nets and
  rails of `clk_core`, three `clkinv_16` each) are judged by ngspice,
  calibrated against the timer on single-driver nets, and 157 of them are
  over at ss (worst 375.9 ps on `clk_core_rail_0`); the other pins are judged
  by the timer (worst 612.3 ps at `clk_core_seq_24_feed_1/A`, on root nets
  of the latest parts). Every register clock pin meets the limit (107.9 ps at
  tt, sign-off).
- `unit_areas`: 6,081 cells lie outside their unit's revised area (queue
  2,781, egress 1,082, ingress 1,012, registers 606, writer 415, sequence
  engine 185); the third attempt (run 27) held every unit but cost total
  negative slack and left routing overflow.

`signoff/pending` also holds a `tool:` row: sign-off's electrical check does
not apply the constraints' clock-path limit (Tools, below). Since the list is
not empty, `signoff run --release` was not run.

Release 1.2 is commit `44e1d30` (runs 29 and 30), release 1.1 commit
`2cef617` (run 25, `runs/25-release-run.rst`) and release 1.0 commit
`4ad879b` (run 15, `runs/15-release-run.rst`). Their whole sign-off runs
ended `SIGNOFF PASS`, and none of them is signed off by the specification's
rule. Release 1.2's release run reused its build's folder (run 29), and
release 1.3's built its own.

The figures of the four releases, from their release runs:

| Figure | Limit | Release 1.0 (run 15) | Release 1.1 (run 25) | Release 1.2 (runs 29, 30) | Release 1.3 (run 34) |
|---|---|---|---|---|---|
| `clk_core` insertion at ss, without derate | 3.5 ns | 6.49 to 7.43 ns | 2.929 to 3.388 ns | 3.015 to 3.427 ns | 3.015 to 3.427 ns |
| `clk_core` skew at ss, tt, ff | 0.6 ns | 0.95, 0.49, 0.30 ns | 0.459, 0.277, 0.191 ns | 0.412, 0.246, 0.180 ns | 0.412, 0.246, 0.180 ns |
| other clocks' skew | 0.5 ns | 0.40 ns | 0.269 ns | 0.348 ns | 0.348 ns |
| regional enable slack at ss | 0 ns | 4.56 ns | 7.49 ns | 7.38 ns | 7.38 ns |
| clock network pins over 0.210 ns at ss | 0 | \- | 586 | 457 (miss) | 467 as judged, 457 by the timer (miss) |
| clock network pins over 150 ps at tt | 0 | 15 | 451 (miss, worst 376.1 ps) | 380 (miss, worst 409.7 ps) | 378 (miss, worst 409.7 ps) |
| padding stages | | 7,406 | 808 | 797 | 797 |
| idle power against full load, ss and ff | 15% | 13.44%, 12.67% | 13.69%, 13.09% | 13.72%, 13.19% | 13.72%, 13.19% |
| cells outside their unit's planned area | 0 | 7,735 (areas of 1.0) | 6,081 (revised areas; miss) | 6,081 (miss) | 6,081 (miss) |
| setup at ss, hold at ff | 0 ns | +0.055, +0.036 ns | +0.072, +0.018 ns | +0.056, +0.005 ns | +0.056, +0.005 ns |
| standard-cell area | | 878,212 um2 | 850,293 um2 | 853,920 um2 | 853,920 um2 |
| workload power at tt | | 113.77 mW | 119.92 mW | 121.45 mW | 121.45 mW |
| whole sign-off run | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF PASS` |

From release 1.3 on, the pins of nets with parallel drivers are judged by
the calibrated simulation; the earlier columns are the timer's.

## Changes since release 1.2

The own `clock_slew` check judges the pins of every clock net with more than
one driver by circuit simulation (`scripts/clock_spice.py`, called from
`make clocks`): ngspice with the kit's cell netlists and device models at each
Liberty corner and the net's RC network from the SPEF, one circuit from the
port buffer through every parallel stage, calibrated by the largest ratio of
the timer's slew to the simulated slew on single-driver clock nets of every
class at that corner (1.796 at ss, 1.917 at tt, 2.107 at ff), so that it is
never kinder than the timer except where drivers are in parallel. The cell
netlists carry no layout parasitics, and on single-driver nets the timer's
slew is 1.1 to 2.1 times the simulated one, which the factor covers. The trunk nets
and rails of `clk_core` fail by this measure too (worst 375.9 ps at ss, the
rails before calibration 209 ps), so the figures of release 1.2 stand: 467
pins over 0.210 ns at ss as judged, against 457 by the timer alone, since the
calibrated figure at the inverters' own outputs is above the timer's. The
correlation table and the method are in `doc/plan.rst` (clock tree,
transition limit). `make signoff` checks for ngspice; CI does not need it.

The flow's list of cells that no stage may insert (the probe buffers) is set
by the constraints' procedure in every stage, so the detailed placement's
repair now obeys it too, and the tree stage's swap of probe cells is gone;
neither changed a database of release 1.2. The clock tree budget's second
path is the part with the longest root wire. Every stage's database in release 1.3's
release run, from the synthesis netlist to the final database, has the same
MD5 sum as release 1.2's (run 29).

Runs 31 to 33 record the slew's third attempt. Root feeds spaced along the
wire, kept where their measured cost fits the part's room, took the root-net
pins over the limit from 287 to 150 after routing, but each feed costs its
part 0.19 to 0.27 ns at ss, and the routed build (run 32) missed setup by
0.168 ns, where the ECO rounds' repair stopped on `RSZ-0074`, and the
insertion limit by 4 ps, so release 1.3 keeps release 1.2's tree. Four and six
inverters a trunk stage put the latest sink 0.04 and 0.18 ns later and left
142 and 65 parallel-net pins over by simulation. A `clkinv_8` root with a
`clkinv_16` partway along the wire, for the parts without room, left the
latest sink in place and took the root and feed pins over the limit on
estimates from 239 to 131 (run 33, trial p1); it has not been routed.

## Changes in release 1.2

The constraints of both modes state the clock network's transition limit,
0.210 ns at ss (`set_max_transition -clock_path`): sign-off's 150 ps at tt
for register clock pins, scaled by the smallest ss to tt ratio of the clock
cells' output transitions. `make clocks` now walks every clock's network from
its port and reads the slew at every pin, in the functional and the shift
mode at ss, tt and ff, against that limit and against 150 ps at tt
(`clock_slew`). The tree step adds root feeds, `clkbuf_16` stages at the part
and every 400 um on the way, on parts whose latest sink has room before its
clock's target, so that they take the place of padding; taps carry at most
12 heads within 200 um; tree buffers and feeds over 0.18 ns at ss get
siblings; and the free parts' buffers grow once more after the balance.
Against release 1.1 the pins over the limit at ss fell from 586 to 457 (root
nets 403 to 287, taps 17 to 0, tree nets 6 to 0; rails 88 as before and
trunk nets 74 against 72), with the latest sink 39 ps later (3.427 ns), setup
+0.056 ns against +0.072 ns, hold +0.005 ns against +0.018 ns, idle power
13.72% against 13.69% at ss and workload power 121.45 mW against 119.92 mW.
Runs 26 to 30 record the trials and builds. The trunk,
the rails and the latest parts' roots stay over the limit: the timer gives
the loads of parallel inverters the edge of one inverter alone, and every
trunk or rail within the limit that run 26 tried put the latest sink 0.2 to
1.0 ns later, against 0.073 ns left to 3.5 ns. The clock tree budget
(`scripts/clock_budget.py`) now picks its four paths from the tree stage's
database by rule and marks every stage over either limit. The third attempt
at the unit areas (run 27) is recorded and not in the flow.

## Changes in release 1.1

The tree step places every cell itself (`doc/plan.rst`, clock tree): a
trunk of three `clkinv_16` in parallel every 850 um, whose inner stretch
carries its part heads on tap buffers, each region split into parts of at
most 2,000 flops within 400 um under a copy of its gate, one tree level
below each part's root, local gate copies and leaf buffers that drive their
flops themselves, and buffers of the parts that run with no traffic sized
from `clkbuf_4` up. The parts are balanced below their heads at the tree
stage and again on the extracted wires in the first ECO round, which first
takes padding stages off parts that the tree stage padded on estimates and
that came out late after routing, then pads the early parts. The tapped
trunk brought the egress part's trunk latency from 2.14 ns (release 1.0) to
1.61 ns at ss (run 20; 1.596 ns in release 1.1), and the padding removal
took the latest sink from 3.544 ns (run 20) to 3.392 ns (run 22; 3.388 ns in
release 1.1). The clock report judges the
specification's clock targets (`clock_tree`) apart from the slew at every
clock network pin (`clock_slew`). The scan shift simulation's time limit
follows the chains' length and a measured speed, and `make tools` names
whatever `make signoff` uses that is missing before any work. Since run 23,
each extraction lists the nets whose parasitics reach only some of their
pins, the next ECO round or the antenna stage routes them again and the
final stage stops on any that remain, and the cell mirroring after the tree
runs at the start of global routing on the database read from its file.
Runs 16 to 25 record the trials and builds. Power and IR figures rest on
the typical-only SRAM views and are estimates.

## Targets

Figures come from run 34, the release run of release 1.3 (commit
`f8d66b0`): its whole sign-off run and its own checks, both started by
`make signoff` from an empty build folder. Releases 1.0, 1.1 and 1.2 are in
`runs/15-release-run.rst`, `runs/25-release-run.rst` and
`runs/30-release-run.rst`. Timing at ss is
functional mode with 5% derates and the specified uncertainty on the
extracted final layout. The clock insertion that the specification's limit
judges is the tree's own latency at ss without the derate; `make clocks`
gives the derated figure beside it (3.599 ns for the latest sink).

| Target | Limit | Measured | Run |
|---|---|---|---|
| line rate, every port, minimum frames | 100% | 100.0% on the RTL and on the final netlist | run 34, bench run `workload` and its gate-level runs |
| ring-to-ring forwarding | 14 core cycles | 12 | run 34, `tests/latency/run.sh` on the RTL |
| ring-to-ring latency in the bench | the bench's bound, 444.8 ns | 404.3 ns on the RTL, 398.0 ns on the final netlist | run 34, bench run `latency` and its gate-level runs |
| setup, both modes, ss/tt/ff | 0 ns | +0.056 ns (func, ss) | run 34, sign-off |
| hold, both modes, ss/tt/ff | 0 ns | +0.005 ns (func and shift, ff) | run 34, sign-off |
| clock-pin slew at tt | 150 ps | 107.9 ps | run 34, sign-off |
| port registers' spread about their mean | sign-off bar | 162 ps | run 34, sign-off |
| clk_core insertion delay | 3.5 ns | 3.015 to 3.427 ns at ss | run 34, `make clocks` |
| clk_core skew across regions | 0.6 ns | 0.412 ns at ss, 0.246 ns at tt, 0.180 ns at ff | run 34, `make clocks` |
| other clocks' skew | 0.5 ns | 0.348 ns at ss, 0.146 ns at tt, 0.091 ns at ff | run 34, `make clocks` |
| regional gate enables | meet setup | 7.376 ns of slack at least, at ss | run 34, `make clocks` |
| slew at every clock network pin, both modes | 0.210 ns at ss, tt and ff (constraints), 150 ps at tt | 467 pins over 0.210 ns at ss as judged (157 of the 165 parallel-driver pins by calibrated simulation, worst 375.9 ps; the others by the timer, worst 612.3 ps); 378 over 150 ps at tt (miss, pending) | run 34, `make clocks` |
| slew, capacitance and fanout | Liberty and SDC | pass (worst capacitance 11.6 fF against 15.57 fF at ss); the clock-path limit is not judged (Tools) | run 34, sign-off |
| antenna | no violation | pass | run 34, sign-off |
| DRC, equivalence, RTL match, gate-level simulation, crossings | clean | pass | run 34, sign-off |
| routing opens, LVS, parasitics | clean | pass | run 34, sign-off |
| record of the main figures | within 2% of `runs/signoff.csv` | pass, 23 of 23 against the record renewed from run 29 | run 34, sign-off |
| idle power against full load | 15% | 13.72% at ss, 13.19% at ff (estimate) | run 34, `tests/power/run.sh` |
| static IR drop per rail | 3% | 0.094% (estimate) | run 34, sign-off |
| die area | 6.25 mm2 | 6.24 mm2, fixed at RTL freeze | run 34, sign-off |
| synthesized cells | 105,000 (1.5 times the estimate of 70,000) | 69,524 | run 34, sign-off |
| mutants caught, all modules | 26 of 30 | 27 | run 34, sign-off |
| mutants caught, control logic | 14 of 20 | 16 | run 34, sign-off |
| line and branch coverage | 90% | 99.1% and 97.2% | run 34, sign-off |
| testbench runs | all pass | 19 of 19 | run 34, sign-off |
| reset test from the specification | all pass | 48 of 48 checks | run 34, `tests/resets/run.sh` |

Timing figures of paths through the SRAMs rest on their typical-only Liberty
views and are estimates, as are the power and IR figures.

## Test

    bash .ci/run

This runs `make ci`. The flow runs through global placement in the
background, which stops on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply. It places without
the timing-driven rounds (`GLOBAL_TIMING_DRIVEN=0`), which take most of the
stage's time and change none of these checks; `make place` and `make signoff`
place timing-driven. Beside it run the project's own checks (`make own`,
which runs `tests/run_own.sh`: the unit benches, the latency, four-state,
`hash_pair`, `late_copy`, reset and `cfg_capture` scripts and the reference
model's tests,
where a failure counts as a miss only while `signoff/pending` lists its key)
and the sign-off command on the function checks (lock, design, the 12
testbench runs, coverage and mutants). Then `signoff run --early` reads the
global placement, and `scripts/check_floorplan.py` holds it to the floorplan
and scan targets (utilization, halos, pin sides, macro rows, routing layers
and the eight chains). The specification's aim for CI is 20 minutes, and
CI misses it: `.ci/run` on the landing of commit `2de2600` passed in 1,385 s
(23 minutes). The global placement sets that time: it took 20 to 24 minutes
in the runs timed on this 15-core machine, on about 1.4 cores, and the checks
that run beside it end before it.

Other targets: `make synth floorplan pdn global place` (front end,
checkpoints in `build/phoebe_ddq/`), `make cts route_global route eco final
clocks views` (back end, the hand-off views in `build/phoebe_ddq/views/`, each
read back by the tool that uses it), `make signoff` (everything from a clean
checkout to GDS and the views, then the own checks, the layout checks of
`tests/run_own.sh layout` and a whole `signoff run` into
`build/signoff-full`), `make model` (the Murphi models, outside CI) and
`make picture`. The layout checks are the scan shift simulation and the
scan-input timing of every chain (`tests/scan/`), the per-region clock report
(`make clocks`, at ss, tt and ff, run once for the specification's clock
targets and once for the slew at every clock network pin in both modes), the idle power
check (`tests/power/run.sh`) and `scripts/utilization.py`. The flow runs at 12 threads. In run 15, on a
15-core machine with 47 GB and nothing else running, from an empty build
folder, synthesis took 2 minutes, global placement 33, the
tree 20, global routing 5, detailed routing 27, the three ECO rounds about
30 with their extractions, the antenna stage 3 and the final stage 4, and
`make signoff` then ran the views, the own checks and a whole sign-off run in
about 43 minutes, 166 minutes in all. Run 20, on the same machine with 3-thread
trials beside it, took 147 minutes: global placement 37, the new tree step 6,
global routing 5, detailed routing 25, the ECO rounds about 17, the final
stage 4, and the views, own checks and sign-off run about 54. Run 23, on the
same machine with short 2- to 12-thread sessions beside it in its last
35 minutes, took 144 minutes: global placement 37, the tree step 6, global
routing 5, detailed routing 25, the ECO rounds about 17, the final stage 4,
and the views, own checks and sign-off run about 47. Run 25, the release run
of release 1.1, on the same machine with only one-thread reads beside it,
took 153 minutes: synthesis 2, global placement 31, the tree step 5, global
routing 5, detailed routing 26, the ECO rounds with their extractions 27, the
final stage 5, the views 6, and the own checks, layout checks and sign-off
run 46. Run 29, the build of release 1.2, with up to three other flow runs
beside it (load 8 to 23), took 210 minutes: synthesis 2, global placement
40, the tree step 8, global routing 7, detailed routing 44, the ECO rounds
35, the final stage 6, the views 8, and the own checks, layout checks and
sign-off run about 60. Run 34, the release run of release 1.3, with a CI run
beside it for 35 minutes, took 175 minutes: synthesis 2, global placement
44, the tree step 8, global routing 6, detailed routing 28, the ECO rounds
28, the final stage 4, and the views, own checks, layout checks (the clock
simulation included) and sign-off run 54.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only
`SIGNOFF PASS` from a whole run is signed off. It also uses Yosys with its
built-in slang front end, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout,
rumur (for `make model`), Python 3 with pytest, ngspice (for the clock
simulation in `make signoff`), and the sky130A PDK with the sky130hd cells,
their SPICE netlists, the ngspice device models and `sky130_sram_macros`
under `$PDK_ROOT`. `make tools` (`scripts/check_tools.sh`), which `make own`
and `make signoff` run first, names whatever of these is missing and stops;
ngspice is checked for `make signoff` only.

The constraints hold the clock network to 0.210 ns at ss
(`set_max_transition -clock_path`), but the sign-off command's electrical
check does not judge that limit: it reads the constraints' slew limits
through the timer, which keeps the clock-path limit and does not apply it to
clock network pins. Run on release 1.1's final layout with the limit in its
constraints (`signoff run --only electrical`), the check passed 19 of 19
items while 586 clock network pins were over the limit at ss, and run again
on release 1.2's final layout with signoff 1.6d it passed 19 of 19 with 457
over. The project's own `clock_slew` check (`make clocks CLOCK_LIMITS=slew`)
stands in for it, and judges the nets with parallel drivers by circuit
simulation, since the timer gives their loads the edge of one driver alone.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `phoebe_ddq.sv` is the top |
| `tb/` | the self-checking top-level testbench, quiet SRAM models, unit benches in `tb/unit/` |
| `tests/` | the latency, four-state, reset, register-capture, scan shift and idle-power scripts |
| `model/` | the frame-level Python reference model and the Murphi models |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | one Yosys or OpenROAD script per stage, driven by the `Makefile` |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review, models and integration notes |
| `runs/` | the run table and the records of runs that decided something |

## Open items

- Three mutants over all modules survive (27 of 30 are caught, against the
  bar of 26). By reading of the RTL, which is not a proof, they change
  nothing at the ports: one inverts a synchronizer stage that matters only
  in the first cycle after a reset, one leaves a progress count unreset that
  every frame start clears, and one writes a descriptor length that the last
  leave overwrites before it is read. The tests `idle_wake` and `walk_full`,
  which catch three more, rely on properties that the specification leaves
  free (a one-cycle wake-up of a closed clock gate, and the order of the
  release walk's job queue), as the directed tests section of
  `doc/plan.rst` says.
- 467 pins of the clock network are over the constraints' 0.210 ns at ss in
  release 1.3 as judged (378 over 150 ps at tt), listed as `clock_slew`. By
  the timer alone they lie on root nets (287), rails (88), trunk nets (74)
  and feeds (8), and the worst is 612.3 ps at `clk_core_seq_24_feed_1/A`.
  The trunk stages and rails are three `clkinv_16` in parallel, and the
  calibrated simulation reads 157 of their 165 pins over at ss (worst
  375.9 ps). A trunk of single inverters within the limit, or rails split
  into single inverters, put the latest sink 0.2 to 1.0 ns later in run 26,
  and four or six inverters a stage 0.04 and 0.18 ns later with pins still
  over in run 33, against 0.073 ns left to the 3.5 ns insertion limit; a rail
  split at its middle and a shorter stretch were not tried. The root nets over
  the limit belong to the latest parts, which have no room for a
  `clkbuf_16` feed (0.19 to 0.27 ns each, run 31), and to parts whose room
  took one feed only, which the flow places at the part. Feeds along the wire
  (run 32) halved the root-net pins after routing but missed setup and
  insertion; an inverter-pair root (run 33, trial p1) is the next step. The
  simulation's calibration factor (1.8 to 2.1) comes from the cells' SPICE
  netlists, which have no layout parasitics; the coupling between a trunk
  net and its rail is taken to ground. Every register clock pin meets the
  limit (107.9 ps at tt), and the sign-off command's electrical check does
  not judge the clock-path limit.
- The ECO rounds' timing repair stops on a net whose global route reaches
  fewer pins than the net has (`RSZ-0074`), and the flow then passes over the
  round's remaining repair. Release 1.2's build did not meet it; run 32 met
  it in two rounds and ended 0.168 ns short of setup.
- A release needs a build that repeats the one `runs/signoff.csv` was
  recorded from, since the endpoints under exceptions must match. Run 23 did
  not repeat run 20 from the tree stage's cell mirroring on, which in a
  session after repair gave 34,409 or 34,410 mirrored cells from the same
  legalized database. The mirroring now runs on the database read from its
  file, where twelve runs gave the same file, and two builds of the main
  branch from the placed database on gave the same databases (run 24).
  Synthesis and placement gave the same files in runs 15 to 25, and the
  release run from an empty folder (run 25) gave run 24's databases from
  synthesis to the final one. In release 1.2 the build at 8 threads from the
  tree stage on (run 28) and the one at 12 threads from an empty folder
  (run 29) gave the same databases and final netlist. The repeat has been
  seen on this one machine only. A change to the tree moves the count of
  endpoints under exceptions, so the record must be renewed from the new
  build before its release run (run 29's sign-off failed on it).
- The detailed router of an ECO round can leave a net open without a
  violation (run 23). The flow now finds such nets from the extracted
  parasitics after every round and routes them again (runs 24 and 25: one
  net, in the third round).
- In a reused build folder the views and the clock report at tt read the
  parasitics of an older final database until commit `c56bf98` (run 22's
  figures at tt are run 20's wires); builds from an empty folder were not
  affected.
- Hold at ff is met by +0.005 ns in release 1.2 (+0.018 ns in release 1.1),
  the margin that the ECO rounds leave on the extracted wires.
- The trunk nets at double width and spacing (run 19) took 0.07 ns off the
  latest sink after routing, but the part heads' enable nets along the trunk
  line could then not be routed in the ECO rounds.
- The units do not stay in the areas that the floorplan plans for them. A
  fenced placement (`make place PLACE_UNITS=1`) holds them but cost 9 ns of
  setup in run 16, and a fenced second pass after the spread placement with
  cones kept whole (run 27, commit `7c2fd48`) held them at no loss of worst
  slack but 2.4 times the total negative slack and a routing overflow that
  did not clear, so the placement spreads them and the floorplan check
  measures them against their areas as a listed layout check.
- At placement, before repair, the worst path reads -2.77 ns, against the
  closure plan's -0.64 ns. It runs from the linked copy's cells through the
  limit compare's ripple adders to the link decision.
- A source is dropped while two other sources hold both of its candidate
  indices (review of the sequence-table change, finding 1), and plain
  interlink frames of all sources share one number counter (finding 4). Both
  are stated in the specification and the design review.
- IR drop is analysed with the supply at every met5 pin shape, which shows
  little; the chip's real feed points are not known to the block.
- The latency script run on a final netlist (`NETLIST=... tests/latency/run.sh`)
  fails on run 17's netlist (no frame leaves a transmit port; the RTL reads
  12 cycles), and its result on a netlist is not to be trusted either way.
  Under Verilator the kit's flop models, which are built from primitives,
  let a flop two clock buffers below another take that flop's new value at
  the same edge. A two-flop test with the kit's models showed it at every
  edge, and `UNIT_DELAY=#1` did not change it. On the same netlist a copy of
  the script with probes and two edits that move no edge (the core clock
  started after `#0`, the input offset held in a variable) passed with
  12 cycles, and the copy with the probes alone failed, so the order of
  evaluation decides the result. The testbench's own latency run, which the
  sign-off command runs on the netlist, forwards every frame (398.0 ns
  against 444.8 ns in run 17). The idle power check simulates the netlist
  with the same models under Verilator, so its activity carries the same
  hazard, and its figures are estimates.
- Found by reading and not tested: after a transmit reset the core is told
  that a copy already reported sent was aborted (its cells are released
  correctly, only the report differs), and a copy still flushing when
  `rst_tx_n` ends could push its abort marker into the cleared egress FIFO.
  The egress unit bench's check that an underrun aborts the copy fails when
  its counters start from random values (`+verilator+rand+reset+2`), since
  it compares a total against exactly one.
