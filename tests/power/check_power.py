import json
import os
import re
import sys

work = sys.argv[1]
corners = sys.argv[2].split()
scope = sys.argv[3].split("/")
limit_pct = float(os.environ.get("POWER_LIMIT_PCT", "15"))
# wire words per minimum frame at line rate, and how close to it the loaded window must come
frame_words = 42
word_ns = 16.0
load_share = 0.9
# share of the netlist's pins that the simulation must annotate
annotated_share = 0.9

problems = []


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError:
        problems.append(f"missing {path}")
        return None


# activity windows
def window(case):
    text = read(os.path.join(work, f"{case}.log"))
    if text is None:
        return None
    span = re.search(r"POWER window ([\d.]+) ns to ([\d.]+) ns", text)
    ports = re.findall(r"POWER port (\d) rx_frames (\d+) rx_words (\d+) tx_frames (\d+) tx_words (\d+)", text)
    requests = re.search(r"POWER cfg_requests (\d+)", text)
    if not span or len(ports) != 3 or not requests:
        problems.append(f"{case} simulation gave no activity window")
        return None
    length = float(span.group(2)) - float(span.group(1))
    counts = [tuple(int(value) for value in port[1:]) for port in ports]
    return length, counts, int(requests.group(1))


full_window = window("full")
idle_window = window("idle")
if full_window:
    length, counts, _ = full_window
    expected = length / (frame_words * word_ns)
    for port, (rx_frames, rx_words, tx_frames, tx_words) in enumerate(counts):
        if rx_frames < load_share * expected:
            problems.append(f"full load window has {rx_frames} frames on receive port {port}, "
                            f"line rate gives {expected:.1f}")
        if tx_frames == 0:
            problems.append(f"full load window sends nothing on transmit port {port}")
if idle_window:
    length, counts, requests = idle_window
    if any(sum(port) for port in counts) or requests:
        problems.append(f"idle window is not idle: ports {counts}, {requests} register requests")


# annotation and clock gates
def annotation(case):
    text = read(os.path.join(work, case, "annotation.txt"))
    if text is None:
        return None
    annotated = re.search(r"^\s*vcd\s+(\d+)", text, re.M)
    unannotated = re.search(r"^\s*unannotated\s+(\d+)", text, re.M)
    if not unannotated:
        problems.append(f"{case}: cannot parse activity annotation")
        return None
    done = int(annotated.group(1)) if annotated else 0
    left = int(unannotated.group(1))
    share = done / max(done + left, 1)
    if share < annotated_share:
        problems.append(f"{case}: only {done} of {done + left} pins annotated from the simulation")
    return done, left


def vcd_densities(case, names):
    path = os.path.join(work, f"{case}.vcd")
    codes = {}
    scopes = []
    counts = {}
    first = last = None
    try:
        with open(path) as vcd:
            for line in vcd:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "$scope":
                    scopes.append(fields[2])
                elif fields[0] == "$upscope":
                    scopes.pop()
                elif fields[0] == "$var":
                    inner = scopes[len(scope):]
                    if "/".join(scopes[:len(scope)]) == "/".join(scope):
                        name = "/".join([".".join(inner), fields[4]]) if inner else fields[4]
                        if name in names:
                            codes.setdefault(fields[3], []).append(name)
                elif fields[0] == "$enddefinitions":
                    break
            counts = {code: 0 for code in codes}
            values = {}
            for line in vcd:
                if line[0] == "#":
                    last = int(line[1:])
                    if first is None:
                        first = last
                elif line[0] in "01xz":
                    code = line[1:].strip()
                    if code in counts:
                        if code in values and values[code] != line[0]:
                            counts[code] += 1
                        values[code] = line[0]
    except OSError:
        problems.append(f"missing {path}")
        return {}
    if first is None or last == first:
        problems.append(f"{case}: the VCD holds no time span")
        return {}
    span = (last - first) * 1e-12
    densities = {}
    for code, pins in codes.items():
        for pin in pins:
            densities[pin] = counts[code] / span
    return densities


