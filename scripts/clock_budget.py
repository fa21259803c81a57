#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

LIBRARY_DIR = os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A", "libs.ref", "sky130_fd_sc_hd", "lib")
PREFIX = "sky130_fd_sc_hd__"
CORNERS = {"ss": "ss_100C_1v60", "tt": "tt_025C_1v80"}

# clock wire estimate of flow/load.tcl (set_wire_rc -clock), in pF/um and kohm/um
CLOCK_WIRE = (2.3e-4, 3.5e-4)

# the 20 to 80 percent rise of a single RC pole takes ln 4 time constants
WIRE_SLEW_FACTOR = math.log(4.0)

LATE_DERATE = 1.05


# liberty reading

TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_group(words, position):
    group = {"attributes": {}, "complex": {}, "groups": []}
    while position < len(words):
        word = words[position]
        if word == "}":
            return group, position + 1
        if words[position + 1] == ":":
            end = position + 2
            while words[end] != ";" and words[end + 1] != ":" and words[end] != "}":
                end += 1
            group["attributes"][word] = " ".join(words[position + 2:end]).strip('"')
            position = end + 1 if words[end] == ";" else end
            continue
        if words[position + 1] == "(":
            end = words.index(")", position)
            arguments = [item.strip('"') for item in words[position + 2:end] if item != ","]
            if end + 1 < len(words) and words[end + 1] == "{":
                child, position = parse_group(words, end + 2)
                child["type"] = word
                child["name"] = arguments[0] if arguments else ""
                group["groups"].append(child)
            else:
                group["complex"][word] = arguments
                position = end + 2 if end + 1 < len(words) and words[end + 1] == ";" else end + 1
            continue
        position += 1
    return group, position


def block_end(text, start):
    depth = 0
    for match in re.finditer(r"[{}]", text[start:]):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return start + match.end()
    raise ValueError("unbalanced braces")


def numbers(arguments):
    return [float(value) for item in arguments for value in item.split(",") if value.strip()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group["name"], {})
        self.first = numbers(group["complex"].get("index_1", template.get("index_1", [])))
        self.second = numbers(group["complex"].get("index_2", template.get("index_2", [])))
        rows = [numbers([row]) for row in group["complex"]["values"]]
        if not self.second:
            rows = [[value] for value in rows[0]]
            self.second = [0.0]
        if len(rows) != len(self.first) or any(len(row) != len(self.second) for row in rows):
            raise ValueError("table %s does not match its indices" % group["name"])

        # keep slew on the first axis whichever way the template orders them
        if template.get("variable_1", "").startswith("total_output"):
            self.first, self.second = self.second, self.first
            rows = [list(column) for column in zip(*rows)]
        self.values = rows

    def __call__(self, slew, load):
        column = [interpolate(self.second, row, load) for row in self.values]
        return interpolate(self.first, column, slew)


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and x > axis[index + 1]:
        index += 1
    low, high = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (x - low) / (high - low)


class Library:
    def __init__(self, corner, cells, directory=LIBRARY_DIR):
        path = os.path.join(directory, PREFIX + CORNERS[corner] + ".lib")
        with open(path) as handle:
            text = handle.read()
        first_cell = text.index("cell (")
        header, _ = parse_group(tokens(text[text.index("{") + 1:first_cell]), 0)
        self.templates = {}
        for group in header["groups"]:
            if group["type"] == "lu_table_template":
                entry = {key: value for key, value in group["complex"].items()}
                entry.update(group["attributes"])
                self.templates[group["name"]] = entry
        self.cells = {}
        for name in cells:
            match = re.search(r'cell\s*\(\s*"?%s"?\s*\)' % re.escape(PREFIX + name), text)
            if not match:
                raise KeyError("%s not in %s" % (name, path))
            start = text.index("{", match.end())
            body, _ = parse_group(tokens(text[start + 1:block_end(text, start)]), 0)
            self.cells[name] = body

    def pin(self, cell, pin):
        for group in self.cells[cell]["groups"]:
            if group["type"] == "pin" and group["name"] == pin:
                return group
        raise KeyError("%s/%s" % (cell, pin))

    def capacitance(self, cell, pin, edge):
        attributes = self.pin(cell, pin)["attributes"]
        return float(attributes.get(edge + "_capacitance", attributes["capacitance"]))

    def arc(self, cell, source, target):
        for group in self.pin(cell, target)["groups"]:
            if group["type"] == "timing" and group["attributes"].get("related_pin") == source:
                tables = {table["type"]: Table(table, self.templates) for table in group["groups"]}
                return group["attributes"].get("timing_sense", "positive_unate"), tables
        raise KeyError("%s %s->%s" % (cell, source, target))


