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

The block is **not signed off**. The RTL is frozen at commit `798a2cc`
(see the RTL freeze section of `doc/plan.rst`). Run 08 took the block through
every stage to GDS and through a whole sign-off run in both modes at every
corner, which ended `SIGNOFF FAIL`. Its misses are listed below and in
`signoff/pending`. Most of them follow from wire estimates that were half the
extracted capacitance until run 08 (`runs/08-extracted-wires.rst`): the RTL's
deepest paths and the clock tree were built against wires that sign-off does
not see.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| line rate, every port, minimum frames | 100% | 100.0% | bench run `workload` |
| ring-to-ring forwarding | 14 core cycles | 12 | `tests/latency/run.sh` |
| setup at ss, func, with OCV | 0 ns | -0.924 ns, 173 endpoints (miss) | run 08, sign-off |
| hold, func | 0 ns | -0.011 ns at ff, 3 endpoints (miss) | run 08, sign-off |
| hold, shift | 0 ns | -3.29 ns at ss, 965 endpoints (miss) | run 08, sign-off |
| clk_core insertion delay | 3.5 ns | 4.71 to 5.82 ns at ss (miss) | run 08, `make clocks` |
| clk_core skew across regions | 0.6 ns | 1.10 ns at ss, 0.43 ns at ff (miss) | run 08, `make clocks` |
| other clocks' skew | 0.5 ns | 0.02 to 0.27 ns | run 08, `make clocks` |
| clock slew at tt | 150 ps | 274 ps at 2,890 of 11,517 clock pins (miss) | run 08, sign-off |
| slew and capacitance | Liberty and SDC | 36 pins over 1.5 ns, one SRAM output at 122.8 fF (miss) | run 08, sign-off |
| antenna | no violation | 131 nets, ECO round skipped (miss) | run 08, sign-off |
| DRC, LVS, equivalence, RTL match, gate-level simulation | clean | pass | run 08, sign-off |
| idle power against full load | 15% | 10.57% at ss, 9.80% at ff (estimate) | run 08, `tests/power/run.sh` |
| static IR drop per rail | 3% | 0.043% on VPWR, 0.042% on VGND, fed at every met5 pin shape (estimate) | run 08, sign-off |
| starting and final utilization | 46% at start | 46.0% and 48.1% | run 08, `scripts/utilization.py` |
| standard cells | 70,000 (sign-off bar) | 66,633 at the floorplan, 79,502 final | run 08 |
| scan chains | 8, one clock each | 8 (2,530 x 4, 368, 368, 575, 86), shift simulation passes on the final netlist | run 08, `tests/scan/run.sh` |
| mutants caught, all modules | 26 of 30 | 23 (pending) | run 08, sign-off |
| mutants caught, control logic | 14 of 20 | 14 | run 08, sign-off |
| line and branch coverage | 90% | pass | run 08, sign-off |

Timing figures of paths through the SRAMs rest on their typical-only Liberty
views and are estimates, as are the power and IR figures. The runs are
described in `runs/`.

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
clone of the flow of run 08 took 47 minutes on a 15-core machine while two
back-end runs shared it.

Other targets: `make synth floorplan pdn place` (front end, checkpoints in
`build/phoebe_ddq/`), `make cts route_global route eco final clocks views`
(back end, the hand-off views in `build/phoebe_ddq/views/`), `make signoff`
(everything from a clean checkout to GDS and the views, then the own checks,
the layout checks of `tests/run_own.sh layout` and a whole `signoff run` into
`build/signoff-full`), `make model` (the Murphi models, outside CI) and
`make picture`. The layout checks are the scan shift simulation
(`tests/scan/run.sh`), the per-region clock report (`make clocks`), the idle
power check (`tests/power/run.sh`) and `scripts/utilization.py`. Each was seen
to fail on a bad input. On run 08 the scan, power and utilization checks pass
and the clock report fails, which `signoff/pending` lists. `ECO_ROUND=0` on
`make` skips the ECO stage's repair round, which routes every signal net again
(run 08 used it, see its record). A whole sign-off run took 41 minutes and
detailed routing 110 minutes at 6 threads on a 15-core machine.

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

- Setup misses by 0.924 ns at ss in functional mode, on paths of 40 to 50
  cells from the cell writer's lane choice to the buffer banks' addresses and
  the egress in-flight counts. Until run 08 every stage estimated wires from
  the technology LEF at half the extracted capacitance, so the RTL's depth was
  judged on estimates that hid about 7 ns. Closing it needs pipelining in the
  writer and queue manager, which the RTL freeze admits with this report as
  its reason.
- clk_core reaches its flops 4.71 to 5.82 ns after the edge at ss, against
  3.5 ns, with 1.10 ns of skew against 0.6 ns. The trunk, the regional gates
  driving long wires and the queue region's local gates over widely spread
  flops give 5.6 ns before padding. The clock slew at tt misses 150 ps at
  2,890 clock pins.
- Shift mode misses hold by 3.29 ns at ss on 965 functional crossings into
  synchronizers, whose clocks differ by up to 4.4 ns of insertion when every
  clock pulses together.
- The clk_tx port drives its tree root over 440 fF of wire (1.91 ns slew), and
  an SRAM read data pin drives 122.8 fF against its 27.56 fF limit.
- Run 08 was finished without the ECO round, so its 131 antenna nets have no
  diodes. The round ran on the same routed database in a second build
  folder (run 08 b): setup -0.714 ns, functional hold met and 92 antenna
  nets by `signoff run --only slack,antenna`, with no whole sign-off run.
- The all-modules mutant bar is missed (23 of 30); the survivors change nothing
  at the ports by reading of the RTL, which is not a proof.
- IR drop is analysed with the supply at every met5 pin shape, which shows
  little; the chip's real feed points are not known to the block.
- Known functional limits are listed in `doc/design_review.rst` and shown by
  two own scripts that fail and are listed in `signoff/pending`: a second
  source on a live table entry is dropped and counted (`hash_pair`), and a
  good copy arriving 14 or more numbers late is discarded (`late_copy`).
