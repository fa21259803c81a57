#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import os
import re
import shutil
import subprocess
import sys

PROCESSES = {"ss": "ss", "tt": "tt", "ff": "ff"}
SUPPLY_PINS = {"VPWR": "vdd", "VPB": "vdd", "VGND": "0", "VNB": "0"}
TIED_PINS = {"GATE": "vdd", "SCE": "0"}
HALF_PERIOD_NS = 5.0
START_NS = 0.1
STEP_PS = 5.0
MAX_STEP_PS = 5.0


class Failure(Exception):
    pass


def kit_files():
    pdk = os.environ.get("PDK_ROOT", "")
    if not pdk:
        raise Failure("PDK_ROOT is not set")
    models = f"{pdk}/sky130A/libs.tech/ngspice/sky130.lib.spice"
    cells = f"{pdk}/sky130A/libs.ref/sky130_fd_sc_hd/spice/sky130_fd_sc_hd.spice"
    for name, path in (("device models", models), ("cell netlists", cells)):
        if not os.path.isfile(path):
            raise Failure(f"the kit's {name} are missing: {path}")
    simulator = shutil.which("ngspice")
    if simulator is None:
        raise Failure("ngspice is not on the PATH")
    return simulator, models, cells


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# request
def read_request(path):
    request = {"circuits": []}
    circuit = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            kind, args = words[0], words[1:]
            if kind in ("corner", "liberty", "spef", "database"):
                request[kind] = args[0]
            elif kind == "circuit":
                circuit = {"name": args[0], "class": args[1], "nets": [], "drives": [], "cells": [],
                           "loads": [], "measures": []}
                request["circuits"].append(circuit)
            elif kind == "net":
                circuit["nets"].append(args[0])
            elif kind == "drive":
                circuit["drives"].append((args[0], float(args[1]), float(args[2])))
            elif kind == "cell":
                circuit["cells"].append((args[0], args[1], args[2], args[3], args[4], args[5], float(args[6])))
            elif kind == "load":
                circuit["loads"].append((args[0], args[1], float(args[2])))
            elif kind == "measure":
                circuit["measures"].append((args[0], args[1], float(args[2]), float(args[3])))
            else:
                raise Failure(f"{path}:{number}: unknown line {kind}")
    for key in ("corner", "liberty", "spef"):
        if key not in request:
            raise Failure(f"{path} names no {key}")
    return request


def read_liberty(path):
    wanted = ("slew_lower_threshold_pct_rise", "slew_upper_threshold_pct_rise", "slew_lower_threshold_pct_fall",
              "slew_upper_threshold_pct_fall", "slew_derate_from_library", "nom_voltage", "nom_temperature")
    found = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*(\w+)\s*:\s*([-\d.eE+]+)\s*;", line)
            if match and match.group(1) in wanted and match.group(1) not in found:
                found[match.group(1)] = float(match.group(2))
            if line.lstrip().startswith("cell ("):
                break
    missing = [name for name in wanted if name not in found]
    if missing:
        raise Failure(f"{path} gives no {', '.join(missing)}")
    return found