# stages
# Loads were read from the tree stage's database of run 19 (5_1_cts.odb) with the flow's wire
# estimate. A wire length is the net's Steiner estimate, its wire capacitance over the clock figure
# per um. A pin load is the sum of the Liberty pin capacitances on the net at ss. The far pins sit
# at the end of the path, near pins at the driver, and the rest are spread along the path.

CELL_PINS = {
    "buf_4": ("A", "X"),
    "clkbuf_2": ("A", "X"),
    "clkbuf_4": ("A", "X"),
    "clkbuf_16": ("A", "X"),
    "clkinv_16": ("A", "Y"),
    "sdlclkp_4": ("CLK", "GCLK"),
}


class Stage:
    def __init__(self, label, cell, loads, wire, pins, far, near=0.0, reach=None, drivers=1,
                 intrinsic=True):
        self.label = label
        self.cell = cell
        self.loads = loads
        self.wire = wire
        self.pins = pins
        self.far = far
        self.near = near
        self.reach = wire if reach is None else reach
        self.drivers = drivers
        self.intrinsic = intrinsic
        self.name = cell if drivers == 1 else "%d x %s" % (drivers, cell)

    def load(self):
        return self.pins + CLOCK_WIRE[0] * self.wire

    # capacitance spread along the path to the far pins, which includes the stubs off it
    def spread(self):
        return CLOCK_WIRE[0] * self.wire + self.pins - self.far - self.near

    def elmore(self):
        return CLOCK_WIRE[1] * self.reach * (self.spread() / 2.0 + self.far)

    # pi model of the net seen from the driver (near capacitance, resistance, far capacitance),
    # from the first three moments of its admittance over the path cut into short segments
    def pi_model(self):
        segments = 20
        resistance = CLOCK_WIRE[1] * self.reach / segments
        capacitance = self.spread() / segments
        first, second, third = self.far, 0.0, 0.0
        for _ in range(segments):
            first, second, third = (first, second - resistance * first ** 2,
                                    third - 2.0 * resistance * first * second + resistance ** 2 * first ** 3)
            first += capacitance
        first += self.near
        if second == 0.0:
            return first, 0.0, 0.0
        far = second ** 2 / third
        return first - far, -third ** 2 / second ** 3, far


# The wire resistance hides part of the far capacitance from the driver. A ramp of the driver's
# own transition into the pi model takes the charge of an effective capacitance, which is found by
# iteration. The table slews run from 20 to 80 percent.
def effective_load(table, slew, stage, drivers=1):
    near, resistance, far = stage.pi_model()
    load = near + far
    if resistance == 0.0:
        return load
    for _ in range(6):
        ramp = table(slew, load / drivers) / 0.6
        ratio = resistance * far / ramp
        load = near + far * (1.0 - ratio * (1.0 - math.exp(-1.0 / ratio)))
    return load


def divided_load(tables, edge, slew, stage, drivers):
    load = effective_load(tables[edge + "_transition"], slew, stage, drivers) / drivers
    delay = tables["cell_" + edge](slew, load)
    cell_slew = tables[edge + "_transition"](slew, load)
    return delay, cell_slew, cell_slew


# OpenSTA times every driver of a net with the whole load and then puts their load-dependent delays
# in parallel, each above its own delay at no load. The driver slew is divided by the driver count,
# but the slew and delay at the loads are those of one driver alone, so a trunk stage hands a slow
# edge to the next one.
def parallel_resistance(tables, edge, slew, stage, drivers):
    load = effective_load(tables[edge + "_transition"], slew, stage)
    alone = tables["cell_" + edge](slew, load)
    unloaded = tables["cell_" + edge](slew, 0.0)
    alone_slew = tables[edge + "_transition"](slew, load)
    return unloaded + (alone - unloaded) / drivers, alone_slew / drivers, alone_slew


MODELS = {"divided load": divided_load, "parallel resistance": parallel_resistance}


