# Phoebe-DDQ

Phoebe-DDQ is the duplicate-discard queue manager of a three-port HSR/PRP
redundancy switch. Frames from ring port A, ring port B and the interlink enter
on the west edge as 16-bit streams, are stored once in a shared cell buffer of
four SRAM banks, are looked up in a sequence table of three SRAMs that decides
which copies are duplicates, and leave in order on three transmit ports on the
east edge, with the HSR tag inserted or stripped. It is one flat block,
`phoebe_ddq`, in sky130hd with eight SRAM macros, clocked at 78.125 MHz.

![routed layout](doc/layout.png)

The picture is the final database of release 1.6 (run 41; `make picture
BUILD_DIR=build/phoebe_ddq_eco`), with the sequence table and link table
macros on the north edge, the four buffer banks on the south edge and the
logic spread between them, under the metal fill.

Release 1.6 is commit `fda2b89`. It is the layout of release 1.5 with one ECO,
which mends the sweep interval counter. In release 1.5 a `SWEEP_INTERVAL` of
2 could be left by lookups at one visit every fourth core cycle, so an entry
could outlive its age (bench test `sweep_pace`, which fails on release 1.5's
RTL). The RTL, the flow and the constraints in `rtl/`, `flow/` and
`constraints/` are those of release 1.5 (commit `f27fccf`), frozen, so that
`make final` rebuilds its layout. The mend and the `sweep_pace` run are a
patch in `eco/`, which `make eco_source` applies to a copy of the RTL,
testbench and `design.json` in `build/phoebe_ddq_eco/src/`. `make eco_final`
adds 16 gates (an `a31o_1` before each count flop) to the frozen
antenna-routed database with every other cell locked,
then runs the flow's two later repair rounds, its antenna stage, its final
stage and the views in `build/phoebe_ddq_eco/`. The ECO has its own sign-off
configuration, `signoff/phoebe_ddq_eco.toml`, with the same limits, the
patched RTL and a `[frozen]` table that holds the ports, pins, outline,
clock tree and placement of the frozen layout.

Its release run, run 41 (`runs/41-sweep-interval-eco.rst`), built the frozen
layout from an empty folder with `make final` in a worktree of commit
`f27fccf`, which gave release 1.5's figures in every stage (final setup
+0.114 ns, hold +0.020 ns). In a clone of commit `fda2b89` on that folder,
`make views` and `make eco_final` then built the frozen views and the ECO
with its views, and `make signoff` found every stage up to date and ran the
checks.
Its whole sign-off run of `signoff/phoebe_ddq_eco.toml`, run with
`--record` because the ECO configuration had no record, ended `SIGNOFF PASS`
(29 passed, 21 figures written to `runs/signoff.csv` and not compared).
Run 42 (`runs/42-clock-slew-known-issues.rst`) repeated the build from an
empty folder in a clone of commit `5225e4d`, where the clock-path slew misses
are no longer on the pending list, with the same figures in every stage. Its
whole sign-off run ended `SIGNOFF PASS` (30 passed, the record compared
within its bars), and `make signoff` failed on `clock_slew` after 4 hours.

The block is **not signed off**: the specification counts it signed off only
when one `make signoff` run gives `SIGNOFF PASS` and the project's own checks
pass. The own layout check `clock_slew` fails on release 1.6, because clock
network pins are over the constraints' clock-path slew limit (Known issues),
so `make signoff` fails. The other layout checks on the ECO's final database
pass `scan_shift`, `scan_timing`, `clock_tree`, `idle_power` and
`utilization` and miss `unit_areas`, the one item in `signoff/pending`: 5,822
cells of the frozen placement lie outside their unit's revised area (queue
2,666, egress 1,113, ingress 978, registers 489, writer 405, sequence engine
171). Since the list is not empty, `signoff run --release` was not run.

Release 1.5 is commit `f27fccf` (run 37), release 1.4 commit `acf2a4a` (run
35), release 1.3 commit `f8d66b0` (run 34), release 1.2 commit `44e1d30`
(runs 29 and 30), release 1.1 commit `2cef617` (run 25) and release 1.0
commit `4ad879b` (run 15). Their whole sign-off runs ended `SIGNOFF PASS`,
and none of them is signed off by the specification's rule. Their changes
are recorded in their release runs' records and in `runs/table.rst`.

