#!/usr/bin/env python3
import argparse
import collections
import math
import os
import re
import subprocess
import sys
import tempfile

LIBRARY_DIR = os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A", "libs.ref", "sky130_fd_sc_hd", "lib")
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DATABASE = os.path.join("build", "phoebe_ddq", "5_1_cts_tree.odb")
PREFIX = "sky130_fd_sc_hd__"
CORNERS = {"ss": "ss_100C_1v60", "tt": "tt_025C_1v80"}

# clock wire estimate of flow/load.tcl (set_wire_rc -clock), in pF/um and kohm/um
CLOCK_WIRE = (2.3e-4, 3.5e-4)

# the 20 to 80 percent rise of a single RC pole takes ln 4 time constants
WIRE_SLEW_FACTOR = math.log(4.0)

LATE_DERATE = 1.05

# clock path transition limits: the constraints' figure at ss and the specification's at tt, in ns
SLEW_LIMIT = {"ss": 0.210, "tt": 0.150}

# insertion targets at ss without derate: the tree stage's on placement estimates, and the
# specification's
TARGET_ESTIMATE = 3.3
TARGET_INSERTION = 3.5

# loads this close to the driver, in um, are taken at the driver
NEAR_DISTANCE = 40.0


class BudgetError(Exception):
    pass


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
    def __init__(self, corner, directory=LIBRARY_DIR):
        self.path = os.path.join(directory, PREFIX + CORNERS[corner] + ".lib")
        if not os.path.isfile(self.path):
            raise BudgetError("no Liberty file %s (set --library-dir or PDK_ROOT)" % self.path)
        with open(self.path) as handle:
            self.text = handle.read()
        first_cell = self.text.index("cell (")
        header, _ = parse_group(tokens(self.text[self.text.index("{") + 1:first_cell]), 0)
        self.templates = {}
        for group in header["groups"]:
            if group["type"] == "lu_table_template":
                entry = {key: value for key, value in group["complex"].items()}
                entry.update(group["attributes"])
                self.templates[group["name"]] = entry
        self.cells = {}

    def cell(self, name):
        if name not in self.cells:
            match = re.search(r'cell\s*\(\s*"?%s"?\s*\)' % re.escape(PREFIX + name), self.text)
            if not match:
                raise BudgetError("%s is not in %s" % (name, self.path))
            start = self.text.index("{", match.end())
            self.cells[name], _ = parse_group(tokens(self.text[start + 1:block_end(self.text, start)]), 0)
        return self.cells[name]

    def pin(self, cell, pin):
        for group in self.cell(cell)["groups"]:
            if group["type"] == "pin" and group["name"] == pin:
                return group
        raise BudgetError("%s has no pin %s in %s" % (cell, pin, self.path))

    def capacitance(self, cell, pin, edge):
        attributes = self.pin(cell, pin)["attributes"]
        return float(attributes.get(edge + "_capacitance", attributes["capacitance"]))

    def arc(self, cell, source, target):
        for group in self.pin(cell, target)["groups"]:
            if group["type"] == "timing" and group["attributes"].get("related_pin") == source:
                tables = {table["type"]: Table(table, self.templates) for table in group["groups"]}
                return group["attributes"].get("timing_sense", "positive_unate"), tables
        raise BudgetError("%s has no arc %s to %s" % (cell, source, target))


# The macros have a typical view only, which the flow reads at every corner.
def macro_capacitance(directory, master, pin):
    path = os.path.join(directory, master + ".lib")
    if not os.path.isfile(path):
        raise BudgetError("no Liberty view %s for the macro %s" % (path, master))
    with open(path) as handle:
        text = handle.read()
    match = re.search(r'pin\s*\(\s*"?%s"?\s*\)\s*\{[^{}]*?\bcapacitance\s*:\s*([-0-9.eE+]+)' % re.escape(pin), text)
    if not match:
        raise BudgetError("%s gives no capacitance for %s" % (path, pin))
    return float(match.group(1))


# stages