# parasitics
def read_spef(path, wanted):
    units = {"C": 1.0, "R": 1.0}
    scale = {"FF": 1e-3, "PF": 1.0, "OHM": 1.0, "KOHM": 1e3}
    names = {}
    nets = {}
    current = None
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                units[line[1]] = float(value) * scale[unit.upper()]
                continue
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if section == "names":
                parts = line.split()
                if not parts:
                    continue
                if len(parts) == 2 and parts[0].startswith("*") and parts[0][1:].isdigit():
                    names[parts[0]] = parts[1].replace("\\", "")
                    continue
                section = None
            if line.startswith("*D_NET"):
                parts = line.split()
                name = names.get(parts[1], parts[1].replace("\\", ""))
                if name in wanted:
                    current = {"id": parts[1], "total": float(parts[2]) * units["C"], "conn": [], "caps": [],
                               "res": []}
                    nets[name] = current
                    section = None
                continue
            if current is None:
                continue
            stripped = line.strip()
            if stripped in ("*CONN", "*CAP", "*RES"):
                section = stripped
                continue
            if stripped == "*END":
                current = None
                section = None
                continue
            parts = stripped.split()
            if not parts:
                continue
            if section == "*CONN" and parts[0] in ("*I", "*P"):
                current["conn"].append(parts[1])
            elif section == "*CAP" and len(parts) in (3, 4):
                current["caps"].append((parts[1:-1], float(parts[-1]) * units["C"]))
            elif section == "*RES" and len(parts) == 4:
                current["res"].append((parts[1], parts[2], float(parts[3]) * units["R"]))
    for name, net in nets.items():
        net["conn"] = [resolve(names, node) for node in net["conn"]]
        net["caps"] = [([resolve(names, node) for node in nodes], value) for nodes, value in net["caps"]]
        net["res"] = [(resolve(names, first), resolve(names, second), value) for first, second, value in net["res"]]
    missing = sorted(set(wanted) - set(nets))
    if missing:
        raise Failure(f"no parasitics for {len(missing)} nets in {path}, such as {missing[0]}")
    return nets


def plain(name):
    return name.replace("\\", "")


def resolve(names, node):
    node = node.replace("\\", "")
    head, separator, tail = node.partition(":")
    if head in names:
        head = names[head]
    return head + separator + tail


def cell_ports(path, masters):
    ports = {}
    with open(path) as stream:
        lines = iter(stream)
        for line in lines:
            parts = line.split()
            if len(parts) > 1 and parts[0].lower() == ".subckt" and parts[1] in masters:
                names = parts[2:]
                for follow in lines:
                    if not follow.startswith("+"):
                        break
                    names += follow[1:].split()
                ports[parts[1]] = names
    missing = sorted(set(masters) - set(ports))
    if missing:
        raise Failure(f"the kit's cell netlists have no {', '.join(missing)}")
    return ports