The figures of releases 1.5 and 1.6, from their release runs:

| Figure | Limit | Release 1.5 (run 37) | Release 1.6 (run 41) |
|---|---|---|---|
| `sweep_pace` (13 entries 80 us after their pair) | all gone | 8 of 13 held (fail) | 13 gone (pass) |
| `clk_core` insertion at ss, without derate | 3.5 ns | 3.092 to 3.476 ns | 3.092 to 3.476 ns |
| `clk_core` skew at ss | 0.6 ns | 0.385 ns | 0.385 ns |
| other clocks' skew at ss | 0.5 ns | 0.335 ns | 0.335 ns |
| clock network pins over 0.210 ns at ss | 0 | 258 as judged, 246 by the timer, worst 511.7 ps (miss) | 258 as judged, 246 by the timer, worst 511.7 ps (miss) |
| clock network pins over 150 ps at tt | 0 | 195 (miss, worst 332.5 ps) | 195 (miss, worst 332.5 ps) |
| idle power against full load, ss and ff | 15% | 14.16%, 13.49% | 14.16%, 13.49% |
| cells outside their unit's planned area | 0 | 5,822 (miss) | 5,822 (miss, the frozen placement) |
| setup at ss, hold at ff | 0 ns | +0.114, +0.020 ns | +0.114, +0.020 ns |
| synthesized cells | 105,000 | 70,707 | 70,602 (the patched RTL) |
| standard-cell area | | 856,813 um2 | 856,969 um2 |
| workload power at tt | | 121.25 mW | 121.25 mW |
| ring-to-ring latency in the bench, RTL | 444.8 ns | 398.0 ns | 398.0 ns |
| mutants caught, all and control | 26 of 30, 14 of 20 | 26, 15 | 26, 16 |
| whole sign-off run | `SIGNOFF PASS` | `SIGNOFF PASS` (28 passed) | `SIGNOFF PASS` (29 passed, with `frozen`) |

Release 1.6 keeps release 1.5's clock tree, placement and every other cell
in place, so its clock figures, the pins over the clock-path limit and the
cells outside their unit's area are release 1.5's. The ECO adds 16 gates and
one buffer (156 um2 of cell area), and the sign-off command's `frozen`
check found 17 cells added, 0 removed or moved, 1 resized and 76 nets
rerouted. Ring-to-ring forwarding stays at 12 core cycles and line rate at
100%. The synthesized cell count is that of the patched RTL, which the
equivalence check compares with the final netlist; the frozen RTL gives
70,707.

## Known issues

The constraints hold every clock network pin to 0.210 ns
(`set_max_transition -clock_path`) in both modes and at every corner.
Release 1.6 misses that limit at the items below, named as the sign-off
command names them. Its electrical check does not judge the clock-path
limit, so these items pass there and are listed here, and the project's own
`clock_slew` check (`make clocks CLOCK_LIMITS=slew`) fails on them. The
figures are the timer's slews on the extracted final database of the ECO in
run 41 (the line "by the timer alone" of the clock report of `make clocks
BUILD_DIR=build/phoebe_ddq_eco`), and run 42 read the same.

| Item | Pins over 0.210 ns | Worst pin |
|---|---|---|
| `phoebe_ddq_eco:electrical:slew/func/ss_100C_1v60` | 246 | 511.7 ps at `clk_core_seq_21_feed_1/A` |
| `phoebe_ddq_eco:electrical:slew/func/tt_025C_1v80` | 163 | 336.7 ps at `clk_core_egress_4_gate/CLK` |
| `phoebe_ddq_eco:electrical:slew/func/ff_n40C_1v95` | 87 | 257.9 ps at `clk_core_egress_4_gate/CLK` |
| `phoebe_ddq_eco:electrical:slew/shift/ss_100C_1v60` | 246 | 511.7 ps at `clk_core_seq_21_feed_1/A` |
| `phoebe_ddq_eco:electrical:slew/shift/tt_025C_1v80` | 163 | 336.7 ps at `clk_core_egress_4_gate/CLK` |
| `phoebe_ddq_eco:electrical:slew/shift/ff_n40C_1v95` | 87 | 257.9 ps at `clk_core_egress_4_gate/CLK` |

