# Phoebe-DDQ

Phoebe-DDQ is the duplicate-discard queue manager of a three-port HSR/PRP
redundancy switch. Frames from ring port A, ring port B and the interlink enter
on the west edge as 16-bit streams, are stored once in a shared cell buffer of
four SRAM banks, are looked up in a sequence table of three SRAMs that decides
which copies are duplicates, and leave in order on three transmit ports on the
east edge, with the HSR tag inserted or stripped. It is one flat block,
`phoebe_ddq`, in sky130hd with eight SRAM macros, clocked at 78.125 MHz.

![placed layout](doc/placed.png)

The picture is the placed database of run 02 c (`make picture`), not yet of a routed design, with the
sequence table and link table macros on the north edge and the four buffer
banks on the south edge.

The block is **not signed off**. The RTL is frozen at commit `798a2cc`
(see the RTL freeze section of `doc/plan.rst`). The flow stitches eight scan
chains, builds and balances the clock trees, and routes without global-route
overflow and with 0 detailed-routing violations, but no run has yet finished
its antenna rounds, so there is no final database, GDS, extracted timing or
whole sign-off run of the layout. What is open is listed below and in
`signoff/pending`.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| line rate, every port, minimum frames | 100% | 100.0% | bench run `workload` |
| ring-to-ring forwarding | 14 core cycles | 12 | `tests/latency/run.sh` |
| setup at ss, func, with OCV | 0 ns | -0.00 ns after global route (estimate), routed not reached | run 07 |
| hold at ss and ff | 0 ns | +0.08 ns after global route | run 07 |
| clk_core insertion delay | 3.5 ns | latest sink group 3.68 ns before padding (miss) | run 07 |
| clk_core skew across regions | 0.6 ns | group means 3.39 to 3.66 ns, one SRAM group 3.90 ns (placement parasitics) | run 06 |
| other clocks' skew | 0.5 ns | not measured on a routed tree | |
| regional gate enables meet setup | no exception | not measured | |
| idle power against full load | 15% | 9.73% at ss, placed design before the tree (estimate) | run 07 |
| static IR drop per rail | 3% | not measured | |
| starting utilization | 46% | 46.0% | run 07 |
| standard cells (estimate) | about 35,000 | 66,633 at the floorplan | run 07 |
| scan chains | 8, one clock each | 8 (2,530 x 4, 368, 368, 575, 86), shift simulation passes on the placed netlist | run 06 |
| mutants caught, all modules | 26 of 30 | 23 (pending) | `signoff --only mutants` |
| mutants caught, control logic | 14 of 20 | 14 | `signoff --only mutants` |
| line and branch coverage | 90% | 98.6% and 96.9% | `signoff --only coverage` |

Timing figures of paths through the SRAMs rest on their typical-only Liberty
views and are estimates, as are the power figures. The runs are described in
`runs/`.

## Test

    bash .ci/run

This runs `make ci`: the project's own checks (`make own`, which runs
`tests/run_own.sh`: the unit benches, the latency, four-state, `hash_pair` and
`late_copy` scripts and the reference model's tests, where a failure counts as
a miss only while `signoff/pending` lists its key), the sign-off command on the
function checks (lock, design, the twelve testbench runs, coverage and
mutants), the flow
through detailed placement, which stops on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply,
`signoff run --early` on the placed database, and `scripts/check_floorplan.py`,
which holds the placement to the floorplan and scan targets. One run on a fresh
clone took about 40 minutes on a 15-core machine, 20 of them in global
placement.

Other targets: `make synth floorplan pdn place` (front end, checkpoints in
`build/phoebe_ddq/`), `make cts route_global route eco final clocks` (back end),
`make signoff` (everything from a clean checkout to GDS, then the own checks,
the layout checks of `tests/run_own.sh layout` and a whole `signoff run` into
`build/signoff-full`), `make model` (the Murphi models, outside CI) and
`make picture`. The layout checks are the scan shift simulation
(`tests/scan/run.sh`), the per-region clock report (`make clocks`), the idle
power check (`tests/power/run.sh`) and `scripts/utilization.py`. Each was seen
to fail on a bad input, but none has run on a final database yet, so each is
listed in `signoff/pending`.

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

- No back-end run has finished: runs 06 and 07 reached 0 detailed-routing
  violations and were stopped in their antenna rounds, each of which reruns
  detailed routing for 20 to 60 minutes. There is no final database, GDS,
  extracted timing, IR drop, layout picture of a routed design or whole
  sign-off run, and `make signoff` has not completed.
- clk_core misses its insertion limit: the registers behind the queue
  manager's local gates are at 3.68 ns at ss before any padding, so the
  balanced tree sits near 3.7 ns against 3.5 ns.
- The idle-power, clock, scan and utilization checks have run only on placed
  databases.
- The all-modules mutant bar is missed (23 of 30); the survivors change nothing
  at the ports by reading of the RTL, which is not a proof.
- The design is 1.9 times the estimated cell count, mostly in the queue
  manager's descriptors and copy counts held in flops.
- Known functional limits are listed in `doc/design_review.rst` and shown by
  two own scripts that fail and are listed in `signoff/pending`: a second
  source on a live table entry is dropped and counted (`hash_pair`), and a
  good copy arriving 14 or more numbers late is discarded (`late_copy`).