def evaluate(stage, library, edge, slew, model=parallel_resistance):
    source, target = CELL_PINS[stage.cell]
    sense, tables = library.arc(stage.cell, source, target)
    out_edge = edge if sense == "positive_unate" else ("fall" if edge == "rise" else "rise")
    delay, driver_slew, load_slew = model(tables, out_edge, slew, stage, stage.drivers)
    if not stage.intrinsic:
        delay -= tables["cell_" + out_edge](slew, 0.0)
    wire = stage.elmore()
    return {"edge": out_edge, "load": stage.load(), "slew_in": slew, "cell": delay, "wire": wire,
            "delay": delay + wire, "driver_slew": driver_slew,
            "slew": math.hypot(load_slew, WIRE_SLEW_FACTOR * wire)}


# The constraints drive clk_core from a buf_4 at zero input slew. STA adds to the latency only the
# part of its delay that the load causes, so the budget does the same.
DRIVER = Stage("port driver (constraints)", "buf_4", "clkbuf_16", 10.7, 0.0079, 0.0079, intrinsic=False)

PORT = Stage("port buffer", "clkbuf_16", "3 clkinv_16", 20.7, 0.1225, 0.1225)


# A trunk stage sits every 850 um from x 25 um. Its reach is the distance along the trunk line to
# the next stage or to the head or tap that the path takes, and a rail's inputs sit at its start.
def trunk(index, loads, wire, pins, far, near=0.0, reach=850.0):
    return Stage("trunk %d" % index, "clkinv_16", loads, wire, pins, far, near, reach, drivers=3)


TRUNK = [
    trunk(0, "6 clkinv_16 (stage 1 and rail 0)", 881.2, 0.2450, 0.1225, near=0.1225),
    trunk(1, "3 clkinv_16, 4 clkbuf_16 (taps)", 881.3, 0.1541, 0.1225),
    trunk(2, "6 clkinv_16 (stage 3 and rail 2)", 890.5, 0.2450, 0.1225, near=0.1225),
]

STRETCH_3 = "33 sdlclkp_4, 11 clkbuf_4"

EAST_FLOP = [DRIVER, PORT] + TRUNK + [
    trunk(3, STRETCH_3, 994.1, 0.1639, 0.0042, reach=865.0),
    Stage("part head (gate copy)", "sdlclkp_4", "root clkbuf_16", 3.8, 0.0079, 0.0079),
    Stage("part root", "clkbuf_16", "5 clkbuf_16", 458.8, 0.0395, 0.0079),
    Stage("leaf group buffer", "clkbuf_16", "7 sdlclkp_4", 174.4, 0.0296, 0.0042),
    Stage("local gate copy", "sdlclkp_4", "9 sdfxtp_1", 86.2, 0.0154, 0.0017),
]

# The macro's clock pin capacitance comes from its typical-only view, so this path is an estimate.
EAST_SRAM = [DRIVER, PORT] + TRUNK + [
    trunk(3, STRETCH_3, 994.1, 0.1639, 0.0042, reach=336.0),
    Stage("part head (gate copy)", "sdlclkp_4", "clkbuf_2", 19.5, 0.0023, 0.0023),
    Stage("padding 1", "clkbuf_2", "root clkbuf_16", 8.8, 0.0079, 0.0079),
    Stage("part root", "clkbuf_16", "2 clkbuf_16", 645.6, 0.0158, 0.0079),
    Stage("leaf group buffer", "clkbuf_16", "2 clkbuf_16", 122.7, 0.0158, 0.0079),
    Stage("leaf buffer", "clkbuf_16", "link clk0", 15.8, 0.0069, 0.0069),
]

# The tap is a stage of its own between trunk stage 1 and the part head.
TAPPED_PART = [DRIVER, PORT] + TRUNK[:1] + [
    trunk(1, "3 clkinv_16, 4 clkbuf_16 (taps)", 881.3, 0.1541, 0.0079, reach=520.0),
    Stage("tap", "clkbuf_16", "16 sdlclkp_4", 180.0, 0.0676, 0.0042),
    Stage("part head (gate copy)", "sdlclkp_4", "clkbuf_2", 13.9, 0.0023, 0.0023),
    Stage("padding 1", "clkbuf_2", "clkbuf_2", 10.7, 0.0023, 0.0023),
    Stage("padding 2", "clkbuf_2", "clkbuf_2", 1.4, 0.0023, 0.0023),
    Stage("padding 3", "clkbuf_2", "clkbuf_2", 3.9, 0.0023, 0.0023),
    Stage("padding 4", "clkbuf_2", "root clkbuf_16", 5.2, 0.0079, 0.0079),
    Stage("part root", "clkbuf_16", "3 clkbuf_16", 574.3, 0.0237, 0.0079),
    Stage("leaf group buffer", "clkbuf_16", "2 clkbuf_16", 57.8, 0.0158, 0.0079),
    Stage("leaf buffer", "clkbuf_16", "4 sdfxtp_4", 52.4, 0.0069, 0.0017),
]