At ss the pins over lie on the nets of `clk_core`'s trunk stages (88) and
rails (82), on feeds (70), among them the second stages of inverter-pair
roots on the longest root wires, on root nets (16) and on padding (2). The
trunk stages and rails have three `clkinv_16` drivers each, and the timer
gives their loads the edge of one driver alone. The `clock_slew` check
judges those 162 pins by ngspice, calibrated against the timer on
single-driver nets, and reads 156 of them over at ss (worst 358.1 ps), 258
pins over in all. At tt, 195 pins are over the specification's 150 ps
(worst 332.5 ps). Every register clock pin is within the limit (111.3 ps at
tt, sign-off).

The limit is missed because of the 3.5 ns `clk_core` insertion target, which
the tree meets with 0.024 ns left. A faster edge on the trunk and rails costs
a stage or a slower trunk, and a trunk of single inverters within the limit
puts the latest sink at 4.2 to 4.4 ns. A pair's second stage on the longest
root wires needs a third stage, or a feed for which its part has no room.
The trials are recorded in runs 16 to 21, 26, 31 to 33, 37 and 40.

## Changes in release 1.6

| Change | Effect | Run |
|---|---|---|
| The sweep interval count waits at its end until the waiting visit has issued, as a patch in `eco/` applied to a copy of the frozen RTL | at a `SWEEP_INTERVAL` of 2 the sweep keeps one visit every second core cycle once lookups are over; `sweep_pace` passes (release 1.5's RTL holds 8 of 13 entries) | 39, 41 |
| The mend is laid out as an ECO on release 1.5's antenna-routed database: 16 gates, every other cell locked | 16 cells added, 1 buffer by the repair rounds, 76 nets rerouted, no cell moved; setup +0.114 ns and hold +0.020 ns as before, and the clock figures unchanged | 41 |
| `make signoff` judges the ECO's layout with `signoff/phoebe_ddq_eco.toml`, and CI also runs the testbench on the patched RTL | the released RTL is simulated on every landing | 41 |

## Changes in release 1.5

| Change | Effect | Run |
|---|---|---|
| A root whose part has no room for a `clkbuf_16` feed becomes an inverter pair (`clkinv_8` in its place, `clkinv_16` 35% along the wire) | root-net pins over 0.210 ns at ss from 327 to 16; feed-net pins 8 to 70, the pairs' second stages among them | 37 |
| The clock report reads a pin's latency on either transition | the report reads the middle of a pair, which sees the rising clock edge as a fall | 37 |
| The ECO rounds repair setup at every violating endpoint and without pin swaps | setup +0.114 ns at ss after the rounds, where the earlier repair left -0.046 ns on the new tree | 37 |
| The ECO rounds repair hold below 0.01 ns with a 0.03 ns margin, with delay cells where the resizer passes over an endpoint | hold +0.020 ns at ff | 36, 37 |
| The antenna stage adds diodes beside a gate pin still over the rule after its reroute, doubling them each pass | one net at ratio 4,227 against 3,130 met the rule with seven diodes | 37 |

## Changes in release 1.4

Release 1.4 mends eight faults of release 1.3's RTL that were seen at the
ports with inputs within the interface reference. Each mend has a test that
fails on release 1.3's RTL and passes on release 1.4's (run 35), and a row
in the RTL freeze table of `doc/plan.rst`:

| Fault in release 1.3 | Mend | Test |
|---|---|---|
| A cut-through copy whose frame completed while it was read lost its read limit and ran its egress FIFO dry (`TX_ABORT`) | the egress takes the frame's length when its frame completes | `tb/unit/run_egress.sh`, two cut-through copies |
| Walks of long aborted copies or long bad frames held every lane closed, and short ring frames were cut at the receive side (`RX_DROP`) | the release walk takes the job with the fewest cells left, reservations are given back at each check, and aborts wait while more than one job waits | bench `walk_backlog` |
| With the cell pool dry the interlink lane lost every returning cell to the ring lanes until its receive FIFO overflowed | spare cells are refilled in turn, and a lane that waits four cycles for a cell truncates its frame (`NO_BUFFER`) | bench `pool_dry` |
| After `rst_core_n` ended a copy held by `tready`, the port's next copy was lost without a count | the transmit side owes the end of the frame through the reset | bench `core_reset_held` |
| `rst_core_n` while a ring clock was stopped sent the ring FIFO's old words to the interlink as a good frame | a ring lane stays closed until its write side has answered the core's release | bench `break_core_reset` |
| A frame cut just before its sequence word was checked with number 0 and counted in `DISCARD` | the words that close a cut frame are marked and never taken as received halfwords | bench `cut_before_sequence` |
| The interlink copy of an 18-byte HSR frame kept its sequence halfword | the stripped copy ends at halfword 5 | bench `hsr_shortest` |
| `rst_cfg_n` cleared the held register request under the core's capture of it | the held request has no reset and loads only outside `rst_cfg_n` | own check `tests/cfg_capture/run.sh` |

With these, every receive port takes frames of 18 to 1,536 bytes 12 idle
cycles apart without loss at the receive side (`doc/interface.rst`, Line
rate), and `rst_core_n` may be asserted while a ring clock is stopped. The
interface reference, the plan and the integration notes were corrected in
sixteen places where they were false of the design or left a rule to be
guessed.

## Targets

Figures come from run 41, the release run of release 1.6: its whole sign-off
run of the ECO's configuration and its own and layout checks, started by
`make signoff` on a frozen build made from an empty folder and the ECO on it. Run 42
repeated every figure below and compared the record within its bars.
Timing at ss is functional mode with 5% derates and the
specified uncertainty on the extracted final layout. The clock insertion that
the specification's limit judges is the tree's own latency at ss without the
derate; `make clocks` gives the derated figure beside it (3.650 ns for the
latest sink).

| Target | Limit | Measured | Run |
|---|---|---|---|
| line rate, every port, minimum frames | 100% | 100.0% on the RTL and on the final netlist | run 41, bench run `workload` and its gate-level runs |
| ring-to-ring forwarding | 14 core cycles | 12 | run 41, `tests/latency/run.sh` on the frozen RTL |
| ring-to-ring latency in the bench | the bench's bound, 444.8 ns | 398.0 ns on the RTL and on both netlists | run 41, bench run `latency` and its gate-level runs |
| setup, both modes, ss/tt/ff | 0 ns | +0.114 ns (func, ss) | run 41, sign-off |
| hold, both modes, ss/tt/ff | 0 ns | +0.020 ns (func and shift, ff) | run 41, sign-off |
| clock-pin slew at tt | 150 ps | 111.3 ps | run 41, sign-off |
| port registers' spread about their mean | sign-off bar | 179 ps (`clk_tx`, ss) | run 41, sign-off |
| clk_core insertion delay | 3.5 ns | 3.092 to 3.476 ns at ss | run 41, `make clocks` |
| clk_core skew across regions | 0.6 ns | 0.385 ns at ss, 0.245 ns at tt, 0.173 ns at ff | run 41, `make clocks` |
| other clocks' skew | 0.5 ns | 0.335 ns at ss, 0.179 ns at tt, 0.125 ns at ff | run 41, `make clocks` |
| regional gate enables | meet setup | 7.246 ns of slack at least, at ss | run 41, `make clocks` |
| slew at every clock network pin, both modes | 0.210 ns at ss, tt and ff (constraints), 150 ps at tt | 258 pins over 0.210 ns at ss as judged (156 of the 162 parallel-driver pins by calibrated simulation, worst 358.1 ps; the others by the timer, worst 511.7 ps); 195 over 150 ps at tt (miss, Known issues) | run 41, `make clocks` |
| slew, capacitance and fanout | Liberty and SDC | pass (worst capacitance 22.59 fF against 26.56 fF at ss); the clock-path limit is not judged (Known issues) | run 41, sign-off |
| antenna | no violation | pass | run 41, sign-off |
| DRC, equivalence, RTL match, gate-level simulation, crossings | clean | pass | run 41, sign-off |
| routing opens, LVS, parasitics | clean | pass | run 41, sign-off |
| record of the main figures | within 2% of `runs/signoff.csv` | written from run 41 for the ECO configuration (21 figures); 23 of 23 items within their bars in run 42 | runs 41 and 42, sign-off |
| idle power against full load | 15% | 14.16%, 13.49% (estimate) | run 41, `tests/power/run.sh` |
| static IR drop per rail | 3% | 0.095% (estimate) | run 41, sign-off |
| die area | 6.25 mm2 | 6.24 mm2, fixed at RTL freeze | run 41, sign-off |
| synthesized cells | 105,000 (1.5 times the estimate of 70,000) | 70,602 (the patched RTL) | run 41, sign-off |
| mutants caught, all modules | 26 of 30 | 26 | run 41, sign-off |
| mutants caught, control logic | 14 of 20 | 16 | run 41, sign-off |
| line and branch coverage | 90% | 99.6% and 98.5% | run 41, sign-off |
| testbench runs | all pass | 19 of 19 | run 41, sign-off |
| reset test from the specification | all pass | 48 of 48 checks | run 41, `tests/resets/run.sh` |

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
testbench runs, coverage and mutants) on the frozen RTL, and the design and
testbench checks of `signoff/phoebe_ddq_eco.toml` on the copy that the
sweep interval patch makes (`make eco_source`), with `sweep_pace` among its
runs. Then `signoff run --early` reads the
global placement, and `scripts/check_floorplan.py` holds it to the floorplan
and scan targets (utilization, halos, pin sides, macro rows, routing layers
and the eight chains). The specification's aim for CI is 20 minutes, and
CI misses it: `.ci/run` on commit `e03a05a` in a fresh clone with an empty
`HOME` passed in 1,953 s (33 minutes), with the machine otherwise idle. The global placement and the function checks set
that time.

