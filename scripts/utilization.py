import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser(description="Starting and final utilization of the core.")
parser.add_argument("start", help="floorplan .odb, before placement")
parser.add_argument("final", help="final .odb")
parser.add_argument("--target", type=float, default=46.0, help="starting utilization in percent")
parser.add_argument("--tolerance", type=float, default=1.0, help="allowed distance from the target in points")
parser.add_argument("--final-max", type=float, default=70.0, help="highest final utilization in percent")
arguments = parser.parse_args()

# Fill, decap and tap cells carry no logic and are left out of both figures.
EXCLUDED = re.compile(r"sky130_fd_sc_hd__(fill|decap|tap)")


def utilization(path):
    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None or db.getChip() is None:
        sys.exit(f"UTILIZATION FAIL: cannot read {path}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macro_area += area
        elif not EXCLUDED.match(master.getName()):
            cell_area += area
            cells += 1
    return cells, cell_area, macro_area, core_area


rows = []
for stage, path in (("start", arguments.start), ("final", arguments.final)):
    cells, cell_area, macro_area, core_area = utilization(path)
    percent = 100.0 * (cell_area + macro_area) / core_area
    rows.append((stage, cells, cell_area, macro_area, core_area, percent))

print(f"{'stage':<6} {'cells':>7} {'cell um2':>11} {'macro um2':>11} {'core um2':>11} {'util %':>7}")
for stage, cells, cell_area, macro_area, core_area, percent in rows:
    print(f"{stage:<6} {cells:>7} {cell_area:>11.0f} {macro_area:>11.0f} {core_area:>11.0f} {percent:>7.1f}")

failures = []
start = rows[0][5]
final = rows[1][5]
if abs(start - arguments.target) > arguments.tolerance:
    failures.append(f"starting utilization {start:.1f}% is not within {arguments.tolerance:g} points of {arguments.target:g}%")
if rows[0][4] != rows[1][4]:
    failures.append("the core area changed between the floorplan and the final database")
if not start <= final <= arguments.final_max:
    failures.append(f"final utilization {final:.1f}% is not between the starting {start:.1f}% and {arguments.final_max:g}%")

for failure in failures:
    print(f"FAIL {failure}")
print("UTILIZATION PASS" if not failures else f"UTILIZATION FAIL: {len(failures)} failures")
sys.exit(1 if failures else 0)
