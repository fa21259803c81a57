# Phoebe-DDQ

Phoebe-DDQ is the duplicate-discard queue manager of a three-port HSR/PRP
redundancy switch. Frames from ring port A, ring port B and the interlink enter
on the west edge as 16-bit streams, are stored once in a shared cell buffer of
four SRAM banks, are looked up in a sequence table of three SRAMs that decides
which copies are duplicates, and leave in order on three transmit ports on the
east edge, with the HSR tag inserted or stripped. It is one flat block,
`phoebe_ddq`, in sky130hd with eight SRAM macros, clocked at 78.125 MHz.

![routed layout](doc/layout.png)

The picture is the final database of run 15 (`make picture`), with the
sequence table and link table macros on the north edge, the four buffer banks
on the south edge and the logic spread between them, under the metal fill.

Release 1.0 is commit `4ad879b`, built by run 15, and the block is **not
signed off**. The specification counts the block signed off only when one
`make signoff` run gives `SIGNOFF PASS` and the project's own checks pass.
In run 15 the whole sign-off run that `make signoff` started ended `SIGNOFF
PASS` (29 checks passed, among them DRC, LVS, equivalence, the RTL match,
gate-level simulation, crossings, setup and hold in both modes at ss, tt and
ff, clocks, electrical limits, antennas, IR, power, the mutant bars and the
record of `runs/signoff.csv`), and `signoff run --release` on the same
database ended `SIGNOFF PASS` as well, but two of the project's own layout
checks missed and are listed in `signoff/pending`:

| Own check | Limit | Release 1.0 (run 15) |
|---|---|---|
| `clock_tree`: `clk_core` insertion at ss | 3.5 ns | 6.49 to 7.43 ns |
| `clock_tree`: `clk_core` skew across regions | 0.6 ns | 0.95 ns at ss, 0.49 ns at tt, 0.30 ns at ff |
| `unit_areas`: cells of each unit in its planned area | all | 4,235 queue manager cells outside, 7,735 in all |

A later run of `make signoff` at commit `d8019a3` on a machine whose flow
stages ran 1.8 to 2.2 times slower than run 15 (323 minutes in all) repeated
run 15's figures and ended the sign-off run with `SIGNOFF PASS`, but
`make signoff` exited 2: `reference_model` failed for want of pytest, which
only `.ci/run` installed, and `scan_shift` stopped at its fixed 1,200 s
limit. `make signoff` now checks every tool and module that it calls before
any work (`make tools`), and the scan shift limit follows the speed measured
in the run itself.

Run 15 began in a fresh clone with no build folder, and the clone was moved
once during detailed routing, from `efccccc` to `4ad879b`, by commits that
change only the testbench, its run list, documents and the pending list,
which no flow stage reads (`runs/15-release-run.rst`). Since the RTL freeze
every change to `rtl/` has its reason in the RTL freeze section of
`doc/plan.rst`.

## Since release 1.0

The main branch builds a new clock tree, which is not released yet. The tree
step places every cell itself: a trunk of three `clkinv_16` in parallel
every 850 um, each region split into parts of at most 2,000 flops within
400 um under a copy of its gate, one tree level below each part's root, and
local gate copies and leaf buffers that drive their flops themselves
(`doc/plan.rst`, clock tree). The parts are balanced below their heads at the
tree stage and again on the extracted wires in the first ECO round. Run 17
built it from run 15's placement (`runs/17-new-tree-routed.rst`), and its
extracted final database gives, from `make clocks`, with insertion judged
without the constraints' 5% late derate:

| Figure | Limit | Release 1.0 (run 15) | Main (run 17) |
|---|---|---|---|
| `clk_core` insertion at ss | 3.5 ns | 6.49 to 7.43 ns | 3.78 to 4.17 ns (4.37 ns derated) |
| `clk_core` skew at ss, tt, ff | 0.6 ns | 0.95, 0.49, 0.30 ns | 0.39, 0.34, 0.27 ns |
| other clocks' skew | 0.5 ns | 0.40 ns | 0.25 ns |
| padding stages | | 7,406 | 1,143 (870 at the tree stage, 273 in the first ECO round) |
| clock network pins over 150 ps at tt | 0 | 15 tree pins | 513 trunk and root pins (worst 938 ps) |
| regional enable slack at ss | 0 ns | 4.56 ns | 6.81 ns |

