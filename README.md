# Phoebe-DDQ

Phoebe-DDQ is the duplicate-discard queue manager of a three-port HSR/PRP
redundancy switch. Frames from ring port A, ring port B and the interlink enter
on the west edge as 16-bit streams, are stored once in a shared cell buffer of
four SRAM banks, are looked up in a sequence table of three SRAMs that decides
which copies are duplicates, and leave in order on three transmit ports on the
east edge, with the HSR tag inserted or stripped. It is one flat block,
`phoebe_ddq`, in sky130hd with eight SRAM macros, clocked at 78.125 MHz.

![routed layout](doc/layout.png)

The picture is the final database of release 1.5 (run 37; `make picture`),
with the sequence table and link table macros on the north edge, the four
buffer banks on the south edge and the logic spread between them, under the
metal fill.

Release 1.5 is commit `f27fccf`. Its release run, run 37
(`runs/37-release-run.rst`), built every stage from synthesis to the views
with `make final views` in a fresh clone with no build folder. The clone
started at commit `00a1521` and was brought to commit `eb09b8f` before its
ECO stage and to commit `07fc3ee` before its antenna stage, each of which
changes only that stage's script, so every stage ran with the script of
commit `f27fccf`. The clone was then brought to `f27fccf`, which adds
documents only, and `make signoff` there found every stage up to date and ran
the checks. Its whole sign-off run, run with `--record` because the new tree
moved the main figures, ended `SIGNOFF PASS` (28 passed, the record renewed
and not compared), and `make signoff` exited 0. The build took 162 minutes
(with the antenna stage run twice) and `make signoff` 73.

Commit `2492d69`, after release 1.5, mends the sweep interval counter, which
at a `SWEEP_INTERVAL` of 2 could be left by lookups at one visit every fourth
cycle and keep an entry past its age, and adds the bench test `sweep_pace`,
which fails on release 1.5's RTL. That RTL has no release. Its layout from an
empty folder (runs 39 and 40 a, `runs/39-sweep-counter-mend.rst`,
`runs/40-clock-slew.rst`) misses the 3.5 ns `clk_core` insertion limit
(3.547 ns at ss) and breaks the constraints' clock-path slew limit at 283
clock network pins at ss (Known issues, below). Release 1.5 therefore stays
the release, with the sweep counter of its own commit, while the interface
reference and the plan on the main branch describe the mended counter.

The block is **not signed off**: the specification counts it signed off only
when one `make signoff` run gives `SIGNOFF PASS` and the project's own checks
pass. In run 37 the own checks passed 14 of 14, and the layout checks passed
`scan_shift`, `scan_timing`, `clock_tree`, `idle_power` and `utilization` and
missed the two listed in `signoff/pending`:

- `clock_slew`: 258 of 23,978 clock network pins are over the constraints'
  0.210 ns at ss as judged (246 by the timer alone) and 195 over 150 ps at
  tt. The 162 pins of the six nets with parallel drivers (the trunk nets and
  rails of `clk_core`, three `clkinv_16` each) are judged by ngspice,
  calibrated against the timer on single-driver nets, and 156 of them are
  over at ss (worst 358.1 ps); the other pins are judged by the timer (worst
  511.7 ps at `clk_core_seq_21_feed_1/A`, the second stage of an inverter-pair
  root). Every register clock pin meets the limit (111.3 ps at tt, sign-off).
- `unit_areas`: 5,822 cells lie outside their unit's revised area (queue 2,666, egress 1,113, ingress 978, registers 489, writer 405, sequence engine 171); the third attempt (run 27) held every unit but cost total negative slack and left routing overflow.

`signoff/pending` also holds a `tool:` row: sign-off's electrical check does
not apply the constraints' clock-path limit (Tools, below). Since the list is
not empty, `signoff run --release` was not run.

Release 1.4 is commit `acf2a4a` (run 35), release 1.3 commit `f8d66b0`
(run 34), release 1.2 commit `44e1d30` (runs 29 and 30), release 1.1 commit
`2cef617` (run 25) and release 1.0 commit `4ad879b` (run 15). Their whole
sign-off runs ended `SIGNOFF PASS`, and none of them is signed off by the
specification's rule. Their changes are recorded in their release runs'
records and in `runs/table.rst`.

The figures of releases 1.3, 1.4 and 1.5, from their release runs:

