import argparse
import fnmatch
import re
import sys

import odb

parser = argparse.ArgumentParser(description="Hold a placed database and the flow settings to the floorplan and scan targets.")
parser.add_argument("database", help="placed .odb")
parser.add_argument("--config", default="flow/config.tcl")
parser.add_argument("--netlist", default="build/phoebe_ddq/1_synth.v")
parser.add_argument("--unit-areas", action="store_true",
                    help="also hold each unit's registers and clock gates to its area of the channel")
parser.add_argument("--global-placement", action="store_true",
                    help="the database is not legalized yet, so cells inside macro halos are not judged")
arguments = parser.parse_args()

failures = []


def expect(condition, message):
    if not condition:
        failures.append(message)


def setting(name):
    found = re.search(rf"^set {name} (.+)$", config_text, re.M)
    if not found:
        sys.exit(f"{arguments.config} does not set {name}")
    return found.group(1).strip()


config_text = open(arguments.config).read()
db = odb.read_db(odb.dbDatabase.create(), arguments.database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
row_height = float(setting("row_height"))

# utilization and outline
core_area = core.dx() * core.dy() / dbu / dbu
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros) / dbu / dbu
logic = [inst for inst in cells if not inst.getMaster().getName().startswith("sky130_fd_sc_hd__tap")]
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in logic) / dbu / dbu
utilization = (cell_area + macro_area) / core_area
aspect = core.dx() / core.dy()
print(f"core {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um, aspect {aspect:.2f}, utilization {100 * utilization:.1f}%")
expect(float(setting("start_utilization")) == 0.46, "the flow does not start from 46% utilization")
expect(float(setting("aspect_ratio")) == 2.2, "the flow does not aim at a 2.2:1 outline")
expect(0.42 <= utilization <= 0.60, f"utilization {100 * utilization:.1f}% is outside 42% to 60%")
expect(2.0 <= aspect <= 2.4, f"aspect ratio {aspect:.2f} is not about 2.2:1")

# macro rows
by_name = {}
for inst in macros:
    for key in ("u_seq0", "u_seq1", "u_seq2", "u_link", "u_bank0", "u_bank1", "u_bank2", "u_bank3"):
        if fnmatch.fnmatch(inst.getName(), f"*{key}.u_macro"):
            by_name[key] = inst
expect(len(macros) == 8 and len(by_name) == 8, f"expected eight macros in the planned rows, found {sorted(by_name)}")
north = [by_name[key] for key in ("u_seq0", "u_seq1", "u_seq2", "u_link") if key in by_name]
south = [by_name[key] for key in ("u_bank0", "u_bank1", "u_bank2", "u_bank3") if key in by_name]
spacing = float(setting("macro_spacing"))
port1_room = float(setting("port1_room")) * dbu
for inst in north:
    box = inst.getBBox()
    room = 0 if inst is by_name.get("u_link") else port1_room
    expect(inst.getOrient() == "R0", f"{inst.getName()} is {inst.getOrient()}, not R0")
    expect(abs(core.yMax() - box.yMax() - room) < row_height * dbu,
           f"{inst.getName()} does not stand {room / dbu:g} um below the north core edge")
for inst in south:
    box = inst.getBBox()
    expect(inst.getOrient() == "MX", f"{inst.getName()} is {inst.getOrient()}, not MX")
    expect(0 <= box.yMin() - core.yMin() < row_height * dbu, f"{inst.getName()} is not flush with the south core edge")
for row in (north, south):
    for west, east in zip(row, row[1:]):
        gap = (east.getBBox().xMin() - west.getBBox().xMax()) / dbu
        least = float(setting("register_gap")) if east is by_name.get("u_link") else spacing
        expect(least <= gap < least + 2, f"{west.getName()} and {east.getName()} stand {gap:.2f} um apart, not {least:g}")
for inst in macros:
    expect(inst.getPlacementStatus() in ("FIRM", "LOCKED"), f"{inst.getName()} is not fixed")

# keep-outs and halos
halo = round(float(setting("macro_halo")) * dbu)
hard = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
soft = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
for inst in macros:
    box = inst.getBBox()
    covered = any(other.xMin() <= box.xMin() - halo and other.yMin() <= box.yMin() - halo
                  and other.xMax() >= box.xMax() + halo and other.yMax() >= box.yMax() + halo for other in hard)
    expect(covered, f"{inst.getName()} has no placement halo of {halo / dbu:g} um")
for row in (north[:3], south):
    for west, east in zip(row, row[1:]):
        mouth_x = (west.getBBox().xMax() + east.getBBox().xMin()) // 2
        covered = any(box.xMin() <= mouth_x <= box.xMax() for box in soft)
        expect(covered, f"the channel between {west.getName()} and {east.getName()} has no soft blockage")
