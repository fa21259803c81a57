# Phoebe-DDQ

Phoebe-DDQ is the duplicate-discard queue manager of a three-port HSR/PRP
redundancy switch. Frames from ring port A, ring port B and the interlink enter
on the west edge as 16-bit streams, are stored once in a shared cell buffer of
four SRAM banks, are looked up in a sequence table of three SRAMs that decides
which copies are duplicates, and leave in order on three transmit ports on the
east edge, with the HSR tag inserted or stripped. It is one flat block,
`phoebe_ddq`, in sky130hd with eight SRAM macros, clocked at 78.125 MHz.

![routed layout](doc/layout.png)

The picture is the final database of run 08 (`make picture`), with the
sequence table and link table macros on the north edge, the four buffer banks
on the south edge and the logic between them, under the metal fill.

The block is **not signed off**. Run 08 (RTL `798a2cc`) is the latest run
that reached GDS and a whole sign-off run, which ended `SIGNOFF FAIL`; its
figures stand in the table below. Since then the RTL has had its last round of
changes (commit `c2d64dd`, each with its reason in the RTL freeze section of
`doc/plan.rst`): the writer and egress paths of 40 to 50 cells are registered,
the sequence table tracks a second source at an alternative index with an
18-number window, and six faults found by review and by the reset test are
fixed. A further change (commit `5b81f2f`) shortens the queue manager's
limit check and descriptor free map, the worst path that run 09 found. The
flow spreads the units at the channel's density, places every SRAM read-data
register beside its pin, builds the clock trees to a stage budget, repairs
antennas on the global routes and routes only changed nets in the ECO stage.
Runs 09 and 10 took the new RTL through placement, the tree and global route
only (`runs/09-closure-round.rst`), so no routed database of the new RTL
exists yet. Every miss is listed in
`signoff/pending`.

## Targets

Figures of run 08 come from its whole sign-off run on RTL `798a2cc`. The
function figures come from `signoff run --only lock,design,bench,coverage,mutants`
on RTL `c2d64dd` (run 09), and run 09 c's figures from its placement, tree and
global route with the flow's wire estimates, which are not sign-off figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| line rate, every port, minimum frames | 100% | 100.0% | run 09, bench run `workload` |
| ring-to-ring forwarding | 14 core cycles | 12 | run 09, `tests/latency/run.sh` |
| setup at ss, func, with OCV | 0 ns | -0.924 ns, 173 endpoints (miss); RTL `c2d64dd` -6.40 ns at global route, RTL `5b81f2f` -3.77 ns at global route, estimated (miss) | run 08, sign-off; runs 09 c and 10 |
| hold, func | 0 ns | -0.011 ns at ff, 3 endpoints (miss) | run 08, sign-off |
| hold, shift | 0 ns | -3.29 ns at ss, 965 endpoints, before the crossings between clocks were bounded; with `constraints/shift.sdc` as it is now, met at ss and -0.011 ns at ff on the same 3 endpoints as in functional mode; every chain's scan inputs timed and met at ss and ff | run 08, sign-off; run 08 database, `signoff run --only slack` and `tests/scan/scan_timing.tcl` |
| clk_core insertion delay | 3.5 ns | 4.71 to 5.82 ns at ss (miss); 6.54 to 6.92 ns on the new RTL's tree, estimated (miss) | run 08, `make clocks`; run 09 c |
| clk_core skew across regions | 0.6 ns | 1.10 ns at ss (miss); 0.39 ns at ss, 0.24 ns at tt on the new RTL's tree, estimated | run 08; run 09 c |
| other clocks' skew | 0.5 ns | 0.02 to 0.27 ns; 0.05 to 0.24 ns on the new RTL's tree | run 08; run 09 c |
| clock slew at tt | 150 ps | 274 ps at 2,890 clock pins (miss); 379 ps at 773 of 28,288 pins on the new RTL's tree, estimated (miss) | run 08, sign-off; run 09 c |
| slew and capacitance | Liberty and SDC | 36 pins over 1.5 ns, one SRAM output at 122.8 fF (miss) | run 08, sign-off |
| antenna | no violation | 131 nets (miss); 0 on the global routes of the new RTL, before detailed routing | run 08, sign-off; run 09 c |
| DRC, LVS, equivalence, RTL match, gate-level simulation | clean | pass | run 08, sign-off |
| idle power against full load | 15% | 10.57% at ss, 9.80% at ff (estimate) | run 08, `tests/power/run.sh` |
| static IR drop per rail | 3% | 0.043% on VPWR, 0.042% on VGND, fed at every met5 pin shape (estimate) | run 08, sign-off |
| die area | 6.25 mm2 | 6.24 mm2, fixed at RTL freeze | run 08 and run 09 |
| standard cells | 70,000 (sign-off bar) | 69,304 after synthesis on RTL `c2d64dd`, 69,070 on RTL `5b81f2f` | runs 09 and 10 |
| mutants caught, all modules | 26 of 30 | 24 (pending) | runs 09 and 10, sign-off |
| mutants caught, control logic | 14 of 20 | met | run 09, sign-off |
| line and branch coverage | 90% | pass | run 09, sign-off |
| testbench runs | all pass | 19 of 19 | runs 09 and 10, sign-off |
| reset test from the specification | all pass | 46 of 48 checks (pending) | `tests/resets/run.sh` on RTL `c2d64dd` |