The whole sign-off run on run 17's final database ended `SIGNOFF PASS` (28
checks passed, setup +0.038 ns at ss, hold +0.004 ns at ff, 124.43 mW), and
`runs/signoff.csv` was renewed from it. The insertion still misses, because
the routed trunk nets, each carrying the heads of up to 69 parts, give the
third trunk stage 1.24 ns of input slew at ss, and idle power rose to 16.97%
of full load at ss against 15% (release 1.0: 13.44%). Three own checks miss
on the main branch, all listed in `signoff/pending` (`clock_tree`,
`unit_areas` and `idle_power`), so it is not signed off either. Standard-cell power by class at ss, in mW, from
`tests/power/run.sh`:

| Class | 1.0 idle | 1.0 full load | main idle | main full load |
|---|---|---|---|---|
| clock tree | 6.20 | 37.46 | 10.87 | 50.26 |
| padding stages | 0.89 | 5.30 | 0.48 | 2.27 |
| flops | 2.12 | 19.60 | 2.14 | 19.68 |
| other logic | 0.25 | 8.43 | 0.25 | 8.46 |
| all standard cells | 9.46 | 70.79 | 13.73 | 80.67 |

Run 17 is not a `make signoff` run from a clean checkout: its ECO rounds ran
apart from its routing at 6 threads. Power and IR figures rest on the
typical-only SRAM views and are estimates.

## Targets

Figures come from run 15 at commit `4ad879b`: its whole sign-off run and
its own checks, both started by `make signoff`. Timing at ss is functional
mode with 5% derates and the specified uncertainty on the extracted final
layout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| line rate, every port, minimum frames | 100% | 100.0% | run 15, bench run `workload` |
| ring-to-ring forwarding | 14 core cycles | 12 | run 15, `tests/latency/run.sh` |
| setup, both modes, ss/tt/ff | 0 ns | +0.055 ns (func, ss) | run 15, sign-off |
| hold, both modes, ss/tt/ff | 0 ns | +0.036 ns (func and shift, ff) | run 15, sign-off |
| clock-pin slew at tt | 150 ps | 129.8 ps | run 15, sign-off |
| port registers' spread about their mean | sign-off bar | 217 ps | run 15, sign-off |
| clk_core insertion delay | 3.5 ns | 6.49 to 7.43 ns at ss (miss, pending) | run 15, `make clocks` |
| clk_core skew across regions | 0.6 ns | 0.95 ns at ss (miss, pending), 0.49 ns at tt, 0.30 ns at ff | run 15, `make clocks` |
| other clocks' skew | 0.5 ns | 0.40 ns at most | run 15, `make clocks` |
| slew, capacitance and fanout | Liberty and SDC | pass (worst capacitance 23.61 fF against 26.56 fF) | run 15, sign-off |
| antenna | no violation | pass | run 15, sign-off |
| DRC, LVS, equivalence, RTL match, gate-level simulation, crossings | clean | pass | run 15, sign-off |
| idle power against full load | 15% | 13.44% at ss, 12.67% at ff (estimate) | run 15, `tests/power/run.sh` |
| static IR drop per rail | 3% | 0.053% (estimate) | run 15, sign-off |
| die area | 6.25 mm2 | 6.24 mm2, fixed at RTL freeze | run 15, sign-off |
| synthesized cells | 105,000 (1.5 times the estimate of 70,000) | 69,524 | run 15, sign-off |
| mutants caught, all modules | 26 of 30 | 27 | run 15, sign-off |
| mutants caught, control logic | 14 of 20 | 16 | run 15, sign-off |
| line and branch coverage | 90% | 99.1% and 97.2% | run 15, sign-off |
| testbench runs | all pass | 19 of 19 | run 15, sign-off |
| reset test from the specification | all pass | 48 of 48 checks | run 15, `tests/resets/run.sh` |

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
`hash_pair`, `late_copy` and reset scripts and the reference model's tests,
where a failure counts as a miss only while `signoff/pending` lists its key)
and the sign-off command on the function checks (lock, design, the 12
testbench runs, coverage and mutants). Then `signoff run --early` reads the
global placement, and `scripts/check_floorplan.py` holds it to the floorplan
and scan targets (utilization, halos, pin sides, macro rows, routing layers
and the eight chains). One run of `.ci/run` on a fresh clone of commit
`0fc5b7e`, with an empty home folder, passed in 24 minutes on a 15-core
machine with nothing else running, and one on commit `2a79a99` in 27 minutes
on the same machine beside an 8-thread flow run.