intruders = 0
for inst in [] if arguments.global_placement else logic:
    if not inst.isPlaced():
        continue
    box = inst.getBBox()
    for macro in macros:
        outline = macro.getBBox()
        if (box.xMax() > outline.xMin() - halo and box.xMin() < outline.xMax() + halo
                and box.yMax() > outline.yMin() - halo and box.yMin() < outline.yMax() + halo):
            intruders += 1
expect(intruders == 0, f"{intruders} cells lie inside a macro halo")
if arguments.global_placement:
    print("cells inside macro halos are not judged before legalization")

# pin sides
sides = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        failures.append(f"{bterm.getName()} is not placed")
        continue
    box = boxes[0]
    if box.xMin() <= die.xMin():
        side = "west"
    elif box.xMax() >= die.xMax():
        side = "east"
    elif box.yMax() >= die.yMax():
        side = "north"
    else:
        side = "south"
    sides[bterm.getName()] = (side, box)
    layer = box.getTechLayer().getRoutingLevel()
    expect(1 <= layer <= 4, f"{bterm.getName()} is on {box.getTechLayer().getName()}, above met4")
groups = [
    ("west", ["rx*", "clk_core", "rst_core_n", "clk_rxa", "clk_rxb", "rst_rxa_n", "rst_rxb_n"]),
    ("east", ["tx*", "clk_tx", "rst_tx_n"]),
    ("north", ["cfg_*", "clk_cfg", "rst_cfg_n"]),
    ("south", ["scan_*", "test_mode"]),
]
for side, patterns in groups:
    for name, (placed, box) in sides.items():
        if any(fnmatch.fnmatch(name, pattern) for pattern in patterns):
            expect(placed == side, f"{name} is on the {placed} edge, not the {side}")
if "clk_core" in sides:
    middle = (sides["clk_core"][1].yMin() + sides["clk_core"][1].yMax()) / 2
    expect(abs(middle - (die.yMin() + die.yMax()) / 2) < 0.05 * die.dy(), "clk_core does not enter at mid-west")
if "u_bank0" in by_name:
    for name, (placed, box) in sides.items():
        if placed == "south":
            expect(box.xMax() < by_name["u_bank0"].getBBox().xMin(), f"{name} is not west of the bank row")
if "u_seq2" in by_name and "u_link" in by_name:
    for name, (placed, box) in sides.items():
        if placed == "north":
            inside = by_name["u_seq2"].getBBox().xMax() <= box.xMin() and box.xMax() <= by_name["u_link"].getBBox().xMin()
            expect(inside, f"{name} is not in the register port gap")

# unit areas
# Every register and clock gate that carries a unit's module path lies in that unit's area, within
# a legalization margin. Pin drivers and read-data registers stand beside their macros instead, and
# buffers that repair names after a net are left out.
def tcl_block(name):
    found = re.search(rf"^set {name} \{{(.*?)^\}}", config_text, re.M | re.S)
    if not found:
        sys.exit(f"{arguments.config} does not set {name}")
    entries = {}
    for line in found.group(1).splitlines():
        parts = line.split(None, 1)
        if len(parts) == 2:
            entries[parts[0]] = parts[1].strip()
    return entries


unit_prefixes = {unit: value.strip("{}").split() for unit, value in tcl_block("region_units").items()}
unit_boxes = {unit: [[float(number) * dbu for number in box.split()] for box in re.findall(r"\{([-\d.\s]+)\}", value)]
              for unit, value in tcl_block("region_boxes").items()}
exempt = re.compile(setting("region_exempt").strip("{}"))
margin = 20 * dbu
expect(set(unit_prefixes) == set(unit_boxes), "units and their areas do not match in the flow settings")
outside = {unit: [] for unit in unit_prefixes}
members = {unit: 0 for unit in unit_prefixes}
extent = {unit: None for unit in unit_prefixes}
for inst in logic if arguments.unit_areas else []:
    name = inst.getName()
    unit = next((unit for unit, prefixes in unit_prefixes.items() if any(name.startswith(prefix + ".") for prefix in prefixes)), None)
    if unit is None or exempt.search(name) or not inst.isPlaced():
        continue
    if not re.match(r"sky130_fd_sc_hd__(s?df|s?dlclkp)", inst.getMaster().getName()):
        continue
    members[unit] += 1
    box = inst.getBBox()
    reach = extent[unit] or (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    extent[unit] = (min(reach[0], box.xMin()), min(reach[1], box.yMin()), max(reach[2], box.xMax()), max(reach[3], box.yMax()))
    inside = any(x0 - margin <= box.xMin() and box.xMax() <= x1 + margin and y0 - margin <= box.yMin() and box.yMax() <= y1 + margin
                 for x0, y0, x1, y1 in unit_boxes.get(unit, []))
    if not inside:
        outside[unit].append(name)
for unit in unit_prefixes if arguments.unit_areas else []:
    reach = " ".join(f"{value / dbu:.0f}" for value in extent[unit]) if extent[unit] else "none"
    print(f"unit {unit}: {members[unit]} registers and gates within {reach}, {len(outside[unit])} outside its area")
    expect(members[unit] > 0, f"no cell of unit {unit} is placed")
    expect(not outside[unit], f"{len(outside[unit])} cells of unit {unit} lie outside its area, for example {outside[unit][:3]}")

# routing layers
expect(setting("signal_layers").strip("{}").split() == ["li1", "met4"], "signals are not limited to li1 to met4")
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    levels = {shape.getTechLayer().getRoutingLevel() for shape in net.getWire().getShapes() if not shape.isVia()}
    expect(max(levels, default=0) <= 4, f"{net.getName()} is routed above met4")
for name in ("VPWR", "VGND"):
    bterm = block.findBTerm(name)
    layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()} if bterm else set()
    expect(layers == {"met5"}, f"{name} pins are on {sorted(layers)}, not met5")