# decks
def write_deck(path, circuits, spef, ports, kit, corner):
    process = PROCESSES.get(corner["name"][:2])
    if process is None:
        raise Failure(f"no device model section for the corner {corner['name']}")
    nodes = {}

    # Circuits in one deck share no node, though one net's load may drive the next one's net.
    def node(name):
        name = (prefix, plain(name))
        if name not in nodes:
            nodes[name] = f"n{len(nodes) + 1}"
        return nodes[name]

    voltage = corner["nom_voltage"]
    lower = corner["slew_lower_threshold_pct_rise"] / 100.0
    upper = corner["slew_upper_threshold_pct_rise"] / 100.0
    derate = corner["slew_derate_from_library"]
    lines = [f"clock nets at {corner['name']}",
             f'.lib "{kit["models"]}" {process}',
             f'.include "{kit["cells"]}"',
             ".option scale=1e-6",
             f".temp {corner['nom_temperature']:g}",
             f"vdd vdd 0 {voltage:g}"]
    elements = 0
    fall_start = START_NS + HALF_PERIOD_NS
    measured = []
    for circuit in circuits:
        prefix = circuit["name"]
        lines.append(f"* {prefix}")
        own = {plain(name) for name in circuit["nets"]}

        # The database and the parasitics must agree on every pin of every simulated net.
        expected = {name: set() for name in own}
        for instance, master, input_pin, input_net, output_pin, output_net, lumped in circuit["cells"]:
            for pin, net in ((input_pin, input_net), (output_pin, output_net)):
                if plain(net) in expected:
                    expected[plain(net)].add(plain(f"{instance}:{pin}"))
        for pin_node, net, capacitance in circuit["loads"]:
            expected[plain(net)].add(plain(pin_node))
        for name, pins in expected.items():
            extracted = {pin for pin in spef[name]["conn"] if ":" in pin}
            if pins - extracted:
                raise Failure(f"the parasitics of {name} do not reach {len(pins - extracted)} of its pins, such as "
                              f"{sorted(pins - extracted)[0]}")
            if extracted - pins:
                raise Failure(f"the parasitics of {name} connect {len(extracted - pins)} pins that the database "
                              f"does not, such as {sorted(extracted - pins)[0]}")

        # wires
        for name in map(plain, circuit["nets"]):
            net = spef[name]
            pins = set(net["conn"])
            for nodes_of_cap, value in net["caps"]:
                inside = [item for item in nodes_of_cap if item in pins or item.startswith(name + ":")]
                if value <= 0 or not inside:
                    continue
                elements += 1
                lines.append(f"c{elements} {node(inside[0])} 0 {value:.6g}p")
            for first, second, value in net["res"]:
                if first == second:
                    continue
                elements += 1
                lines.append(f"r{elements} {node(first)} {node(second)} {max(value, 1e-3):.6g}")

        # input edges
        # A linear ramp has the timer's slew between the thresholds, so it spans the whole swing in
        # the slew divided by the thresholds' share of the swing.
        for pin_node, rise, fall in circuit["drives"]:
            rise_ns = rise * derate / (upper - lower) / 1e3
            fall_ns = fall * derate / (upper - lower) / 1e3
            elements += 1
            lines.append(f"v{elements} {node(pin_node)} 0 pwl(0 0 {START_NS:g}n 0 "
                         f"{START_NS + rise_ns:.6g}n {voltage:g} {fall_start:g}n {voltage:g} "
                         f"{fall_start + fall_ns:.6g}n 0)")

        # cells
        for instance, master, input_pin, input_net, output_pin, output_net, lumped in circuit["cells"]:
            connections = []
            for port in ports[master]:
                if port in SUPPLY_PINS:
                    connections.append(SUPPLY_PINS[port])
                elif port == input_pin:
                    connections.append(node(f"{instance}:{port}"))
                elif port == output_pin:
                    connections.append(node(f"{instance}:{port}"))
                elif port in TIED_PINS:
                    connections.append(TIED_PINS[port])
                else:
                    raise Failure(f"no level to tie the pin {port} of {instance} ({master}) to")
            elements += 1
            lines.append(f"x{elements} {' '.join(connections)} {master}")
            if output_net == "-":
                elements += 1
                lines.append(f"c{elements} {node(f'{instance}:{output_pin}')} 0 {lumped:.6g}p")
            elif plain(output_net) not in own:
                raise Failure(f"{instance} drives {output_net}, which is not simulated with it")

        # loads
        for pin_node, net, capacitance in circuit["loads"]:
            if capacitance > 0:
                elements += 1
                lines.append(f"c{elements} {node(pin_node)} 0 {capacitance:.6g}p")

        for pin_node, net, sta_rise, sta_fall in circuit["measures"]:
            if plain(pin_node) not in spef[plain(net)]["conn"]:
                raise Failure(f"{pin_node} is not on {net} in the parasitics")
            measured.append((circuit, pin_node, net, sta_rise, sta_fall, node(pin_node)))

    # Every node must hang on a resistor or a source, or the matrix is singular.
    for label in nodes.values():
        elements += 1
        lines.append(f"r{elements} {label} 0 1e12")
    stop = START_NS + 2 * HALF_PERIOD_NS
    labels = [item[5] for item in measured]
    for index in range(0, len(labels), 20):
        lines.append((".save " if index == 0 else "+ ") + " ".join(f"v({label})" for label in labels[index:index + 20]))
    lines += [".control",
              f"tran {STEP_PS:g}p {stop:g}n 0 {MAX_STEP_PS:g}p",
              "set filetype=ascii",
              f"write {os.path.basename(path)}.raw",
              "quit",
              ".endc",
              ".end"]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return measured


def run_deck(simulator, path):
    folder = os.path.dirname(path)
    log = path + ".log"
    data = path + ".raw"
    if os.path.exists(data):
        os.remove(data)
    with open(log, "w") as stream:
        result = subprocess.run([simulator, "-b", os.path.basename(path)], cwd=folder, stdout=stream,
                                stderr=subprocess.STDOUT)
    text = open(log, errors="replace").read()
    problem = re.search(r"(?im)^.*(timestep too small|singular matrix|simulation\(s\) aborted|"
                        r"no convergence|could not find|unknown subckt|error).*$", text)
    if result.returncode != 0 or problem or not os.path.exists(data):
        reason = problem.group(0).strip() if problem else f"exit status {result.returncode}"
        raise Failure(f"the simulation of {os.path.basename(path)} failed: {reason} (see {log})")
    return data