Other targets: `make synth floorplan pdn global place` (front end,
checkpoints in `build/phoebe_ddq/`), `make cts route_global route eco final
clocks views` (back end of the frozen design, the views in
`build/phoebe_ddq/views/`, each read back by the tool that uses it),
`make eco_source` and `make eco_final` (the sweep interval ECO on the frozen
antenna-routed database, and its final database and views in
`build/phoebe_ddq_eco/`), `make signoff` (everything from a clean checkout
to GDS and the views, the ECO included, then the own checks, the layout
checks of `tests/run_own.sh layout` on the ECO's final database and a whole
`signoff run` of `signoff/phoebe_ddq_eco.toml` into `build/signoff-full`),
`make model` (the Murphi models, outside CI) and `make picture`. The layout checks are the scan shift simulation and the
scan-input timing of every chain (`tests/scan/`), the per-region clock report
(`make clocks`, at ss, tt and ff, run once for the specification's clock
targets and once for the slew at every clock network pin in both modes), the idle power
check (`tests/power/run.sh`) and `scripts/utilization.py`. The flow runs at 12 threads. In run 37, on a
15-core machine with 47 GB and a routed trial of the same tree beside it,
from an empty build folder, synthesis took 2 minutes, global placement 43,
the tree 8, global routing 7, detailed routing 35, the three ECO rounds with
their extractions 33, the antenna stage 15 (its second run, with three diode
passes), the final stage 4 and the views 7, and `make signoff` then ran the
own checks, the layout checks and a whole sign-off run in 73 minutes.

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