CELL_PINS = {
    "buf_4": ("A", "X"),
    "clkbuf_2": ("A", "X"),
    "clkbuf_4": ("A", "X"),
    "clkbuf_8": ("A", "X"),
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
    if stage.cell not in CELL_PINS:
        raise BudgetError("no timing arc is known for %s at %s" % (stage.cell, stage.label))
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


def walk(stages, library, edge="rise", slew=0.0, model=parallel_resistance):
    rows = []
    for stage in stages:
        row = evaluate(stage, library, edge, slew, model)
        rows.append(row)
        edge = row["edge"]
        slew = row["slew"]
    return rows


# database
# OpenROAD reads the database with the flow's constraints and wire estimate and writes, for every
# part of clk_core, its sinks' reach north and south, its latest sink at ss, the pins from the port
# to that sink with the timer's arrival and slew, and every net on the way with its pins.
EXTRACT = r"""
source flow/load.tcl
read_db $::env(BUDGET_DATABASE)
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scene [sta::find_scene $slow_corner]
set dump [open $::env(BUDGET_DUMP) w]

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc location {box} {
  return [format "%.2f %.2f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc is_clock_cell {inst} {
  return [regexp {__(clkbuf|clkinv|s?dlclkp)_\d+$} [[$inst getMaster] getName]]
}

proc clock_pin {inst names} {
  foreach name $names {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "[$inst getName] has none of the pins $names"
}

proc loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc figure {iterm property edge} {
  set value [get_property [sta::find_pin [pin_name $iterm]] ${property}_max_$edge]
  if {$value eq "" || abs($value) > 1e6} {
    return untimed
  }
  return [format "%.5f" $value]
}

proc sinks_below {iterm} {
  set result {}
  set pending [list $iterm]
  while {[llength $pending]} {
    set pending [lassign $pending iterm]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || ![is_clock_cell $inst]} {
      lappend result $iterm
      continue
    }
    set net [[clock_pin $inst {X Y GCLK}] getNet]
    if {$net ne "NULL"} {
      lappend pending {*}[loads $net]
    }
  }
  return $result
}

# input pins from the port buffer down to the sink
proc walk_up {sink} {
  set pins [list $sink]
  set iterm $sink
  while {1} {
    set net [$iterm getNet]
    set drivers [lmap candidate [$net getITerms] {expr {[$candidate isOutputSignal] ? $candidate : [continue]}}]
    if {![llength $drivers]} {
      if {![llength [$net getBTerms]]} {
        error "no driver on [$net getName] above [pin_name $sink]"
      }
      return $pins
    }
    set iterm [clock_pin [[lindex $drivers 0] getInst] {A CLK}]
    set pins [linsert $pins 0 $iterm]
  }
}

proc dump_net {net} {
  if {[dict exists $::dumped [$net getName]]} {
    return
  }
  dict set ::dumped [$net getName] 1
  set wire [expr {[[sta::find_net [$net getName]] wire_capacitance $::scene max] * 1e12}]
  puts $::dump [format "net\t%s\t%.6f" [$net getName] $wire]
  foreach bterm [$net getBTerms] {
    puts $::dump [join [list netpin [$net getName] driver [$bterm getName] port - \
      [location [[lindex [$bterm getBPins] 0] getBBox]] -] "\t"]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set role [expr {[$iterm isOutputSignal] ? "driver" : "load"}]
    set output -
    if {$role eq "load" && [is_clock_cell $inst]} {
      set below [[clock_pin $inst {X Y GCLK}] getNet]
      set output [expr {$below eq "NULL" ? "-" : [$below getName]}]
    }
    puts $::dump [join [list netpin [$net getName] $role [$inst getName] [[$inst getMaster] getName] \
      [[$iterm getMTerm] getName] [location [$iterm getBBox]] $output] "\t"]
  }
}

# root wires, from the root to the middle of its part's tree buffers
set tree_points {}
foreach inst [$block getInsts] {
  if {[regexp {^(clk_core_.+)_tree_\d+(_sibling_\d+)?$} [$inst getName] -> part]} {
    dict lappend tree_points $part [location [$inst getBBox]]
  }
}

proc root_wire {part root} {
  if {![dict exists $::tree_points $part]} {
    error "part $part has no tree buffer"
  }
  set points [dict get $::tree_points $part]
  set x [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  lassign [location [$root getBBox]] root_x root_y
  return [format "%.1f" [expr {abs($x - $root_x) + abs($y - $root_y)}]]
}

# parts and their sinks
# The arrivals are read first with the late derate of the constraints and then with it set to 1.
set parts {}
foreach inst [$block getInsts] {
  if {[regexp {^(clk_core_.+)_root$} [$inst getName] -> part]} {
    dict set parts $part [sinks_below [clock_pin $inst {X Y}]]
  }
}
puts $dump "parts\t[dict size $parts]"
set derated {}
dict for {part sinks} $parts {
  foreach sink $sinks {
    dict set derated [pin_name $sink] [figure $sink arrival rise]
  }
}
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -late 1.0 -net_delay

set dumped {}
dict for {part sinks} $parts {
  set root [$block findInst ${part}_root]
  set latest ""
  set latest_time ""
  set ys {}
  foreach sink $sinks {
    lappend ys [lindex [location [$sink getBBox]] 1]
    set time [figure $sink arrival rise]
    if {$time eq "untimed"} {
      continue
    }
    if {$latest eq "" || $time > $latest_time} {
      set latest $sink
      set latest_time $time
    }
  }
  if {$latest eq ""} {
    puts $dump [join [list part $part [location [$root getBBox]] [llength $sinks] - - - - - [root_wire $part $root]] "\t"]
    continue
  }
  puts $dump [join [list part $part [location [$root getBBox]] [llength $sinks] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$ys] [pin_name $latest] $latest_time [dict get $derated [pin_name $latest]] \
    [root_wire $part $root]] "\t"]

  # the edge at each pin is the one that the rising clock at the port gives there
  set edge rise
  set pins [walk_up $latest]
  dump_net [[lindex $pins 0] getNet]
  foreach iterm $pins {
    set inst [$iterm getInst]
    puts $dump [join [list walk $part [pin_name $iterm] $edge [figure $iterm arrival $edge] [figure $iterm slew $edge]] "\t"]
    if {$iterm eq $latest} {
      break
    }
    if {[regexp {__clkinv_} [[$inst getMaster] getName]]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    set output [clock_pin $inst {X Y GCLK}]
    puts $dump [join [list walk $part [pin_name $output] $edge [figure $output arrival $edge] [figure $output slew $edge]] "\t"]
    dump_net [$output getNet]
  }
}
puts $dump end
close $dump
"""


def run_openroad(database, threads):
    for name in ("PDK_ROOT", "FLOW_HOME"):
        if not os.environ.get(name):
            raise BudgetError("%s is not set, and the flow's settings need it" % name)
    with tempfile.TemporaryDirectory(prefix="clock_budget_") as folder:
        script = os.path.join(folder, "extract.tcl")
        dump = os.path.join(folder, "tree.tsv")
        with open(script, "w") as handle:
            handle.write(EXTRACT)
        environment = dict(os.environ, BUILD_DIR=os.path.dirname(database), BUDGET_DATABASE=database,
                           BUDGET_DUMP=dump, FLOW_THREADS=str(threads))
        command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", script]
        try:
            result = subprocess.run(command, cwd=REPOSITORY, env=environment, stdout=subprocess.PIPE,
                                    stderr=subprocess.STDOUT, universal_newlines=True)
        except OSError as error:
            raise BudgetError("cannot run openroad: %s" % error)
        lines = open(dump).read().splitlines() if os.path.exists(dump) else []
        if result.returncode != 0 or not lines or lines[-1] != "end":
            tail = "\n".join(result.stdout.splitlines()[-8:])
            raise BudgetError("openroad did not read the tree from %s:\n%s" % (database, tail))
    return lines


class Tree:
    def __init__(self, lines):
        self.nets = {}
        self.net_of = {}
        self.parts = {}
        self.walks = collections.defaultdict(list)
        for line in lines[:-1]:
            fields = line.split("\t")
            if fields[0] == "net":
                self.nets[fields[1]] = {"wire": float(fields[2]), "drivers": [], "loads": []}
            elif fields[0] == "netpin":
                net, role, inst, master, pin, location, output = fields[1:]
                x, y = (float(value) for value in location.split())
                entry = {"inst": inst, "master": master.replace(PREFIX, ""), "pin": pin, "x": x, "y": y,
                         "output": output, "name": inst if master == "port" else inst + "/" + pin}
                self.nets[net]["drivers" if role == "driver" else "loads"].append(entry)
                if role == "load":
                    self.net_of[entry["name"]] = net
            elif fields[0] == "part":
                name = fields[1]
                x, y = (float(value) for value in fields[2].split())
                part = {"name": name, "x": x, "y": y, "sinks": int(fields[3]), "sink": None,
                        "root_wire": float(fields[9])}
                if fields[6] != "-":
                    part.update(south=float(fields[4]), north=float(fields[5]), sink=fields[6],
                                latency=float(fields[7]), derated=float(fields[8]))
                self.parts[name] = part
            elif fields[0] == "walk":
                self.walks[fields[1]].append({"pin": fields[2], "edge": fields[3], "arrival": number(fields[4]),
                                              "slew": number(fields[5])})
        counted = [int(line.split("\t")[1]) for line in lines if line.startswith("parts\t")]
        if counted != [len(self.parts)]:
            raise BudgetError("the database lists %s parts and %d were read" % (counted, len(self.parts)))
        if not self.parts:
            raise BudgetError("the database holds no part of clk_core (no clk_core_*_root cell)")
        for part in self.parts.values():
            if part["sink"] is None:
                raise BudgetError("part %s has %d sinks and none of them is timed on clk_core"
                                  % (part["name"], part["sinks"]))
            pins = self.walks[part["name"]]
            if not pins or pins[-1]["pin"] != part["sink"]:
                raise BudgetError("the walk of part %s does not reach its sink %s" % (part["name"], part["sink"]))
            if any(pin["arrival"] is None for pin in pins):
                raise BudgetError("a pin on the way to %s is not timed" % part["sink"])
        trunk = [driver["y"] for driver in self.nets.get("clk_core_trunk_0_clock", {}).get("drivers", [])]
        if not trunk:
            raise BudgetError("the database has no trunk stage 0 of clk_core")
        self.trunk_y = sum(trunk) / len(trunk)

    def labels(self, part):
        return [stage_label(pin["pin"].rsplit("/", 1)[0], pin["pin"]) for pin in self.walks[part][0::2]]


def number(text):
    return None if text == "untimed" else float(text)


def stage_label(inst, pin):
    base = re.sub(r"_sibling_\d+$", "", inst)
    suffix = " (sibling)" if base != inst else ""
    patterns = [
        (r"^clk_core_port$", "port buffer"),
        (r"^clk_core_trunk_(\d+)_\d+$", "trunk %s"),
        (r"^clk_core_rail_(\d+)_\d+$", "rail %s"),
        (r"^clk_core_tap_\d+_\d+$", "tap"),
        (r"_leaf_pad_\d+$", "leaf padding"),
        (r"_pad_\d+$", "padding"),
        (r"_root$", "part root"),
        (r"_feed_(\d+)$", "root feed %s"),
        (r"_tree_[\d_]+$", "tree buffer"),
        (r"_leaf_\d+$", "leaf buffer"),
        (r"_gate$|^u_clocks\.u_gate_", "part head (gate copy)"),
        (r"_head$", "part head (buffer)"),
    ]
    for pattern, label in patterns:
        match = re.search(pattern, base)
        if match:
            return (label % match.group(1) if "%s" in label else label) + suffix
    if pin.endswith("/CLK"):
        return "local gate copy" + suffix
    return base


# paths
# The part rules: the east-most root whose part has no padding between head and root, the part
# with the longest root wire and the one whose sinks lie farthest south of the trunk line (ties go
# to the later sink), and the latest part whose head hangs on a trunk tap.
def head_driver(tree, part):
    labels = tree.labels(part)
    index = next(index for index, label in enumerate(labels) if label.startswith("part head"))
    return labels, labels[index - 1]


def pick_paths(tree):
    unpadded = []
    tapped = []
    for name, part in tree.parts.items():
        labels, feeder = head_driver(tree, name)
        if not any(label.startswith("padding") for label in labels):
            unpadded.append(part)
        if feeder == "tap":
            tapped.append(part)
    if not unpadded:
        raise BudgetError("every part of clk_core has padding, so there is no unpadded east-most part")
    if not tapped:
        raise BudgetError("no part of clk_core hangs on a trunk tap")
    east = max(unpadded, key=lambda part: part["x"])
    wire = max(tree.parts.values(), key=lambda part: (part["root_wire"], part["latency"]))
    south = max(tree.parts.values(), key=lambda part: (tree.trunk_y - part["south"], part["latency"]))
    tap = max(tapped, key=lambda part: part["latency"])
    return [("east", east), ("wire", wire), ("south", south), ("tap", tap)]


def distance(first, second):
    return abs(first["x"] - second["x"]) + abs(first["y"] - second["y"])


def describe(loads):
    counts = collections.Counter("SRAM " + load["pin"] if load["master"].startswith("sky130_sram") else load["master"]
                                 for load in loads)
    return ", ".join("%d %s" % (count, master) for master, count in
                     sorted(counts.items(), key=lambda item: (-item[1], item[0])))


def pin_capacitance(budget, load, edge):
    if load["master"].startswith("sky130_sram"):
        return macro_capacitance(budget.macro_dir, load["master"], load["pin"])
    return budget.libraries["ss"].capacitance(load["master"], load["pin"], edge)


# A stage runs from a cell's input to the next stage's input on the path. Its far pins are the
# next stage and the cells in parallel with it, its near pins the other loads beside the driver,
# and the rest are spread along the path. A trunk or rail stage reaches along the trunk line to
# the next stage, and any other stage over the net's whole Steiner estimate.
def path_stages(budget, tree, part):
    pins = tree.walks[part]
    inputs = pins[0::2]
    stages = []
    sta = []
    padding = collections.Counter()
    previous_arrival = 0.0
    for index, pin in enumerate(inputs):
        net = tree.nets[tree.net_of[pin["pin"]]]
        drivers = net["drivers"]
        if index == 0:
            label, cell, intrinsic = "port driver (constraints)", "buf_4", False
        else:
            label = stage_label(inputs[index - 1]["pin"].rsplit("/", 1)[0], inputs[index - 1]["pin"])
            cell, intrinsic = drivers[0]["master"], True
            if label in ("padding", "leaf padding"):
                padding[label] += 1
                label = "%s %d" % (label, padding[label])
        target = next(load for load in net["loads"] if load["name"] == pin["pin"])
        far = [load for load in net["loads"] if load is target or
               (target["output"] != "-" and load["output"] == target["output"])]
        centre = {"x": sum(driver["x"] for driver in drivers) / len(drivers),
                  "y": sum(driver["y"] for driver in drivers) / len(drivers)}
        near = [load for load in net["loads"] if load not in far and distance(load, centre) <= NEAR_DISTANCE]
        edge = pin["edge"]
        capacitance = {id(load): pin_capacitance(budget, load, edge) for load in net["loads"]}
        wire = net["wire"] / CLOCK_WIRE[0]
        reach = abs(target["x"] - centre["x"]) if re.match(r"trunk|rail", label) else None
        stage = Stage(label, cell, describe(net["loads"]), wire, sum(capacitance.values()),
                      sum(capacitance[id(load)] for load in far), sum(capacitance[id(load)] for load in near),
                      reach, len(drivers), intrinsic)
        stage.instance = drivers[0]["inst"]
        stages.append(stage)
        sta.append({"delay": pin["arrival"] - previous_arrival, "slew": pin["slew"], "edge": edge,
                    "arrival": pin["arrival"]})
        previous_arrival = pin["arrival"]
    outputs = pins[1::2]
    for index, output in enumerate(outputs):
        sta[index + 1]["driver_slew"] = output["slew"]
        sta[index + 1]["cell"] = output["arrival"] - inputs[index]["arrival"]
    return stages, sta


class Budget:
    def __init__(self, library_dir, macro_dir):
        self.libraries = {corner: Library(corner, library_dir) for corner in CORNERS}
        self.macro_dir = macro_dir

    def run(self, stages, model=parallel_resistance):
        return {"stages": stages, "ss": walk(stages, self.libraries["ss"], model=model),
                "tt": walk(stages, self.libraries["tt"], model=model)}


def total(result, corner="ss"):
    return sum(row["delay"] for row in result[corner])


def over(row, corner):
    return row["slew"] - SLEW_LIMIT[corner]


# trunk within the limit
# A chain of single clkinv_16, each driving the next at the far end of its wire and nothing else.
# The pitch is searched in steps of 5 um for the longest one whose steady slew at the loads stays
# within the limit at ss on both edges.
def chain_stage(library, pitch):
    capacitance = library.capacitance("clkinv_16", "A", "rise")
    return Stage("chain", "clkinv_16", "clkinv_16", pitch, capacitance, capacitance)


def steady_chain(library, pitch):
    slew = 0.1
    rows = []
    for _ in range(12):
        rows = walk([chain_stage(library, pitch)] * 2, library, slew=slew)
        slew = rows[-1]["slew"]
    return rows


def limit_chain(budget, east):
    library = budget.libraries["ss"]
    pitch = 100.0
    while max(row["slew"] for row in steady_chain(library, pitch + 5.0)) <= SLEW_LIMIT["ss"]:
        pitch += 5.0
        if pitch > 3000.0:
            raise BudgetError("the chain meets the slew limit at any pitch, which the tables cannot give")
    if max(row["slew"] for row in steady_chain(library, pitch)) > SLEW_LIMIT["ss"]:
        raise BudgetError("no chain of single clkinv_16 meets %.3f ns at ss" % SLEW_LIMIT["ss"])
    steady = steady_chain(library, pitch)
    per_mm = sum(row["delay"] for row in steady) / 2.0 / pitch * 1000.0

    # the same path from the port, with the port buffer driving one inverter and an even stage count
    stages = east["stages"]
    first = next(index for index, stage in enumerate(stages) if stage.label == "trunk 0")
    head = next(index for index, stage in enumerate(stages) if stage.label.startswith("part head"))
    length = sum(stage.reach for stage in stages[first:head])
    count = int(math.ceil(length / pitch))
    count += count % 2
    inverter = library.capacitance("clkinv_16", "A", "rise")
    port = stages[first - 1]
    chain = stages[:first - 1] + [Stage(port.label, port.cell, "clkinv_16", port.wire, inverter, inverter)]
    chain += [chain_stage(library, length / count) for _ in range(count - 1)]
    last = stages[head - 1]
    head_pins = last.far
    chain.append(Stage("chain", "clkinv_16", "part head", length / count, head_pins, head_pins))
    rows = walk(chain, library)
    chain_delay = sum(row["delay"] for row in rows)
    chain_worst = max(row["slew"] for row in rows[first:])
    present = sum(row["delay"] for row in east["ss"][:head])
    present_trunk = sum(row["delay"] for row in east["ss"][first:head])
    present_worst = max(row["slew"] for row in east["ss"][first:head])
    return {"pitch": pitch, "per_mm": per_mm, "length": length, "count": count, "delay": chain_delay,
            "slew": chain_worst, "present": present, "present_slew": present_worst,
            "present_stages": head - first, "present_per_mm": present_trunk / length * 1000.0}


# output

def grid(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def mark(ss, tt):
    marks = []
    if over(ss, "ss") > 0.0:
        marks.append("OVER ss +%.3f" % over(ss, "ss"))
    if over(tt, "tt") > 0.0:
        marks.append("OVER tt +%.3f" % over(tt, "tt"))
    return ", ".join(marks) if marks else "within"


def stage_table(result):
    header = ["Stage", "Cell", "Loads", "Wire (um)", "Load (pF)", "Delay ss (ns)", "Slew ss (ns)",
              "Slew tt (ns)", "Slew limit"]
    rows = []
    for stage, ss, tt in zip(result["stages"], result["ss"], result["tt"]):
        rows.append([stage.label, stage.name, stage.loads, "%.0f" % stage.wire, "%.4f" % ss["load"],
                     "%.3f" % ss["delay"], "%.3f" % ss["slew"], "%.3f" % tt["slew"], mark(ss, tt)])
    ss_total = total(result)
    blank = [""] * 4
    rows.append(["total"] + blank + ["%.3f" % ss_total, "", "", ""])
    rows.append(["total with 5% late derate"] + blank + ["%.3f" % (ss_total * LATE_DERATE), "", "", ""])
    return grid(header, rows)


def comparison_table(result, sta):
    rows = []
    differences = []
    for stage, row, timer in zip(result["stages"], result["ss"], sta):
        difference = row["delay"] - timer["delay"]
        differences.append((abs(difference), stage.label, difference))
        rows.append([stage.label, "%.3f" % row["delay"], "%.3f" % timer["delay"], signed(difference),
                     "%.3f" % row["slew"], "%.3f" % timer["slew"]])
    budget_total = total(result)
    sta_total = sum(timer["delay"] for timer in sta)
    rows.append(["total", "%.3f" % budget_total, "%.3f" % sta_total, signed(budget_total - sta_total),
                 "", ""])
    header = ["Stage", "Budget (ns)", "STA (ns)", "Difference (ns)", "Budget slew (ns)", "STA slew (ns)"]
    return grid(header, rows), differences


def model_table(budget, result, sta):
    library = budget.libraries["ss"]
    index = next(index for index, stage in enumerate(result["stages"]) if stage.label == "trunk 2")
    stage = result["stages"][index]
    edge = result["ss"][index - 1]["edge"]
    slew = sta[index - 1]["slew"]
    rows = [["STA", "%.3f" % sta[index]["cell"], "%.3f" % sta[index]["driver_slew"], "%.3f" % sta[index]["slew"]]]
    for name, model in MODELS.items():
        row = evaluate(stage, library, edge, slew, model)
        rows.append([name, "%.3f" % row["cell"], "%.3f" % row["driver_slew"], "%.3f" % row["slew"]])
    return grid(["Model", "Cell delay (ns)", "Driver slew (ns)", "Slew at loads (ns)"], rows), slew


def signed(value):
    return "%+.3f" % (0.0 if abs(value) < 0.0005 else value)


def thousands(value):
    return "{:,.0f}".format(value)


TITLES = {"east": "East-most part without padding", "wire": "Part with the longest root wire",
          "south": "Farthest part south of the trunk line", "tap": "Part on a tap"}

NAMES = {"east": "east-most", "wire": "root wire", "south": "south", "tap": "tap"}


def path_text(tree, key, part, result):
    labels = [stage.label for stage in result["stages"]]
    feeds = sum(1 for label in labels if label.startswith("root feed"))
    padding = sum(1 for label in labels if label.startswith("padding"))
    head = next(index for index, label in enumerate(labels) if label.startswith("part head"))
    feeder = result["stages"][head - 1]
    if feeder.label == "tap":
        trunk = labels[head - 2]
        hang = "tap ``%s`` of %s" % (feeder.instance, trunk)
    else:
        hang = feeder.label
    sink = part["sink"].replace("\\", "")
    where = {"east": "is the east-most part without padding",
             "wire": "has the longest root wire, %s um from its root to the middle of its tree buffers"
                     % thousands(part["root_wire"]),
             "south": "has the sinks farthest south, %s um south of the trunk line" % thousands(tree.trunk_y - part["south"]),
             "tap": "has the latest sink of the parts on trunk taps"}[key]
    stages = []
    if padding:
        stages.append("%d padding stage%s" % (padding, "s" if padding > 1 else ""))
    if feeds:
        stages.append("%d root feed%s" % (feeds, "s" if feeds > 1 else ""))
    kind = " and ".join(stages) if stages else "neither padding nor root feeds"
    return ("Part ``%s`` (root at x %s um, %d sinks) %s. It hangs on %s, has %s, and its latest sink is ``%s``."
            % (part["name"], thousands(part["x"]), part["sinks"], where, hang, kind, sink))


def document(budget, tree):
    paths = pick_paths(tree)
    results = {}
    timers = {}
    for key, part in paths:
        stages, sta = path_stages(budget, tree, part["name"])
        results[key] = budget.run(stages)
        timers[key] = sta
        for stage, row, timer in zip(stages, results[key]["ss"], sta):
            if row["edge"] != timer["edge"]:
                raise BudgetError("the walk to %s reaches %s with a %s edge where the timer has %s"
                                  % (part["sink"], stage.label, row["edge"], timer["edge"]))
    parts = dict(paths)
    east = results["east"]
    divided = budget.run(east["stages"], divided_load)
    models, trunk_2_slew = model_table(budget, east, timers["east"])
    chain = limit_chain(budget, east)
    comparisons = {key: comparison_table(results[key], timers[key]) for key, part in paths}
    padded = sum(1 for name in tree.parts
                 if any(label.startswith("padding") for label in tree.labels(name)))
    fed = sum(1 for name in tree.parts
              if any(label.startswith("root feed") for label in tree.labels(name)))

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
        "stretch. The other stretches carry the next stage, so their part heads hang on tap buffers, "
        "one ``clkbuf_16`` for each run of at most 12 heads within 200 um, except on the last stretch, "
        "which carries its heads directly. A part starts with a head on the trunk line, which is a "
        "copy of its regional gate (``sdlclkp_4``) or, in the ungated region, a ``clkbuf_4``. A chain "
        "of ``clkbuf_2`` padding stages follows, which is empty for the latest parts, and then a root "
        "that drives one tree level at the centres of the leaf groups. A leaf is a local gate copy "
        "driving up to 12 flops within 50 um, or a leaf buffer driving up to 16 flops within 60 um or "
        "one SRAM clock pin. The roots, tree buffers and leaf buffers of the gated parts are "
        "``clkbuf_16``. Those of the ungated parts start as ``clkbuf_4`` and grow while their loads "
        "see more than 0.18 ns at ss.",
        "",
        "A root whose loads see more than 0.18 ns at ss drives its part through ``clkbuf_16`` root "
        "feeds spaced evenly along the wire to the middle of the part's tree buffers, one for every "
        "400 um after the first. A part keeps the feeds only where the delay that they add on "
        "placement estimates fits its room before its clock's target, so the feeds take the place "
        "of padding, and the latest parts keep their root wire. A feed, tree buffer, leaf buffer or "
        "local gate copy whose loads still see more than 0.18 ns gets a sibling on the same input, "
        "and the two share the loads by location. Of the %d parts of ``clk_core`` in this database, "
        "%d have padding and %d have root feeds." % (len(tree.parts), padded, fed),
        "",
        "Every stage is read from the NLDM tables of ``sky130_fd_sc_hd`` with the slew at the end of "
        "the stage before it. Delays are at ss_100C_1v60 and follow the rising edge at the pin, which "
        "is the edge that reaches the flops rising. The tt column repeats the walk at tt_025C_1v80 with "
        "the same loads. A stage's delay runs from its input to the input of the next stage. The cell "
        "sees an effective capacitance, the charge that a ramp of its own transition puts into the pi "
        "model of its net, and the wire adds its Elmore delay along the path to the far pins, which "
        "are the next stage and the cells in parallel with it. Loads within %.0f um of the driver count "
        "at the driver, and the other pins and the stubs are spread evenly along the path. The slew "
        "at the loads is the cell slew and ln 4 times the Elmore delay added in quadrature." % NEAR_DISTANCE,
        "",
        "Wires take the flow's clock estimate of %.2f fF/um and %.2f ohm/um (``set_wire_rc -clock``). "
        "The loads are read by OpenROAD from the tree stage's database before timing repair "
        "(``5_1_cts_tree.odb``) with the flow's constraints and that estimate. A wire length is the "
        "net's Steiner estimate (its estimated wire capacitance over %.2f fF/um) and the pin load is "
        "the sum of the Liberty pin capacitances on the net at ss for the edge it carries. A trunk or "
        "rail stage reaches along the trunk line to the next stage on the path, and every other "
        "stage over its net's whole wire."
        % (CLOCK_WIRE[0] * 1e3, CLOCK_WIRE[1] * 1e3, CLOCK_WIRE[0] * 1e3),
        "",
        "A stage is within the limit when its slew at the next stage's input is at most %.3f ns at ss, "
        "the constraints' clock path limit, and at most %.0f ps at tt, the figure of sign-off's clocks "
        "check for register clock pins, which the project holds the whole network to. The "
        "last column gives the excess of a stage over either limit."
        % (SLEW_LIMIT["ss"], SLEW_LIMIT["tt"] * 1e3),
        "",
        "Paths",
        "-----",
        "",
        "Four parts are picked from the database by rule, and each is followed to its latest sink at "
        "ss without derate:",
        "",
        "- East-most part: of the parts without padding between head and root, the one whose root "
        "lies farthest east.",
        "- Root wire part: the part whose root lies farthest from the middle of its tree buffers "
        "(the Manhattan distance that the root and its feeds drive), the later latest sink breaking "
        "a tie.",
        "- South part: the part with the sink farthest south of the trunk line, the later latest sink "
        "breaking a tie.",
        "- Tap part: of the parts whose head hangs on a trunk tap, the one with the latest sink.",
        "",
    ]
    for key, part in paths:
        title = TITLES[key]
        lines += [title, "-" * len(title), "", path_text(tree, key, part, results[key]), "", stage_table(results[key]), ""]

    # insertion
    rows = []
    for key, part in paths:
        value = total(results[key])
        rows.append([NAMES[key], part["name"], "%.3f" % value, signed(TARGET_ESTIMATE - value),
                     signed(TARGET_INSERTION - value), "%.3f" % (value * LATE_DERATE)])
    worst = collections.OrderedDict()
    for key, part in paths:
        for stage, ss, tt in zip(results[key]["stages"], results[key]["ss"], results[key]["tt"]):
            if over(ss, "ss") > 0.0 or over(tt, "tt") > 0.0:
                entry = worst.setdefault(stage.label, {"paths": [], "ss": 0.0, "tt": 0.0})
                entry["paths"].append(NAMES[key])
                entry["ss"] = max(entry["ss"], ss["slew"])
                entry["tt"] = max(entry["tt"], tt["slew"])
    late = [NAMES[key] for key, part in paths if total(results[key]) > TARGET_ESTIMATE]
    lines += [
        "Insertion",
        "---------",
        "",
        "Insertion is judged at ss without derate, against %.1f ns on placement estimates, which "
        "leaves %.1f ns for the extracted wires, and against the specification's %.1f ns. The figure "
        "with the constraints' 5%% late derate stands beside it."
        % (TARGET_ESTIMATE, TARGET_INSERTION - TARGET_ESTIMATE, TARGET_INSERTION),
        "",
        grid(["Path", "Part", "Insertion (ns)", "Margin to %.1f ns" % TARGET_ESTIMATE,
              "Margin to %.1f ns" % TARGET_INSERTION, "Derated (ns)"], rows),
        "",
        ("The %s path%s over %.1f ns on estimates and within %.1f ns." %
         (" and ".join(late), "s are" if len(late) > 1 else " is", TARGET_ESTIMATE, TARGET_INSERTION))
        if late else "Every path is within %.1f ns on estimates." % TARGET_ESTIMATE,
        "",
        "Slew limits",
        "-----------",
        "",
        "The stages below are over a slew limit on at least one of the four paths. The figures are "
        "the worst slew at the stage's next input over those paths.",
        "",
        grid(["Stage", "Paths", "Slew ss (ns)", "Over 0.210 ns", "Slew tt (ns)", "Over 150 ps"],
             [[label, ", ".join(entry["paths"]), "%.3f" % entry["ss"],
               signed(entry["ss"] - SLEW_LIMIT["ss"]) if entry["ss"] > SLEW_LIMIT["ss"] else "within",
               "%.3f" % entry["tt"],
               signed(entry["tt"] - SLEW_LIMIT["tt"]) if entry["tt"] > SLEW_LIMIT["tt"] else "within"]
              for label, entry in worst.items()]),
        "",
    ]

    # parallel drivers
    lines += [
        "Parallel drivers",
        "----------------",
        "",
        "STA does not divide the load of a trunk net between its three inverters. It times each "
        "inverter alone with the whole load, and puts the part of its delay above the no-load delay in "
        "parallel with the others. The slew at the driver pins is divided by three, but the slew and "
        "wire delay at the loads are those of one inverter alone. The table below compares both models "
        "with STA for trunk stage 2 of the east-most path from STA's own input slew of %.3f ns. The "
        "budget uses the parallel resistance model, which matches STA. Dividing the load gives a "
        "slower cell and a much faster edge at the loads, and would put the east-most sink at %.3f ns "
        "instead of %.3f ns. This is why every trunk and rail stage hands on an edge over the limit."
        % (trunk_2_slew, total(divided), total(east)),
        "",
        models,
        "",
    ]

    # against sta
    lines += [
        "Budget against STA",
        "------------------",
        "",
        "STA was run at ss on the same database with the flow's constraints and wire estimate "
        "(``estimate_parasitics -placement``) and with the derate set to 1. The tables follow the "
        "latest sink of each of the four paths, with STA's delay from a stage's input to the next "
        "stage's input and its slew there.",
        "",
    ]
    for key, part in paths:
        lines += ["%s:" % TITLES[key], "", comparisons[key][0], ""]
    largest = max(difference for key, part in paths for difference in comparisons[key][1])
    lines += [path_differences(results, timers, largest, paths), ""]
    rows = []
    for key, part in paths:
        sta_total = sum(timer["delay"] for timer in timers[key])
        rows.append([NAMES[key], "%.3f" % total(results[key]), "%.3f" % part["latency"],
                     signed(total(results[key]) - part["latency"]), "%.3f" % (total(results[key]) * LATE_DERATE),
                     "%.3f" % part["derated"]])
        if abs(sta_total - part["latency"]) > 0.0005:
            raise BudgetError("STA's stages to %s add up to %.4f ns against its latency of %.4f ns"
                              % (part["sink"], sta_total, part["latency"]))
    lines += [
        "Totals of the four sinks against STA, without and with the constraints' 5% late derate:",
        "",
        grid(["Path", "Budget (ns)", "STA (ns)", "Difference (ns)", "Budget derated (ns)", "STA derated (ns)"], rows),
        "",
    ]

    # trunk within the limit
    lines += [
        "Trunk within the limit",
        "----------------------",
        "",
        "A trunk of single ``clkinv_16``, each driving only the next at the far end of its wire, meets "
        "%.3f ns at ss up to the pitch below, from the Liberty tables and the clock wire estimate. The "
        "chain is walked from the port to the east-most part's head, %s um along the trunk line, with "
        "an even number of equal stages so that the head sees the clock the right way up, and set "
        "against the present trunk on the same path." % (SLEW_LIMIT["ss"], thousands(chain["length"])),
        "",
        grid(["Trunk", "Pitch (um)", "Stages", "Delay per mm (ns)", "Worst slew ss (ns)", "Port to head (ns)"], [
            ["single clkinv_16 within the limit", "%.0f" % chain["pitch"], "%d" % chain["count"],
             "%.3f" % chain["per_mm"], "%.3f" % chain["slew"], "%.3f" % chain["delay"]],
            ["three clkinv_16 in parallel (present)", "850", "%d" % chain["present_stages"],
             "%.3f" % chain["present_per_mm"], "%.3f" % chain["present_slew"],
             "%.3f" % chain["present"]],
        ]),
        "",
        "Against the present trunk, a trunk within the limit %s %.3f ns between the port and the "
        "east-most part's head." % ("adds" if chain["delay"] > chain["present"] else "saves",
                                    abs(chain["delay"] - chain["present"])),
        "",
    ]
    return "\n".join(lines).rstrip() + "\n"


def path_differences(results, timers, largest, paths):
    trunk = {}
    rest = {}
    partway = []
    slews = []
    for key, part in paths:
        rows = list(zip(results[key]["stages"], results[key]["ss"], timers[key]))
        trunk[key] = sum(row["delay"] - timer["delay"] for stage, row, timer in rows
                         if re.match(r"trunk|rail|tap$|port", stage.label))
        rest[key] = total(results[key]) - sum(timer["delay"] for timer in timers[key]) - trunk[key]
        for index, (stage, row, timer) in enumerate(rows):
            if re.match(r"trunk|rail", stage.label):
                slews.append(timer["slew"] - row["slew"])
                following = rows[index + 1][0].label if index + 1 < len(rows) else ""
                if not re.match(r"trunk|rail", following) and stage.reach < 0.9 * stage.wire:
                    partway.append("%s on the %s path (%+.3f ns)" % (stage.label, NAMES[key],
                                                                     row["delay"] - timer["delay"]))
    text = ("The largest stage difference is %+.3f ns, at %s. From the port to the part head the "
            "budget differs from STA by %s ns on the east-most, root wire, south and tap paths, and below "
            "the head by %s ns."
            % (largest[2], largest[1], ", ".join(signed(trunk[key]) for key, part in paths),
               ", ".join(signed(rest[key]) for key, part in paths)))
    if partway:
        text += (" Where a path leaves a trunk or rail net partway along its stretch, at %s, the "
                 "budget spreads the loads beyond the head along the path, while they hang on the "
                 "whole wire resistance to the head, so it falls short of STA's wire delay."
                 % ", ".join(partway))
    if min(slews) >= 0.0:
        text += (" At the loads of the trunk and rail stages STA's slew is %.3f to %.3f ns above the "
                 "budget's, so the excess over the limit in the tables is not overstated."
                 % (min(slews), max(slews)))
    else:
        text += (" At the loads of the trunk and rail stages STA's slew differs from the budget's by "
                 "%s to %s ns." % (signed(min(slews)), signed(max(slews))))
    return text


def main():
    parser = argparse.ArgumentParser(description="clk_core budget per stage from the Liberty tables")
    parser.add_argument("--library-dir", default=LIBRARY_DIR)
    parser.add_argument("--database", default=DATABASE,
                        help="tree stage database with placement (default %(default)s)")
    parser.add_argument("--output", help="write the document here instead of standard output")
    arguments = parser.parse_args()

    try:
        database = os.path.abspath(arguments.database)
        if not os.path.isfile(database):
            raise BudgetError("no database %s" % database)
        budget = Budget(arguments.library_dir, os.path.join(os.path.dirname(database), "lib"))
        text = document(budget, Tree(run_openroad(database, int(os.environ.get("FLOW_THREADS", "3")))))
    except BudgetError as error:
        sys.exit("clock_budget.py: %s" % error)

    # the document is written whole or not at all
    if arguments.output:
        temporary = arguments.output + ".partial"
        with open(temporary, "w") as handle:
            handle.write(text)
        os.replace(temporary, arguments.output)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