# scan flops
plain = [inst.getName() for inst in cells if re.match(r"sky130_fd_sc_hd__df", inst.getMaster().getName())]
scan = [inst for inst in cells if re.match(r"sky130_fd_sc_hd__sdf", inst.getMaster().getName())]
synthesized = len(re.findall(r"^\s*sky130_fd_sc_hd__(s?e?df\w+)\s", open(arguments.netlist).read(), re.M))
print(f"scan flops {len(scan)}, flops after synthesis {synthesized}")
expect(not plain, f"{len(plain)} flops are not scan flops, for example {plain[:3]}")
expect(len(scan) == synthesized, f"{len(scan)} scan flops for {synthesized} flops in the netlist")
unenabled = [inst.getName() for inst in scan if inst.findITerm("SCE").getNet() is None]
expect(not unenabled, f"{len(unenabled)} scan flops have no scan enable")
open_inputs = [inst.getName() for inst in scan if inst.findITerm("SCD").getNet() is None]
expect(not open_inputs, f"{len(open_inputs)} scan flops have an open scan input, for example {open_inputs[:3]}")

# scan chains
# Each chain runs from scan_in[i] to scan_out[i], through buffers that repair may have added.
BUFFER = re.compile(r"sky130_fd_sc_hd__((clk)?(buf|dlygate|dlymetal|clkdlybuf)|probec?_p)")
GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp")


def loads(net):
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if BUFFER.match(inst.getMaster().getName()):
                output = inst.findITerm("X")
                if output.getNet() is not None:
                    pending.append(output.getNet())
            else:
                found.append(iterm)
        found.extend(current.getBTerms())
    return found


def clock_root(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        pin = "CLK" if GATE.match(inst.getMaster().getName()) else "A"
        if inst.findITerm(pin) is None:
            return None
        net = inst.findITerm(pin).getNet()
    return None


chain_clocks = ["clk_core"] * 4 + ["clk_rxa", "clk_rxb", "clk_tx", "clk_cfg"]
chained = set()
lengths = []
for index, expected_clock in enumerate(chain_clocks):
    port = block.findBTerm(f"scan_in[{index}]")
    net = port.getNet() if port else None
    flops = []
    ended = False
    while net is not None and len(flops) <= len(scan):
        targets = loads(net)
        exits = [target for target in targets if isinstance(target, odb.dbBTerm) and target.getName() == f"scan_out[{index}]"]
        scan_inputs = [target for target in targets if isinstance(target, odb.dbITerm) and target.getMTerm().getName() == "SCD"]
        if exits:
            ended = True
            expect(not scan_inputs, f"chain {index} goes on past scan_out[{index}]")
            break
        if len(scan_inputs) != 1:
            failures.append(f"chain {index} reaches {len(scan_inputs)} scan inputs after {len(flops)} flops")
            break
        inst = scan_inputs[0].getInst()
        flops.append(inst)
        net = inst.findITerm("Q").getNet()
    expect(ended, f"chain {index} does not reach scan_out[{index}]")
    clocks = {clock_root(inst.findITerm("CLK")) for inst in flops}
    expect(clocks == {expected_clock}, f"chain {index} is clocked by {sorted(map(str, clocks))}, not {expected_clock}")
    if flops:
        expect(not re.search(r"sync\.stage1", flops[-1].getName()), f"chain {index} ends on a synchronizer's first stage")
    chained.update(inst.getName() for inst in flops)
    lengths.append(len(flops))
print(f"scan chains: {lengths}")
expect(len(chained) == len(scan) == sum(lengths), f"{len(chained)} flops in chains, {len(scan)} scan flops")
core_lengths = lengths[:4]
expect(max(core_lengths) - min(core_lengths) <= 1, f"the clk_core chains are not balanced: {core_lengths}")

for failure in failures:
    print(f"FAIL {failure}")
print(f"{'FAIL' if failures else 'PASS'}: floorplan and scan targets, {len(failures)} failures")
sys.exit(1 if failures else 0)