def clocks(case):
    text = read(os.path.join(work, case, "clock_activity.txt"))
    if text is None:
        return {}
    reported = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) != 4:
            problems.append(f"{case}: cannot parse clock activity line '{line}'")
            continue
        reported[fields[0]] = (float(fields[1]), fields[3])
    if not any(name.endswith("/GCLK") for name in reported):
        problems.append(f"{case}: no clock gate outputs found")
    simulated = vcd_densities(case, set(reported))
    unsimulated = [name for name, (_, origin) in reported.items() if name.endswith("/GCLK") and origin != "vcd"]
    if unsimulated:
        problems.append(f"{case}: {len(unsimulated)} clock gate outputs take their activity from elsewhere than "
                        f"the simulation ({unsimulated[0]} {reported[unsimulated[0]][1]})")
    missing = [name for name in reported if name not in simulated]
    if missing:
        problems.append(f"{case}: {len(missing)} clock pins are not in the VCD ({missing[0]})")
    differing = []
    for name, (density, origin) in reported.items():
        gated = name.endswith("/GCLK")
        # the VCD counts each edge once, so a 1% step is several edges in the window
        if name in simulated and abs(density - simulated[name]) > 0.01 * max(simulated[name], 1e6 if gated else 0):
            differing.append(name)
    for name in differing[:5]:
        problems.append(f"{case}: {name} is analysed at {reported[name][0] / 2e6:.2f} MHz, simulated at "
                        f"{simulated[name] / 2e6:.2f} MHz")
    if len(differing) > 5:
        problems.append(f"{case}: {len(differing) - 5} more clock pins differ from the simulation")
    return reported


annotations = {case: annotation(case) for case in ("full", "idle")}
gates = {case: clocks(case) for case in ("full", "idle")}


# power by corner
def standard_cells(case, corner):
    design = read(os.path.join(work, case, f"power_{corner}.json"))
    srams = read(os.path.join(work, case, f"sram_{corner}.json"))
    if design is None or srams is None:
        return None
    try:
        groups = json.loads(design)
        instances = json.loads(srams)
    except json.JSONDecodeError as error:
        problems.append(f"{case} {corner}: cannot parse power report ({error})")
        return None
    fields = ("internal", "switching", "leakage", "total")
    total = groups["Total"]
    macro = {field: sum(instance[field] for instance in instances) for field in fields}
    if len(instances) != 8:
        problems.append(f"{case} {corner}: {len(instances)} SRAM instances, expected 8")
    # the report rounds each group to three digits
    if abs(groups["Macro"]["total"] - macro["total"]) > 0.01 * max(macro["total"], 1e-9):
        problems.append(f"{case} {corner}: macro group {groups['Macro']['total']:.3e} W differs from "
                        f"the SRAM instances' {macro['total']:.3e} W")
    cells = {field: total[field] - macro[field] for field in fields}
    if not cells["total"] > 0:
        problems.append(f"{case} {corner}: no standard-cell power")
        return None
    return cells, macro


results = {}
for corner in corners:
    results[corner] = {case: standard_cells(case, corner) for case in ("full", "idle")}

print(f"{'corner':<14} {'case':<5} {'internal':>10} {'switching':>10} {'leakage':>10} {'total':>10} {'srams':>10}  (mW)")
ratios = {}
for corner in corners:
    for case in ("full", "idle"):
        entry = results[corner][case]
        if entry:
            cells, macro = entry
            print(f"{corner:<14} {case:<5} {cells['internal'] * 1e3:>10.3f} {cells['switching'] * 1e3:>10.3f} "
                  f"{cells['leakage'] * 1e3:>10.3f} {cells['total'] * 1e3:>10.3f} {macro['total'] * 1e3:>10.3f}")
    if results[corner]["full"] and results[corner]["idle"]:
        ratios[corner] = 100.0 * results[corner]["idle"][0]["total"] / results[corner]["full"][0]["total"]


# power by class
# A problem here is printed as a note and leaves the verdict alone.
class_names = {"tree": "clock tree", "padding": "padding stages", "flops": "flops", "other": "other logic",
               "srams": "SRAM macros"}
notes = []


def classes(case, corner):
    path = os.path.join(work, case, f"classes_{corner}.json")
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        notes.append(f"{case} {corner}: no power by class ({error})")
        return None