# STA on the same database at ss with the derate set to 1 (report_checks -format
# full_clock_expanded), as delay to the next stage's input and slew there, in ns
STA_EAST_FLOP = [
    (0.0445, 0.0704), (0.3468, 0.2148), (0.2670, 0.4586), (0.3147, 0.3987), (0.3143, 0.4742),
    (0.3173, 0.4231), (0.4303, 0.0884), (0.3770, 0.2417), (0.3611, 0.1342), (0.4302, 0.1935),
]
STA_EAST_SRAM = [
    (0.0445, 0.0704), (0.3468, 0.2148), (0.2670, 0.4586), (0.3147, 0.3987), (0.3143, 0.4742),
    (0.2990, 0.4158), (0.4193, 0.0809), (0.2171, 0.1005), (0.4098, 0.2716), (0.3456, 0.1000),
    (0.2221, 0.0741),
]
STA_TAPPED_PART = [
    (0.0445, 0.0704), (0.3468, 0.2148), (0.2670, 0.4586), (0.2960, 0.3882), (0.4648, 0.1906),
    (0.3339, 0.0724), (0.1813, 0.0611), (0.1605, 0.0456), (0.1578, 0.0496), (0.1981, 0.0941),
    (0.3967, 0.2583), (0.3194, 0.0797), (0.2249, 0.0661),
]
# trunk stage 0 as STA times it on these paths: cell delay and wire delay to stage 1
STA_TRUNK_0 = (0.2035, 0.0635)

# STA's wire delay from a trunk stage to a head or tap partway along its stretch
STA_PART_WAY_WIRE = {"tapped part": 0.0536, "east sram": 0.0410}

STA_LATENCY = {"east flop": (3.203, 3.363), "east sram": (3.200, 3.360), "tapped part": (3.392, 3.561)}

# trunk stage 2 as STA times it, from its own input slew: slew in, cell delay, driver slew, load slew
STA_TRUNK_2 = (0.3987, 0.2496, 0.1531, 0.4742)
STA_TRUNK_2_SLEW_TT = 0.2842


# walk

def walk(stages, library, edge="rise", slew=0.0, model=parallel_resistance):
    rows = []
    for stage in stages:
        row = evaluate(stage, library, edge, slew, model)
        rows.append(row)
        edge = row["edge"]
        slew = row["slew"]
    return rows


class Budget:
    def __init__(self, directory):
        self.libraries = {corner: Library(corner, list(CELL_PINS), directory) for corner in CORNERS}

    def run(self, stages, model=parallel_resistance):
        return {"stages": stages, "ss": walk(stages, self.libraries["ss"], model=model),
                "tt": walk(stages, self.libraries["tt"], model=model)}


def total(result, corner="ss"):
    return sum(row["delay"] for row in result[corner])


# output