The sign-off command's electrical check reads the constraints' slew limits
through the timer, which keeps `set_max_transition -clock_path` but does not
apply it to clock network pins, so the check does not judge the clock-path
limit (in run 41 it passed 19 of 19 items with 246 pins over at ss by the
timer). The specification has the project measure that limit itself: the
own `clock_slew` check (`make clocks CLOCK_LIMITS=slew`) reads the slew at
every clock network pin in both modes at ss, tt and ff, judges the nets with
parallel drivers by circuit simulation, and fails `make signoff` where a pin
is over.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `phoebe_ddq.sv` is the top |
| `tb/` | the self-checking top-level testbench, quiet SRAM models, unit benches in `tb/unit/` (with the sweep measurement of runs 38 and 39, which checks nothing and is not an own check) |
| `tests/` | the latency, four-state, reset, register-capture, scan shift and idle-power scripts |
| `model/` | the frame-level Python reference model and the Murphi models |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | one Yosys or OpenROAD script per stage, driven by the `Makefile` |
| `signoff/` | the sign-off configurations of the frozen design and of the ECO, their shared part, the locked limits and the pending list |
| `eco/` | the sweep interval ECO: the RTL and testbench patch, the script that finds its nets in the frozen netlist, the layout script and its make rules |
| `doc/` | specification, interface, design review, models and integration notes |
| `runs/` | the run table and the records of runs that decided something |