lines = []
for corner in corners:
    split = {case: classes(case, corner) for case in ("full", "idle")}
    if not all(split.values()):
        continue
    lines.append(f"power by class at {corner}")
    lines.append(f"{'class':<16} {'cells':>7} {'idle mW':>9} {'idle %':>7} {'full mW':>9} {'full %':>7}")
    totals = {case: sum(entry["total"] for entry in split[case]["classes"].values()) for case in split}
    for name, label in class_names.items():
        entries = {case: split[case]["classes"][name] for case in split}
        if entries["full"]["cells"] != entries["idle"]["cells"]:
            notes.append(f"{corner}: {label} have {entries['idle']['cells']} cells idle "
                         f"and {entries['full']['cells']} at full load")
        lines.append(f"{label:<16} {entries['full']['cells']:>7} "
                     f"{entries['idle']['total'] * 1e3:>9.3f} {100 * entries['idle']['total'] / totals['idle']:>7.2f} "
                     f"{entries['full']['total'] * 1e3:>9.3f} {100 * entries['full']['total'] / totals['full']:>7.2f}")
    cell_sums = {case: totals[case] - split[case]["classes"]["srams"]["total"] for case in split}
    lines.append(f"{'standard cells':<16} {'':>7} {cell_sums['idle'] * 1e3:>9.3f} "
                 f"{100 * cell_sums['idle'] / totals['idle']:>7.2f} {cell_sums['full'] * 1e3:>9.3f} "
                 f"{100 * cell_sums['full'] / totals['full']:>7.2f}")
    lines.append(f"{'total':<16} {'':>7} {totals['idle'] * 1e3:>9.3f} {100.0:>7.2f} {totals['full'] * 1e3:>9.3f} "
                 f"{100.0:>7.2f}")
    lines.append(f"other logic includes {split['full']['physical']} fill, tap, decap and diode cells")
    for case in ("idle", "full"):
        design = split[case]["design_total"]
        lines.append(f"{case}: classes add up to {totals[case] * 1e3:.4f} mW, the design total is "
                     f"{design * 1e3:.4f} mW ({(totals[case] - design) * 1e6:+.2f} uW)")
        if abs(totals[case] - design) > 1e-4 * design:
            notes.append(f"{case} {corner}: classes add up to {totals[case] * 1e3:.4f} mW against the design's "
                         f"{design * 1e3:.4f} mW")
        if results[corner][case]:
            reported = results[corner][case][0]["total"]
            lines.append(f"{case}: standard cells by class {cell_sums[case] * 1e3:.3f} mW, in the table above "
                         f"{reported * 1e3:.3f} mW from a total rounded to three digits "
                         f"({(cell_sums[case] - reported) * 1e6:+.1f} uW)")
        if split[case]["stray_padding"]:
            notes.append(f"{case} {corner}: {split[case]['stray_padding']} padding cells are off the clock "
                         f"network and counted as other logic")
    lines.append("")
class_file = os.path.join(work, "power_classes.txt")
if lines:
    print()
    print("\n".join(lines))
    with open(class_file, "w") as handle:
        handle.write("\n".join(lines))
elif os.path.exists(class_file):
    os.remove(class_file)
for note in notes:
    print(f"POWER NOTE: {note}")

for case in ("full", "idle"):
    if annotations[case]:
        done, left = annotations[case]
        print(f"{case}: {done} pins annotated from the simulation, {left} not")
    local = 0
    running = 0
    for pin, (density, origin) in sorted(gates[case].items()):
        if "/" not in pin or pin.startswith("u_clocks."):
            print(f"{case}: {pin} {density / 2e6:.2f} MHz")
        else:
            local += 1
            running += density > 0
    print(f"{case}: {running} of {local} local clock gates pulse in the window")

for corner, ratio in ratios.items():
    print(f"idle over full load at {corner}: {ratio:.2f}% (limit {limit_pct:g}%)")
    if ratio > limit_pct:
        problems.append(f"idle standard-cell power is {ratio:.2f}% of full load at {corner}, over {limit_pct:g}%")
if len(ratios) != len(corners):
    problems.append("no ratio for some corners")

if ratios:
    print(f"FIGURE idle_power_pct {max(ratios.values()):.2f}")
if problems:
    for problem in problems:
        print(f"POWER FAIL: {problem}")
    sys.exit(1)
print("POWER PASS")