Timing figures of paths through the SRAMs rest on their typical-only Liberty
views and are estimates, as are the power and IR figures. The runs are
described in `runs/`.

## Test

    bash .ci/run

This runs `make ci`. The flow runs through global placement in the
background, which stops on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply. Beside it run the
project's own checks (`make own`, which runs `tests/run_own.sh`: the unit
benches, the latency, four-state, `hash_pair`, `late_copy` and reset scripts
and the reference model's tests, where a failure counts as a miss only while
`signoff/pending` lists its key) and the sign-off command on the function
checks (lock, design, the twelve testbench runs, coverage and mutants). Then
`signoff run --early` reads the global placement, and
`scripts/check_floorplan.py` holds it to the floorplan and scan targets
(utilization, halos, pin sides, macro rows, routing layers and the eight
chains). One run of `.ci/run` on a fresh clone of commit `ac3723b`, with an
empty home folder, passed in 39 minutes on a 15-core machine that was running
a tree and global-route trial and an RTL engineer's simulations at the same
time; the timing-driven global placement takes about 37 of them.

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
and `scripts/utilization.py`. The flow runs at 12 threads. In run 08 a whole
sign-off run took 41 minutes and detailed routing 110 minutes at 6 threads.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only
`SIGNOFF PASS` from a whole run is signed off. It also uses Yosys with its
built-in slang front end, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout,
rumur (for `make model`), Python 3 with pytest, and the sky130A PDK with the
sky130hd cells and `sky130_sram_macros` under `$PDK_ROOT`.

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

- No routed database of the new RTL exists. Run 09 c's placement (RTL
  `c2d64dd`, the units spread at the channel's density) read -10.56 ns at ss
  and its global route -6.40 ns (TNS -1,704.8 ns), with no overflow and no
  antenna net on the global routes. Its worst paths ran about 60 cells from
  the writer's leave signals through the queue manager's exact limit check
  and descriptor choice into the descriptor free map. Commit `5b81f2f`
  shortened them: run 10's placement reads -8.39 ns (TNS -1,138.1 ns), still
  on the free map, and its global route -3.77 ns (TNS -1,292.4 ns, hold met,
  no overflow, no antenna net), on the queue manager's pointer gate enables
  and descriptor free count. The
  writer and egress paths of run 08 are no longer among the worst.
- The units do not stay in the areas that the floorplan plans for them.
  Forcing them there cost 5 to 17 ns of setup in the three ways tried
  (`runs/09-closure-round.rst`), so the placement spreads them and the floorplan
  check measures them against their areas as a listed layout check.
- clk_core insertion misses 3.5 ns: 6.54 to 6.92 ns at ss on run 09 c's tree
  (placement estimates), where the skew across regions (0.39 ns) and of the
  other clocks (0.05 to 0.24 ns) and every enable setup are met. At ss a
  `clkbuf_16` stage costs 0.40 to 0.55 ns and a gate 0.45 to 0.6 ns, and the
  trunk to the east gates and the regional trees alone take about 4 ns. At tt,
  773 clock pins are over 150 ps of slew (worst 379 ps at an SRAM clock pin).
- Setup at ss, hold at ff, the clk_tx port and SRAM read-data capacitance,
  clock slew and antennas are run 08's figures until a new database is routed.
  The flow changes aimed at each are described in `runs/09-closure-round.rst`.
- The all-modules mutant bar is missed (24 of 30). Five survivors change
  nothing at the ports by reading of the RTL, which is not a proof; the sixth
  needs all 16 release-walk jobs stored while the walk is busy.
- The reset test fails one check: a copy that `rst_tx_n` cuts on the wire with
  its last word already in the egress FIFO is counted twice in `TX_ABORT`.
- A source is dropped while two other sources hold both of its candidate
  indices (review of the sequence-table change, finding 1), and plain
  interlink frames of all sources share one number counter (finding 4). Both
  are stated in the specification and the design review.
- IR drop is analysed with the supply at every met5 pin shape, which shows
  little; the chip's real feed points are not known to the block.