| Figure | Limit | Release 1.3 (run 34) | Release 1.4 (run 35) | Release 1.5 (run 37) |
|---|---|---|---|---|
| `clk_core` insertion at ss, without derate | 3.5 ns | 3.015 to 3.427 ns | 3.033 to 3.449 ns | 3.092 to 3.476 ns |
| `clk_core` skew at ss, tt, ff | 0.6 ns | 0.412, 0.246, 0.180 ns | 0.416, 0.255, 0.185 ns | 0.385, 0.245, 0.173 ns |
| other clocks' skew at ss | 0.5 ns | 0.348 ns | 0.269 ns | 0.335 ns |
| regional enable slack at ss | 0 ns | 7.38 ns | 7.27 ns | 7.25 ns |
| clock network pins over 0.210 ns at ss | 0 | 467 as judged, 457 by the timer, worst 612.3 ps (miss) | 504 as judged, 493 by the timer, worst 643.6 ps (miss) | 258 as judged, 246 by the timer, worst 511.7 ps (miss) |
| clock network pins over 150 ps at tt | 0 | 378 (miss, worst 409.7 ps) | 386 (miss, worst 431.2 ps) | 195 (miss, worst 332.5 ps) |
| padding stages | | 797 | 797 | 891 |
| idle power against full load, ss and ff | 15% | 13.72%, 13.19% | 13.90%, 13.34% | 14.16%, 13.49% |
| cells outside their unit's planned area | 0 | 6,081 (miss) | 5,822 (miss) | 5,822 (miss) |
| setup at ss, hold at ff | 0 ns | +0.056, +0.005 ns | +0.123, +0.0004 ns | +0.114, +0.020 ns |
| synthesized cells | 105,000 | 69,524 | 70,707 | 70,707 |
| standard-cell area | | 853,920 um2 | 854,801 um2 | 856,813 um2 |
| workload power at tt | | 121.45 mW | 120.63 mW | 121.25 mW |
| ring-to-ring latency in the bench, RTL | 444.8 ns | 404.3 ns | 398.0 ns | 398.0 ns |
| whole sign-off run | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF PASS` |

Release 1.5 keeps release 1.4's RTL and synthesis, so its synthesized cells,
tests, bench figures and mutant draw are release 1.4's. Its tree has 246
fewer clock network pins over the limit at ss as judged than release 1.4
and 209 fewer than release 1.3, and 191 fewer over 150 ps at tt than release
1.4. The hold margin at ff is +0.020 ns (release 1.4: +0.0004 ns); the ECO
rounds now repair hold whenever it is below 0.01 ns, and in run 37 the first
round's repair added four hold buffers. Other figures are worse than release
1.4's and within their limits: the latest `clk_core` sink is 0.027 ns later
(0.024 ns left to the 3.5 ns), the other clocks' skew at ss rose from 0.269
to 0.335 ns (`clk_rxb`), the worst regional enable slack fell from 7.266 to
7.246 ns, setup at ss is 0.009 ns thinner, the cell area is 2,012 um2 (0.2%)
larger, workload power rose from 120.63 to 121.25 mW and idle power from
13.90% to 14.16% of full load at ss. The tree has 94 more padding stages,
since the inverter pairs reach their parts sooner than the buffers they
replace and the balance pads the parts to the latest part before them.

## Known issues

The constraints hold every clock network pin to 0.210 ns
(`set_max_transition -clock_path`) in both modes and at every corner, and the
sign-off command's electrical check does not judge that limit (Tools). The
main branch's layout breaks it at these items, named as the sign-off keys
name them. The figures are the timer's slews on the extracted final database
of run 40 a (`make final views` from an empty folder at commit `308cb9b`,
whose flow and RTL the main branch has; the clock report of `make clocks`
with `CLOCK_LIMITS=slew`, the line "by the timer alone"):

| Item | Pins over 0.210 ns | Worst pin |
|---|---|---|
| `phoebe_ddq:electrical:slew/func/ss_100C_1v60` | 283 | 580.8 ps at `clk_core_free_13_head/A` |
| `phoebe_ddq:electrical:slew/func/tt_025C_1v80` | 167 | 415.2 ps at `clk_core_free_13_head/A` |
| `phoebe_ddq:electrical:slew/func/ff_n40C_1v95` | 97 | 321.8 ps at `clk_core_free_13_head/A` |
| `phoebe_ddq:electrical:slew/shift/ss_100C_1v60` | 283 | 580.8 ps at `clk_core_free_13_head/A` |
| `phoebe_ddq:electrical:slew/shift/tt_025C_1v80` | 167 | 415.2 ps at `clk_core_free_13_head/A` |
| `phoebe_ddq:electrical:slew/shift/ff_n40C_1v95` | 97 | 321.8 ps at `clk_core_free_13_head/A` |

Release 1.5's layout (run 37) has 246 such pins at ss by the timer. The pins
over lie on the nets of `clk_core`'s trunk stages and rails, which have three
`clkinv_16` drivers each and whose loads the timer gives the edge of one
driver alone, and on the feeds and roots of parts far from the trunk. Every
register clock pin is within the limit. Run 40 (`runs/40-clock-slew.rst`)
gives the causes and the tree changes tried: a trunk of single inverters
took the pins over at ss to 10 to 16 on placement estimates but put the
latest `clk_core` sink at 4.2 to 4.4 ns, against the 3.5 ns limit; rails of
single-driver runs with a second stage beside each overloaded inverter pair
(commit `285c084`) gave 150 pins over at ss, 82 at tt and 29 at ff on the
routed database with every clock target met (latest sink 3.302 ns at ss),
but the flow's first ECO round then stopped on pins with no access point, so
commit `b458f1b` took that change back out and the main branch builds the
tree of run 40 a.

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

Figures come from run 37, the release run of release 1.5: its whole sign-off
run and its own and layout checks, started by `make signoff` on a build made
from an empty folder. Timing at ss is functional mode with 5% derates and the
specified uncertainty on the extracted final layout. The clock insertion that
the specification's limit judges is the tree's own latency at ss without the
derate; `make clocks` gives the derated figure beside it (3.650 ns for the
latest sink).

| Target | Limit | Measured | Run |
|---|---|---|---|
| line rate, every port, minimum frames | 100% | 100.0% on the RTL and on the final netlist | run 37, bench run `workload` and its gate-level runs |
| ring-to-ring forwarding | 14 core cycles | 12 | run 37, `tests/latency/run.sh` on the RTL |
| ring-to-ring latency in the bench | the bench's bound, 444.8 ns | 398.0 ns on the RTL and on both netlists | run 37, bench run `latency` and its gate-level runs |
| setup, both modes, ss/tt/ff | 0 ns | +0.114 ns (func, ss) | run 37, sign-off |
| hold, both modes, ss/tt/ff | 0 ns | +0.020 ns (func and shift, ff) | run 37, sign-off |
| clock-pin slew at tt | 150 ps | 111.3 ps | run 37, sign-off |
| port registers' spread about their mean | sign-off bar | 179 ps (`clk_tx`, ss) | run 37, sign-off |
| clk_core insertion delay | 3.5 ns | 3.092 to 3.476 ns at ss | run 37, `make clocks` |
| clk_core skew across regions | 0.6 ns | 0.385 ns at ss, 0.245 ns at tt, 0.173 ns at ff | run 37, `make clocks` |
| other clocks' skew | 0.5 ns | 0.335 ns at ss, 0.179 ns at tt, 0.125 ns at ff | run 37, `make clocks` |
| regional gate enables | meet setup | 7.246 ns of slack at least, at ss | run 37, `make clocks` |
| slew at every clock network pin, both modes | 0.210 ns at ss, tt and ff (constraints), 150 ps at tt | 258 pins over 0.210 ns at ss as judged (156 of the 162 parallel-driver pins by calibrated simulation, worst 358.1 ps; the others by the timer, worst 511.7 ps); 195 over 150 ps at tt (miss, pending) | run 37, `make clocks` |
| slew, capacitance and fanout | Liberty and SDC | pass (worst capacitance 22.59 fF against 26.56 fF at ss); the clock-path limit is not judged (Tools) | run 37, sign-off |
| antenna | no violation | pass | run 37, sign-off |
| DRC, equivalence, RTL match, gate-level simulation, crossings | clean | pass | run 37, sign-off |
| routing opens, LVS, parasitics | clean | pass | run 37, sign-off |
| record of the main figures | within 2% of `runs/signoff.csv` | renewed from run 37 (21 figures), not compared | run 37, sign-off with `--record` |
| idle power against full load | 15% | 14.16%, 13.49% (estimate) | run 37, `tests/power/run.sh` |
| static IR drop per rail | 3% | 0.095% (estimate) | run 37, sign-off |
| die area | 6.25 mm2 | 6.24 mm2, fixed at RTL freeze | run 37, sign-off |
| synthesized cells | 105,000 (1.5 times the estimate of 70,000) | 70,707 | run 37, sign-off |
| mutants caught, all modules | 26 of 30 | 26 | run 37, sign-off |
| mutants caught, control logic | 14 of 20 | 15 | run 37, sign-off |
| line and branch coverage | 90% | 99.6% and 98.5% | run 37, sign-off |
| testbench runs | all pass | 19 of 19 | run 37, sign-off |
| reset test from the specification | all pass | 48 of 48 checks | run 37, `tests/resets/run.sh` |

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

The constraints hold the clock network to 0.210 ns at ss
(`set_max_transition -clock_path`), but the sign-off command's electrical
check does not judge that limit: it reads the constraints' slew limits
through the timer, which keeps the clock-path limit and does not apply it to
clock network pins. Run on release 1.1's final layout with the limit in its
constraints (`signoff run --only electrical`), the check passed 19 of 19
items while 586 clock network pins were over the limit at ss, and run again
on release 1.2's final layout with signoff 1.6d it passed 19 of 19 with 457
over, in release 1.4's whole sign-off run (run 35) 19 of 19 with 504
over as judged, and in release 1.5's (run 37) 19 of 19 with 258. The project's own `clock_slew` check (`make clocks CLOCK_LIMITS=slew`)
stands in for it, and judges the nets with parallel drivers by circuit
simulation, since the timer gives their loads the edge of one driver alone.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `phoebe_ddq.sv` is the top |
| `tb/` | the self-checking top-level testbench, quiet SRAM models, unit benches in `tb/unit/` (with the sweep measurement of runs 38 and 39, which checks nothing and is not an own check) |
| `tests/` | the latency, four-state, reset, register-capture, scan shift and idle-power scripts |
| `model/` | the frame-level Python reference model and the Murphi models |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | one Yosys or OpenROAD script per stage, driven by the `Makefile` |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review, models and integration notes |
| `runs/` | the run table and the records of runs that decided something |

## Open items

- Four mutants over all modules survive (26 of 30 are caught, the bar
  being 26) and five in control logic (15 of 20, against 14) in release
  draw of releases 1.4 and 1.5 (runs 35 and 37), which share their RTL. They invert a synchronizer stage of an egress abort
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
  good ring-A frame from another source. On the main branch's RTL (commit
  `2492d69`, `.ci/run` in run 39) the draw catches 26 of 30 and 16 of 20:
  it adds a caught mutant of the sweep counter and reports the unreset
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
- The mended sweep counter (commit `2492d69`) has no layout that meets the
  targets. Its build from an empty folder (run 39) met setup (+0.162 ns)
  and hold (+0.022 ns) in the flow's own report but put the latest
  `clk_core` sink at 3.547 ns at ss (102 sinks over 3.5 ns) and 293 clock
  network pins over 0.210 ns as judged (220 over 150 ps at tt). The tree
  stage cuts each region into parts of at most 2,000 flops within a 400 um
  half perimeter by halving, so a small move of the placement changes the
  part count (183 to 200) and the load on the trunk's rails, and release
  1.5 met the insertion limit by 0.024 ns only. Heads of a crowded rail
  behind tap buffers took the pins over on estimates from 275 to 147 but
  moved the latest sink from 3.368 to 3.598 ns (run 39, not routed). The
  specification's ECO rule (the mend as a patch applied to release 1.5's
  database) was not tried.
- The sweep round's lengthening by lookups (up to two core cycles for one
  lookup, and 2n + 1 for n lookups that hold off one visit), as the
  interface reference gives it, comes from a reading of the RTL and a unit
  simulation of the sequence engine alone (runs 38 and 39), not from a
  proof.
- 258 pins of the clock network are over the constraints' 0.210 ns at ss in
  release 1.5 as judged (195 over 150 ps at tt), listed as `clock_slew`.
  They lie on trunk nets (88), rails (82), feeds (70), root nets (16) and
  padding (2), and the worst is 511.7 ps at `clk_core_seq_21_feed_1/A`, the
  second stage of an inverter-pair root on one of the longest root wires.
  The trunk stages and rails are three `clkinv_16` in parallel, and the
  calibrated simulation reads 156 of their 162 pins over at ss (worst
  358.1 ps). A trunk of single inverters within the limit, or rails split
  into single inverters, put the latest sink 0.2 to 1.0 ns later in run 26,
  and four or six inverters a stage 0.04 and 0.18 ns later with pins still
  over in run 33, against 0.024 ns left to the 3.5 ns insertion limit in
  release 1.5; a rail split at its middle and a shorter stretch were not
  tried. The pairs' second stages over the limit sit 35% along the longest
  wires (run 33 found a stage halfway worse for the root), and a third stage
  on those wires was not tried. The simulation's calibration factor (1.8 to
  2.1) comes from the cells' SPICE netlists, which have no layout
  parasitics; the coupling between a trunk net and its rail is taken to
  ground. Every register clock pin meets the limit (111.3 ps at tt), and the
  sign-off command's electrical check does not judge the clock-path limit.
  The main branch's layout has the items listed under Known issues. The tree
  of commit `285c084` (run 40 b) met every clock target on its routed
  database with 150 pins over at ss by the timer, most of them on the
  three-driver trunk nets; why its first ECO round found flop reset pins
  with no access point was not examined.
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