Other targets: `make synth floorplan pdn global place` (front end,
checkpoints in `build/phoebe_ddq/`), `make cts route_global route eco final
clocks views` (back end, the hand-off views in `build/phoebe_ddq/views/`, each
read back by the tool that uses it), `make signoff` (everything from a clean
checkout to GDS and the views, then the own checks, the layout checks of
`tests/run_own.sh layout` and a whole `signoff run` into
`build/signoff-full`), `make model` (the Murphi models, outside CI) and
`make picture`. The layout checks are the scan shift simulation and the
scan-input timing of every chain (`tests/scan/`), the per-region clock report
(`make clocks`, at ss, tt and ff), the idle power check (`tests/power/run.sh`)
and `scripts/utilization.py`. The flow runs at 12 threads. In run 15, on a
15-core machine with 47 GB and nothing else running, from an empty build
folder, synthesis took 2 minutes, global placement 33, the
tree 20, global routing 5, detailed routing 27, the three ECO rounds about
30 with their extractions, the antenna stage 3 and the final stage 4, and
`make signoff` then ran the views, the own checks and a whole sign-off run in
about 43 minutes, 166 minutes in all.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only
`SIGNOFF PASS` from a whole run is signed off. It also uses Yosys with its
built-in slang front end, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout,
rumur (for `make model`), Python 3 with pytest, and the sky130A PDK with the
sky130hd cells and `sky130_sram_macros` under `$PDK_ROOT`. `make tools`
(`scripts/check_tools.sh`), which `make own` and `make signoff` run first,
names whatever of these is missing and stops.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `phoebe_ddq.sv` is the top |
| `tb/` | the self-checking top-level testbench, quiet SRAM models, unit benches in `tb/unit/` |
| `tests/` | the latency, four-state, scan shift and idle-power scripts |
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
- On the main branch (run 17) `clk_core` misses its insertion delay (3.78 to
  4.17 ns at ss against 3.5 ns) and meets its skew (0.39 ns at ss). The
  routed trunk nets carry the heads of up to 69 parts each and give the
  third trunk stage 1.24 ns of input slew at ss, and 513 pins of the trunk
  and the root and tree nets are over 150 ps at tt. Release 1.0 misses both
  (6.49 to 7.43 ns, 0.95 ns).
- On the main branch idle power is 16.97% of full load at ss (limit 15%,
  release 1.0: 13.44%). Every root, tree buffer and leaf buffer of the new
  tree is a `clkbuf_16`, and with no traffic its trunk of parallel inverters,
  the ungated region and the four clocks without a regional gate keep them
  running, 4.7 mW more than release 1.0's tree (`runs/17-new-tree-routed.rst`).
- The units do not stay in the areas that the floorplan plans for them. A
  fenced placement (`make place PLACE_UNITS=1`) holds them but cost 9 ns of
  setup in run 16, so the placement spreads them and the floorplan check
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
  against 444.8 ns in run 17). The idle power check simulates the netlist with the same models
  under Verilator, so its activity carries the same hazard, and its figures
  are estimates.
- Found by reading and not tested: after a transmit reset the core is told
  that a copy already reported sent was aborted (its cells are released
  correctly, only the report differs), and a copy still flushing when
  `rst_tx_n` ends could push its abort marker into the cleared egress FIFO.
  The egress unit bench's check that an underrun aborts the copy fails when
  its counters start from random values (`+verilator+rand+reset+2`), since
  it compares a total against exactly one.
