# Phoebe-DDQ

Phoebe-DDQ is the duplicate-discard queue manager of a three-port HSR/PRP
redundancy switch. Frames from ring port A, ring port B and the interlink enter
on the west edge as 16-bit streams, are stored once in a shared cell buffer of
four SRAM banks, are looked up in a sequence table of three SRAMs that decides
which copies are duplicates, and leave in order on three transmit ports on the
east edge, with the HSR tag inserted or stripped. It is one flat block,
`phoebe_ddq`, in sky130hd with eight SRAM macros, clocked at 78.125 MHz.

![placed layout](doc/placed.png)

The picture is the placed database of run 02 c (`make picture`), with the
sequence table and link table macros on the north edge and the four buffer
banks on the south edge.

The block is **not signed off**. The RTL, its testbench, the constraints and
the flow through detailed placement are complete, and the placed design meets
setup at ss. The back end has not yet produced a routed database or a GDS. What is open is listed below and in `signoff/pending`.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| line rate, every port, minimum frames | 100% | 100.0% | bench run `workload` |
| ring-to-ring forwarding | 14 core cycles | 12 | `tests/latency/run.sh` |
| setup at ss, func and shift, with OCV | 0 ns | +0.60 ns after placement (func, estimate), routed not reached | run 05 |
| hold at ss and ff | 0 ns | +0.10 ns at ff after global route | run 03 |
| clk_core insertion delay | 3.5 ns | 3.63 ns after the tree (miss) | run 03 |
| clk_core skew across regions | 0.6 ns | 1.03 ns after the tree (miss) | run 03 |
| other clocks' skew | 0.5 ns | 0.19 ns after the tree | run 03 |
| regional gate enables meet setup | no exception | not measured | |
| idle power against full load | 15% | not measured | |
| static IR drop per rail | 3% | not measured | |
| starting utilization | 46% | 44.6% at the floorplan | run 05 |
| standard cells (estimate) | about 35,000 | 65,065 at `FIFO_DEPTH` 16 | run 01 |
| mutants caught, all modules | 26 of 30 | 23 (pending) | `signoff --only mutants` |
| mutants caught, control logic | 14 of 20 | 14 | `signoff --only mutants` |
| line and branch coverage | 90% | 98.6% and 96.9% | `signoff --only coverage` |

Timing figures of paths through the SRAMs rest on their typical-only Liberty
views and are estimates. The runs are described in `runs/`.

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
`make model` (the Murphi models, outside CI) and `make picture`.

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
| `tests/` | the latency and four-state scripts |
| `model/` | the frame-level Python reference model and the Murphi models |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | one Yosys or OpenROAD script per stage, driven by the `Makefile` |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review, models and integration notes |
| `runs/` | the run table and the records of runs that decided something |

## Open items

- The clock tree misses its insertion and skew limits on clk_core, because the
  queue manager's local gates and the SRAM clock pins are not balanced against
  the registers.
- Detailed routing of run 03 left 147 antenna nets, so no routed database,
  GDS, extracted timing, power, IR drop or sign-off run of the layout exists.
- Scan chains are not stitched yet, so the scan shift simulation has not run.
- The all-modules mutant bar is missed (23 of 30); the survivors change nothing
  at the ports by reading of the RTL, which is not a proof.
- The design is 1.9 times the estimated cell count, mostly in the queue
  manager's descriptors and copy counts held in flops.
- Known functional limits are listed in `doc/design_review.rst` and shown by
  two own scripts that fail and are listed in `signoff/pending`: a second
  source on a live table entry is dropped and counted (`hash_pair`), and a
  good copy arriving 14 or more numbers late is discarded (`late_copy`).