## Open items

- Four mutants over all modules survive (26 of 30 are caught, the bar
  being 26) and four in control logic (16 of 20, against 14) in the draw
  on release 1.6's patched RTL (run 41); releases 1.4 and 1.5 (runs 35 and
  37) had a fifth in control logic. The nine survivors of those releases invert a synchronizer stage of an egress abort
  report, leave a write lane's progress count unreset, hold bit 6 of the
  first cell of release-walk slot 13 at 0, hold a leave's last flag at 1 in
  the link length, hold an egress's take at 1 in its lane choice, invert the
  interlink descriptor record's load condition, hold the sequence engine's
  lane take at 1 for `c0_seq`, leave an egress's frame count unreset and
  invert a write lane's frame-end flag in the class record. None of them has
  a better test yet. Read against the RTL, but neither proved nor
  simulated, five of them look invisible at the ports: the inverted abort
  stage adds one mismatch cycle only as a reset ends, when no copy is in
  service; the progress count is cleared at the lane's next frame start
  before any egress reads it; the held take only reloads the lane choice
  while the egress is idle, and the take loads it again; the held lane take
  changes only the number carried by sweeps, which mark nothing; and the
  held last flag stores a length that the frame's last leave overwrites
  before any copy is complete. Two look visible, with tests designed and
  not written: the unreset frame count on `txB` after `rst_tx_n` alone
  leaves an underrun's copy uncounted in `TX_ABORT`, and the inverted
  record load lets a bad ring-B frame reach the interlink in place of a
  good ring-A frame from another source. On release 1.6's patched RTL the
  draw adds a caught mutant of the sweep counter and reports the unreset
  egress frame count as proved equivalent, which the reading above takes as
  visible (not examined), and the other eight survivors are those above. The release walk now takes the shortest job first, so
  `walk_full` no longer fills all 16 job slots, and no bench run shows
  the data of slot 13. `idle_wake` relies on a one-cycle wake-up of a closed clock
  gate, which the specification leaves free.
- Releases 1.4 and 1.5 have 1,183 more synthesized cells than release 1.3,
  and release 1.5 has 2,893 um2 (0.3%) more cell area. ABC's script without `buffer -c` gave 67,009 cells and
  845,764 um2 (run 36 b) but missed setup by 0.056 ns at the final stage on
  a release-walk path, after its last ECO round stopped on `RSZ-0074`; a
  fourth round added no cell and left the path at -0.056 ns.
- Release 1.6 is an ECO, so `rtl/` and the frozen build keep release 1.5's
  sweep interval counter, and only the copy that `make eco_source` patches,
  the ECO's layout and its sign-off configuration carry the mend. The unit
  benches, the latency, four-state and reset scripts and the reference
  model's tests of `make own` run on the frozen RTL. The mended RTL laid out
  from an empty folder (runs 39 and 40 a) put the latest `clk_core` sink at
  3.547 ns at ss, against the 3.5 ns limit, since a small move of the
  placement changes the tree stage's parts.
- The sweep round's lengthening by lookups (up to two core cycles for one
  lookup, and 2n + 1 for n lookups that hold off one visit), as the
  interface reference gives it, comes from a reading of the RTL and a unit
  simulation of the sequence engine alone (runs 38 and 39), not from a
  proof.
- Of the ways to meet the clock-path slew limit (Known issues), a rail
  split at its middle, a shorter last stretch and a third stage on the
  longest root wires were not tried. The tree of commit `285c084`, with
  single-driver rails and a second stage beside each overloaded inverter
  pair, met every clock target on a routed database of the mended RTL with
  150 pins over at ss by the timer (run 40 b), most of them on the
  three-driver trunk nets, but its first ECO round found flop reset pins
  with no access point, which was not examined. The simulation's
  calibration factor (1.8 to 2.1) comes from the cells' SPICE netlists,
  which have no layout parasitics, and the coupling between a trunk net and
  its rail is taken to ground.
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
