#!/usr/bin/env python3
"""Finds the nets of the sweep interval patch in the frozen synthesized netlist.

The patch needs the sweep interval counter's flops, the net that is high when the count has reached
its end with a nonzero interval, and the net of wake_sweep. Each net is found by simulating the
counter's next-state logic on random register values and comparing it with the RTL, so the script
fails if the netlist does not hold the logic that the patch expects.
"""
import argparse
import random
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("liberty")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# output functions of the cells
library = open(args.liberty).read()
functions = {}
cell_starts = [m for m in re.finditer(r'\n    cell \("?(\w+)"?\) \{', library)]
for index, match in enumerate(cell_starts):
    end = cell_starts[index + 1].start() if index + 1 < len(cell_starts) else len(library)
    body = library[match.end():end]
    for pin in re.finditer(r'pin \("?(\w+)"?\) \{(.*?)\n        \}', body, re.S):
        function = re.search(r'\bfunction : "([^"]*)"', pin.group(2))
        if function and re.search(r'direction : "?output', pin.group(2)):
            cell = match.group(1).replace("sky130_fd_sc_hd__", "")
            functions.setdefault(cell, {})[pin.group(1)] = function.group(1)

# cells of the netlist
text = open(args.netlist).read()
cells = []
for match in re.finditer(r'sky130_fd_sc_hd__(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.S):
    pins = {}
    for pin in re.finditer(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)', match.group(3)):
        pins[pin.group(1)] = pin.group(2).strip()
    cells.append((match.group(1), match.group(2).lstrip("\\"), pins))


def is_flop(cell_type):
    return cell_type.startswith(("df", "sdf", "edf", "dl"))


drivers = {}
for cell_type, name, pins in cells:
    for pin, net in pins.items():
        if pin in functions.get(cell_type, {}) or (is_flop(cell_type) and pin in ("Q", "Q_N")):
            drivers[net] = (cell_type, name, pins, pin)

count_flops = {}
request_flop = None
issued_net = None
for cell_type, name, pins in cells:
    if not is_flop(cell_type):
        continue
    match = re.match(r"u_seq\.interval_count\[(\d+)\]\$", name)
    if match:
        count_flops[int(match.group(1))] = (name, pins)
    elif re.match(r"u_seq\.sweep_request\$", name):
        request_flop = (name, pins)
    elif re.match(r"u_seq\.sweep_issued\$", name):
        issued_net = pins["Q"]
if sorted(count_flops) != list(range(16)) or request_flop is None or issued_net is None:
    sys.exit("find_nets: the sweep interval counter's flops are not all in the netlist")
request_net = request_flop[1]["Q"]

# next-state logic of the counter, from the flops' D pins back to registers
order = []
leaves = set()
seen = set()


def visit(net):
    stack = [(net, False)]
    while stack:
        net, done = stack.pop()
        if done:
            order.append(net)
            continue
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None or is_flop(driver[0]):
            leaves.add(net)
            continue
        stack.append((net, True))
        cell_type, name, pins, output = driver
        for pin, source in pins.items():
            if pin not in functions[cell_type]:
                stack.append((source, False))


for name, pins in count_flops.values():
    visit(pins["D"])
visit(request_flop[1]["D"])

interval_nets = {}
for net in leaves:
    match = re.match(r"\\?sweep_interval\[(\d+)\]$", net)
    if match:
        interval_nets[int(match.group(1))] = net
if sorted(interval_nets) != list(range(16)):
    sys.exit("find_nets: the counter's logic does not read all of sweep_interval")

# random register values, a bit of each integer per trial
trials = 20000
mask = (1 << trials) - 1
generator = random.Random(1)
intervals = []
counts = []
requests = []
issues = []
for trial in range(trials):
    interval = generator.choice([0, 1, 2, 3, 65535, generator.randrange(16), generator.randrange(65536)])
    draw = generator.random()
    if draw < 0.35:
        count = (interval - 1) % 65536
    elif draw < 0.6:
        count = (interval - 1 + generator.choice([-2, -1, 1, 2])) % 65536
    else:
        count = generator.randrange(65536)
    intervals.append(interval)
    counts.append(count)
    requests.append(generator.randrange(2))
    issues.append(generator.randrange(2))


def pack(bits):
    value = 0
    for trial, bit in enumerate(bits):
        if bit:
            value |= 1 << trial
    return value


values = {}
for bit in range(16):
    values[interval_nets[bit]] = pack([(x >> bit) & 1 for x in intervals])
    values[count_flops[bit][1]["Q"]] = pack([(x >> bit) & 1 for x in counts])
values[request_net] = pack(requests)
values[issued_net] = pack(issues)
for net in leaves:
    if net not in values:
        sys.exit(f"find_nets: the counter's logic reads {net}, which the patch does not expect")


def evaluate(net):
    cell_type, name, pins, output = drivers[net]
    expression = re.sub(r"\)\s*\(", ")&(", functions[cell_type][output].replace("!", "~"))
    inputs = {}
    for pin, source in pins.items():
        if pin not in functions[cell_type]:
            inputs[pin] = values[source] if source in values else (mask if source == "1'b1" else 0)
    return eval(expression, {}, inputs) & mask


for net in order:
    values[net] = evaluate(net)

nonzero = pack([x != 0 for x in intervals])
at_end = pack([c >= (x - 1) % 65536 for c, x in zip(counts, intervals)])
wake = pack([a ^ b for a, b in zip(requests, issues)])
end_nonzero = nonzero & at_end

# the netlist holds the frozen RTL's counter
for bit in range(16):
    increment = pack([((c + 1) >> bit) & 1 for c in counts])
    if values[count_flops[bit][1]["D"]] != nonzero & ~at_end & increment & mask:
        sys.exit(f"find_nets: interval_count[{bit}]'s next state is not the frozen RTL's")
if values[request_flop[1]["D"]] != values[request_net] ^ (end_nonzero & ~wake & mask):
    sys.exit("find_nets: sweep_request's next state is not the frozen RTL's")

end_net = next((net for net in order if values[net] == end_nonzero), None)
if end_net is None:
    sys.exit("find_nets: no net of the counter's logic is high at the end of a nonzero interval")

# wake_sweep, among the cells that read the two toggles only
values = {request_net: pack([0, 1, 0, 1]), issued_net: pack([0, 0, 1, 1])}
mask = 15
wake_net = None
grown = True
while grown and wake_net is None:
    grown = False
    for cell_type, name, pins, output in list(drivers.values()):
        net = pins[output]
        if is_flop(cell_type) or net in values:
            continue
        sources = [source for pin, source in pins.items() if pin not in functions[cell_type]]
        if all(source in values for source in sources):
            values[net] = evaluate(net)
            grown = True
            if values[net] == 6:
                wake_net = net
                break
if wake_net is None:
    sys.exit("find_nets: no net of the netlist is sweep_request ^ sweep_issued")

with open(args.out, "w") as stream:
    stream.write("# written by eco/find_nets.py from %s\n" % args.netlist)
    for net, key in ((end_net, "end"), (wake_net, "wake")):
        cell_type, name, pins, output = drivers[net]
        stream.write(f"set patch_driver({key}) {{{name} {output}}}\n")
    for bit in range(16):
        stream.write(f"set patch_flop({bit}) {{{count_flops[bit][0]}}}\n")
print(f"find_nets: count end {drivers[end_net][1]}/{drivers[end_net][3]}, "
      f"wake {drivers[wake_net][1]}/{drivers[wake_net][3]}, 16 count flops")