# waveforms
def read_data(path, labels):
    with open(path) as stream:
        text = stream.read()
    header, separator, values = text.partition("\nValues:\n")
    names = re.findall(r"(?m)^\s+\d+\s+(\S+)\s+\S+\s*$", header.partition("Variables:")[2])
    names = [re.sub(r"^v\((.*)\)$", r"\1", name).lower() for name in names]
    if not separator or not names or names[0] != "time":
        raise Failure(f"{path} holds no transient waveforms")
    numbers = values.split()
    width = len(names) + 1
    points = len(numbers) // width
    columns = {name: [float(numbers[point * width + 1 + index]) for point in range(points)]
               for index, name in enumerate(names)}
    missing = [label for label in labels if label.lower() not in columns]
    if missing:
        raise Failure(f"{path} has no waveform of {len(missing)} measured nodes")
    return columns["time"], [columns[label.lower()] for label in labels]


def crossing(times, values, level, rising, start, stop):
    for index in range(1, len(times)):
        if times[index] < start or times[index - 1] > stop:
            continue
        before, after = values[index - 1], values[index]
        if (rising and before < level <= after) or (not rising and before > level >= after):
            share = (level - before) / (after - before)
            return times[index - 1] + share * (times[index] - times[index - 1])
    return None


def edge_slew(times, values, corner, start, stop, label):
    voltage = corner["nom_voltage"]
    derate = corner["slew_derate_from_library"]
    first = values[next(index for index, time in enumerate(times) if time >= start)]
    rising = first < voltage / 2
    edge = "rise" if rising else "fall"
    lower = corner[f"slew_lower_threshold_pct_{edge}"] / 100.0 * voltage
    upper = corner[f"slew_upper_threshold_pct_{edge}"] / 100.0 * voltage
    begin = crossing(times, values, lower if rising else upper, rising, start, stop)
    end = crossing(times, values, upper if rising else lower, rising, start, stop) if begin is not None else None
    if begin is None or end is None:
        raise Failure(f"{label} did not cross both slew thresholds on its {'rising' if rising else 'falling'} edge")
    settled = [value for time, value in zip(times, values) if stop - 0.2e-9 <= time <= stop]
    target = voltage if rising else 0.0
    if not settled or max(abs(value - target) for value in settled) > 0.05 * voltage:
        raise Failure(f"{label} did not settle after its {'rising' if rising else 'falling'} edge")
    return edge, (end - begin) / derate * 1e12


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("request")
    parser.add_argument("results")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--work", required=True)
    options = parser.parse_args()
    try:
        simulator, models, cells = kit_files()
        request = read_request(options.request)
        jobs = max(1, min(options.jobs, 4))

        # cache
        digest = hashlib.sha256()
        for path in (options.request, request["spef"], request.get("database"), __file__, models, cells):
            if path:
                digest.update(file_hash(path).encode())
        key = digest.hexdigest()
        if os.path.exists(options.results):
            with open(options.results) as stream:
                if stream.readline().split() == ["key", key]:
                    print(f"clock net simulation: results of an earlier session with the same database and "
                          f"parasitics, {options.results}")
                    print("".join(line for line in stream if line.startswith("text ")).replace("text ", ""),
                          end="")
                    return 0
            os.remove(options.results)

        corner = read_liberty(request["liberty"])
        corner["name"] = request["corner"]
        wanted = sorted({plain(net) for circuit in request["circuits"] for net in circuit["nets"]})
        spef = read_spef(request["spef"], wanted)
        ports = cell_ports(cells, {cell[1] for circuit in request["circuits"] for cell in circuit["cells"]})
        kit = {"models": models, "cells": cells}

        # one deck for each multi-driver circuit, the single-driver ones shared among the rest
        multi = [circuit for circuit in request["circuits"] if circuit["class"] == "multi"]
        single = [circuit for circuit in request["circuits"] if circuit["class"] != "multi"]
        groups = [[circuit] for circuit in multi]
        shares = max(1, jobs - len(multi))
        groups += [single[index::shares] for index in range(shares) if single[index::shares]]
        os.makedirs(options.work, exist_ok=True)
        with open(os.path.join(options.work, ".spiceinit"), "w") as stream:
            stream.write("set ngbehavior=hsa\nset ng_nomodcheck\nset num_threads=1\n")
        decks = []
        for index, group in enumerate(groups):
            path = os.path.join(options.work, f"{request['corner']}_{index}.sp")
            decks.append((path, write_deck(path, group, spef, ports, kit, corner)))
        with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
            futures = [pool.submit(run_deck, simulator, path) for path, measured in decks]
            outputs = [future.result() for future in futures]

        # slews
        rows = []
        fall_start = (START_NS + HALF_PERIOD_NS) * 1e-9
        stop = (START_NS + 2 * HALF_PERIOD_NS) * 1e-9
        for (path, measured), data in zip(decks, outputs):
            times, columns = read_data(data, [item[5] for item in measured])
            if not times or times[-1] < stop - 1e-12:
                raise Failure(f"the simulation of {os.path.basename(path)} ended before {stop * 1e9:g} ns")
            for item, values in zip(measured, columns):
                circuit, pin_node, net, sta_rise, sta_fall, label = item
                instance, separator, pin = pin_node.rpartition(":")
                name = f"{instance}/{pin}"
                slews = dict([edge_slew(times, values, corner, 0.0, fall_start, name),
                              edge_slew(times, values, corner, fall_start, stop, name)])
                if set(slews) != {"rise", "fall"}:
                    raise Failure(f"{name} does not rise and fall once each")
                rows.append((circuit, name, net, slews["rise"], slews["fall"], sta_rise, sta_fall))

        # correlation on single-driver nets
        ratios = {}
        for circuit, name, net, rise, fall, sta_rise, sta_fall in rows:
            if circuit["class"] != "multi":
                entry = ratios.setdefault(circuit["class"], {"nets": set(), "values": []})
                entry["nets"].add(net)
                entry["values"] += [sta_rise / rise, sta_fall / fall]
        if not ratios:
            raise Failure("no single-driver net was simulated, so there is nothing to calibrate against")
        factor = max(1.0, max(max(entry["values"]) for entry in ratios.values()))
        text = [f"clock net simulation at {request['corner']}: ngspice, {process_text(corner)}, "
                f"{len(decks)} decks, {len(rows)} pins",
                "", "ratio of the timer's slew to the simulated slew at the loads of single-driver nets", "",
                f"{'class':<11} {'nets':>5} {'pins':>5} {'min':>6} {'mean':>6} {'max':>6}"]
        for name in sorted(ratios):
            values = ratios[name]["values"]
            text.append(f"{name:<11} {len(ratios[name]['nets']):>5} {len(values) // 2:>5} {min(values):>6.3f} "
                        f"{sum(values) / len(values):>6.3f} {max(values):>6.3f}")
        text.append(f"calibration factor {factor:.3f}")
        with open(options.results + ".new", "w") as stream:
            stream.write(f"key {key}\n")
            stream.write(f"factor {factor:.6f}\n")
            for line in text:
                stream.write(f"text {line}\n")
            for circuit, name, net, rise, fall, sta_rise, sta_fall in rows:
                stream.write(f"pin {circuit['name']} {circuit['class']} {name} {net} {rise:.2f} {fall:.2f} "
                             f"{sta_rise:.2f} {sta_fall:.2f}\n")
        os.replace(options.results + ".new", options.results)
        print("\n".join(text))
        return 0
    except (Failure, OSError, ValueError, IndexError, KeyError) as problem:
        print(f"clock net simulation failed: {problem}", file=sys.stderr)
        return 1


def process_text(corner):
    return f"{PROCESSES[corner['name'][:2]]} models, {corner['nom_voltage']:g} V, {corner['nom_temperature']:g} C"


if __name__ == "__main__":
    sys.exit(main())