def grid(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def stage_table(result):
    header = ["Stage", "Cell", "Loads", "Wire (um)", "Pins (pF)", "Load (pF)", "Slew in (ns)",
              "Delay ss (ns)", "Slew ss (ns)", "Slew tt (ns)"]
    rows = []
    for stage, ss, tt in zip(result["stages"], result["ss"], result["tt"]):
        rows.append([stage.label, stage.name, stage.loads, "%.0f" % stage.wire, "%.4f" % stage.pins,
                     "%.4f" % ss["load"], "%.3f" % ss["slew_in"], "%.3f" % ss["delay"], "%.3f" % ss["slew"],
                     "%.3f" % tt["slew"]])
    ss_total = total(result)
    blank = [""] * 6
    rows.append(["total"] + blank + ["%.3f" % ss_total, "", ""])
    rows.append(["total with 5% late derate"] + blank + ["%.3f" % (ss_total * LATE_DERATE), "", ""])
    return grid(header, rows)


def model_table(budget):
    library = budget.libraries["ss"]
    stage = TRUNK[2]
    slew, sta_delay, sta_driver_slew, sta_load_slew = STA_TRUNK_2
    rows = [["STA", "%.3f" % sta_delay, "%.3f" % sta_driver_slew, "%.3f" % sta_load_slew]]
    for name, model in MODELS.items():
        row = evaluate(stage, library, "rise", slew, model)
        rows.append([name, "%.3f" % row["cell"], "%.3f" % row["driver_slew"], "%.3f" % row["slew"]])
    return grid(["Model", "Cell delay (ns)", "Driver slew (ns)", "Slew at loads (ns)"], rows)


def comparison_table(result, sta):
    rows = []
    differences = []
    for stage, row, (sta_delay, sta_slew) in zip(result["stages"], result["ss"], sta):
        difference = row["delay"] - sta_delay
        differences.append((abs(difference), stage.label, difference))
        rows.append([stage.label, "%.3f" % row["delay"], "%.3f" % sta_delay, "%+.3f" % difference,
                     "%.3f" % row["slew"], "%.3f" % sta_slew])
    budget_total = total(result)
    sta_total = sum(delay for delay, slew in sta)
    rows.append(["total", "%.3f" % budget_total, "%.3f" % sta_total, "%+.3f" % (budget_total - sta_total),
                 "", ""])
    header = ["Stage", "Budget (ns)", "STA (ns)", "Difference (ns)", "Budget slew (ns)", "STA slew (ns)"]
    return grid(header, rows), differences


# load at which one driver of a parallel stage gives the given delay, by bisection
def equivalent_load(library, stage, edge, slew, delay):
    source, target = CELL_PINS[stage.cell]
    sense, tables = library.arc(stage.cell, source, target)
    out_edge = edge if sense == "positive_unate" else ("fall" if edge == "rise" else "rise")
    table = tables["cell_" + out_edge]
    unloaded = table(slew, 0.0)
    low, high = 0.0, 2.0 * stage.load()
    for _ in range(40):
        middle = (low + high) / 2.0
        if unloaded + (table(slew, middle) - unloaded) / stage.drivers < delay:
            low = middle
        else:
            high = middle
    return (low + high) / 2.0


def document(budget):
    east = budget.run(EAST_FLOP)
    sram = budget.run(EAST_SRAM)
    tapped = budget.run(TAPPED_PART)
    divided = budget.run(EAST_FLOP, divided_load)
    paths = (("east flop", east, STA_EAST_FLOP), ("east sram", sram, STA_EAST_SRAM),
             ("tapped part", tapped, STA_TAPPED_PART))
    comparisons = {name: comparison_table(result, sta) for name, result, sta in paths}
    lines = [
        ".. This file is generated by scripts/clock_budget.py from the PDK's Liberty tables.",
        "",
        "Clock tree budget",
        "=================",
        "",
        "The budget follows ``clk_core`` through the tree that the clock tree stage builds. A "
        "``clkbuf_16`` at the pin drives the first trunk stage. Each trunk stage is three ``clkinv_16`` "
        "in parallel on one input and one output net, placed every 850 um along the channel centre "
        "line, and its net drives the next stage. A stretch after an odd number of inversions is fed "
        "by a rail of three more ``clkinv_16`` beside the stage, which carries the part heads of the "
        "stretch. Stretch 1 (x 875 to 1,725 um) also drives stage 2, so its part heads hang on tap "
        "buffers, one ``clkbuf_16`` for each run of at most 16 heads within 300 um, and its net "
        "carries the three inverters of stage 2 and four taps. The last stretch carries its heads "
        "directly. A part starts with a head on the trunk line, which is a copy of its regional gate "
        "(``sdlclkp_4``) or, in the ungated region, a ``clkbuf_4``. A chain of ``clkbuf_2`` padding "
        "stages follows, which is empty for the latest parts, and then a root that drives one tree "
        "level at the centres of the leaf groups. A leaf is a local gate copy driving up to 12 flops "
        "within 50 um, or a leaf buffer driving up to 16 flops within 60 um or one SRAM clock pin. "
        "The roots, tree buffers and leaf buffers of the gated parts are ``clkbuf_16``. Those of the "
        "ungated parts start as ``clkbuf_4`` and are grown only where their loads see too slow an "
        "edge, and none of them lies on the three paths below.",
        "",
        "Every stage is read from the NLDM tables of ``sky130_fd_sc_hd`` with the slew at the end of "
        "the stage before it. Delays are at ss_100C_1v60 and follow the rising edge at the pin, which "
        "is the edge that reaches the flops rising. The tt column repeats the walk at tt_025C_1v80 with "
        "the same loads. A stage's delay runs from its input to the input of the next stage. The cell "
        "sees an effective capacitance, the charge that a ramp of its own transition puts into the "
        "pi model of its net, and the wire adds its Elmore delay along the path to the far pins, with "
        "the other pins and the stubs spread evenly along it. The slew at the loads is the cell slew "
        "and ln 4 times the Elmore delay added in quadrature.",
        "",
        "Wires take the flow's clock estimate of %.2f fF/um and %.2f ohm/um (``set_wire_rc -clock``). "
        "The loads are those of the tree stage's database of run 19 (``5_1_cts.odb``) with that "
        "estimate. A wire length is the net's Steiner estimate (its estimated wire capacitance over "
        "%.2f fF/um) and the pin load is the sum of the Liberty pin capacitances on the net at ss. The "
        "reach of a trunk stage is its distance along the trunk line to the next stage or to the head "
        "or tap on the path, and a rail's inputs count at the start of the stretch."
        % (CLOCK_WIRE[0] * 1e3, CLOCK_WIRE[1] * 1e3, CLOCK_WIRE[0] * 1e3),
        "",
        "Parallel drivers",
        "----------------",
        "",
        "STA does not divide the load of a trunk net between its three inverters. It times each "
        "inverter alone with the whole load, and puts the part of its delay above the no-load delay in "
        "parallel with the others. The slew at the driver pins is divided by three, but the slew and "
        "wire delay at the loads are those of one inverter alone. The table below compares both models "
        "with STA for trunk stage 2 from STA's own input slew of %.3f ns. The budget uses the parallel "
        "resistance model, which matches STA. Dividing the load gives a slower cell and a much faster "
        "edge at the loads, and would put the east-most flop at %.3f ns instead of %.3f ns."
        % (STA_TRUNK_2[0], total(divided), total(east)),
        "",
        model_table(budget),
        "",
        "East-most gated flop",
        "--------------------",
        "",
        "The east-most part is ``clk_core_egress_22`` (root at x 3,454 um) and its latest sink is "
        "``u_egress_a.u_fifo.storage[1][7]``. It hangs on trunk stage 3 and needs no padding.",
        "",
        stage_table(east),
        "",
        "East-most SRAM clock pin",
        "------------------------",
        "",
        "The east-most SRAM clock pin is ``clk0`` of the link table (x 2,741 um), on part "
        "``clk_core_buffer_30`` of trunk stage 3 with one padding stage. The macro's pin capacitance "
        "comes from its typical-only view, so this total is an estimate.",
        "",
        stage_table(sram),
        "",
        "Part on a tap",
        "-------------",
        "",
        "Part ``clk_core_buffer_13`` (root at x 1,442 um) hangs on tap ``clk_core_tap_1_3`` (x "
        "1,390 um), which trunk stage 1 reaches about 520 um along its stretch, and takes four padding "
        "stages. Of the padded parts on the taps of stretch 1 it has the latest sink, "
        "``rd_data[71]``, a read-data flop of the cell buffer behind a leaf buffer.",
        "",
        stage_table(tapped),
        "",
        "Budget against STA",
        "------------------",
        "",
        "STA was run at ss on the same database with the flow's constraints and wire estimate "
        "(``estimate_parasitics -placement``) and with the derate set to 1. The tables follow the "
        "latest sink of each of the three paths above.",
        "",
    ]
    titles = {"east flop": "East-most gated flop:", "east sram": "East-most SRAM clock pin:",
              "tapped part": "Part on a tap:"}
    for name, result, sta in paths:
        lines += [titles[name], "", comparisons[name][0], ""]

    # largest stage difference over the three paths, and the trunk 0 load that STA's delay implies
    largest = max((difference for name in comparisons for difference in comparisons[name][1]))
    library = budget.libraries["ss"]
    trunk_0 = east["ss"][2]
    sta_load = equivalent_load(library, TRUNK[0], east["ss"][1]["edge"], STA_EAST_FLOP[1][1], STA_TRUNK_0[0])
    trunk_0_tables = library.arc("clkinv_16", "A", "Y")[1]
    budget_load = effective_load(trunk_0_tables[trunk_0["edge"] + "_transition"], trunk_0["slew_in"], TRUNK[0])
    trunk_excess = sum(row["delay"] - sta_delay for stage, row, (sta_delay, sta_slew)
                       in zip(east["stages"], east["ss"], STA_EAST_FLOP) if stage.label.startswith("trunk"))
    east_excess = total(east) - sum(delay for delay, slew in STA_EAST_FLOP)
    sram_stage = [(stage, row, sta_delay) for stage, row, (sta_delay, sta_slew)
                  in zip(EAST_SRAM, sram["ss"], STA_EAST_SRAM) if stage.label == "trunk 3"][0]
    tap_stage = [(stage, row, sta_delay) for stage, row, (sta_delay, sta_slew)
                 in zip(TAPPED_PART, tapped["ss"], STA_TAPPED_PART) if stage.label == "trunk 1"][0]
    lines += [
        "The largest stage difference is at %s (%+.3f ns), which every path shares. Its cell delay "
        "is %.3f ns against STA's %.3f ns, and its wire delay %.3f ns against %.3f ns. The budget's "
        "effective capacitance of that stage is %.3f pF of its %.3f pF, where STA's cell delay "
        "corresponds to about %.3f pF, so the timer's own reduction of the estimated net shields "
        "more of the wire and the stage 1 inputs from the drivers. The same holds, less strongly, at "
        "the other trunk stages. The four trunk stages account for %.3f ns of the east-most flop's "
        "difference of %.3f ns."
        % (largest[1], largest[2], trunk_0["cell"], STA_TRUNK_0[0], trunk_0["wire"], STA_TRUNK_0[1],
           budget_load, TRUNK[0].load(), sta_load, trunk_excess, east_excess),
        "",
        "Where the path leaves a trunk stage partway along its stretch, at %s for the tap and at "
        "%s for the SRAM part's head, the budget is %.3f and %.3f ns below STA. The budget spreads the "
        "loads beyond the head along the path to it, while they hang on the whole wire resistance "
        "to the head, so its Elmore delay of %.3f and %.3f ns falls short of STA's wire delay of "
        "%.3f and %.3f ns. A slightly high cell delay makes up part of it."
        % (tap_stage[0].label, sram_stage[0].label, tap_stage[2] - tap_stage[1]["delay"],
           sram_stage[2] - sram_stage[1]["delay"], tap_stage[1]["wire"], sram_stage[1]["wire"],
           STA_PART_WAY_WIRE["tapped part"], STA_PART_WAY_WIRE["east sram"]),
        "",
    ]
    rows = []
    for name, result, sta in paths:
        sta_latency, sta_derated = STA_LATENCY[name]
        rows.append([name, "%.3f" % total(result), "%.3f" % sta_latency,
                     "%.3f" % (total(result) * LATE_DERATE), "%.3f" % sta_derated])
    trunk_slews = [max(row["slew"] for stage, row in zip(result["stages"], result["tt"])
                       if stage.label.startswith("trunk")) for name, result, sta in paths]
    lines += [
        "Note that the slew at the loads of a trunk stage is that of one inverter alone, as STA times "
        "it, and reaches %.3f ns at tt in the budget, above the flow's clock slew limit of 150 ps at "
        "tt. STA reads %.3f ns at ss and %.3f ns at tt at the input of trunk stage 2."
        % (max(trunk_slews), STA_TRUNK_2[0], STA_TRUNK_2_SLEW_TT),
        "",
        "Totals of the three sinks against STA, without and with the constraints' 5% late derate:",
        "",
        grid(["Sink", "Budget (ns)", "STA (ns)", "Budget derated (ns)", "STA derated (ns)"], rows),
        "",
    ]
    return "\n".join(lines).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description="clk_core budget per stage from the Liberty tables")
    parser.add_argument("--library-dir", default=LIBRARY_DIR)
    parser.add_argument("--output", help="write the tables here instead of standard output")
    arguments = parser.parse_args()

    text = document(Budget(arguments.library_dir))
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
