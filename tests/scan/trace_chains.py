#!/usr/bin/env python3
import argparse
import re
import sys

CHAIN_COUNT = 8
CHAIN_CLOCKS = ["clk_core"] * 4 + ["clk_rxa", "clk_rxb", "clk_tx", "clk_cfg"]

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
CELL = re.compile(r"sky130_fd_sc_hd__(\w+?)_\d+$")
BUFFER = re.compile(r"(buf|bufbuf|clkbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+)$")
INVERTER = re.compile(r"(inv|clkinv|clkinvlp|bufinv)$")
CLOCK_GATE = re.compile(r"(sdlclkp|dlclkp)$")
NO_LOGIC = re.compile(r"\s*sky130_(fd|ef)_sc_hd__(tapvpwrvgnd|tap|fill|decap|diode|lpflow_decapkapwr)_\d+\s[^;]*;\n", re.M)
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "Z", "dout0", "dout1"}
FIRST_STAGE = re.compile(r"(sync|u_reset\.u_\w+)\.stage1\b")


class Netlist:
    def __init__(self, text):
        self.text = text
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.alias = {}
        self.parse()
        self.index()

    def parse(self):
        tokens = [(match.group(), match.start()) for match in TOKEN.finditer(self.text)]
        position = 0

        def net_at(index):
            name = tokens[index][0]
            if name.startswith("\\"):
                return name, index + 1
            if index + 3 < len(tokens) and tokens[index + 1][0] == "[" and tokens[index + 3][0] == "]":
                return f"{name}[{tokens[index + 2][0]}]", index + 4
            return name, index + 1

        def expression(index):
            # a single net, a constant or a concatenation
            if tokens[index][0] == "{":
                nets = []
                index += 1
                while tokens[index][0] != "}":
                    if tokens[index][0] == ",":
                        index += 1
                        continue
                    net, index = net_at(index)
                    nets.append(net)
                return nets, index + 1
            if tokens[index][0] == ")":
                return [], index
            net, index = net_at(index)
            return [net], index

        while position < len(tokens):
            word, start = tokens[position]
            if word in ("module", "endmodule"):
                while position < len(tokens) and tokens[position][0] not in (";", "endmodule"):
                    position += 1
                position += 1
                continue
            if word in ("input", "output", "wire", "inout"):
                position += 1
                low = high = None
                if tokens[position][0] == "[":
                    high = int(tokens[position + 1][0])
                    low = int(tokens[position + 3][0])
                    position += 5
                while tokens[position][0] != ";":
                    if tokens[position][0] != ",":
                        name = tokens[position][0]
                        if high is None:
                            bits = [name]
                        else:
                            step = 1 if high >= low else -1
                            bits = [f"{name}[{bit}]" for bit in range(low, high + step, step)]
                        if word == "input":
                            self.inputs.update(bits)
                        elif word == "output":
                            self.outputs.update(bits)
                    position += 1
                position += 1
                continue
            if word == "assign":
                left, position = net_at(position + 1)
                right, position = net_at(position + 1)
                self.alias.setdefault(left, set()).add(right)
                self.alias.setdefault(right, set()).add(left)
                position += 1
                continue

            # cell instance
            cell = word
            name = tokens[position + 1][0]
            position += 3
            pins = {}
            while tokens[position][0] != ")":
                if tokens[position][0] == ".":
                    pin = tokens[position + 1][0]
                    nets, position = expression(position + 3)
                    pins[pin] = nets
                    position += 1
                else:
                    position += 1
            end = tokens[position + 1][1] + 1
            self.instances[name] = {"cell": cell, "pins": pins, "span": (start, end)}
            position += 2

    def index(self):
        self.canonical = {}
        for net in self.alias:
            if net in self.canonical:
                continue
            group = [net]
            seen = {net}
            while group:
                current = group.pop()
                self.canonical[current] = net
                for other in self.alias.get(current, ()):
                    if other not in seen:
                        seen.add(other)
                        group.append(other)
        self.driver = {}
        self.loads = {}
        for name in self.inputs:
            self.driver[self.net(name)] = ("port", name, None)
        for name, instance in self.instances.items():
            for pin, nets in instance["pins"].items():
                for net in nets:
                    key = self.net(net)
                    if pin in OUTPUT_PINS:
                        self.driver[key] = ("cell", name, pin)
                    else:
                        self.loads.setdefault(key, []).append((name, pin))

    def net(self, name):
        return self.canonical.get(name, name)

    def pin_net(self, instance, pin):
        nets = self.instances[instance]["pins"].get(pin, [])
        if len(nets) != 1:
            return None
        return self.net(nets[0])

    def base(self, instance):
        match = CELL.match(self.instances[instance]["cell"])
        return match.group(1) if match else self.instances[instance]["cell"]

    def trace_data(self, net):
        # back through buffers and inverters to a flop, a port or a constant
        inversions = 0
        for _ in range(256):
            if net is None:
                return ("open", None, inversions)
            if re.match(r"\d+'", net):
                return ("constant", net, inversions)
            source = self.driver.get(net)
            if source is None:
                return ("undriven", net, inversions)
            kind, name, pin = source
            if kind == "port":
                return ("port", name, inversions)
            base = self.base(name)
            if BUFFER.match(base):
                net = self.pin_net(name, "A")
            elif INVERTER.match(base):
                inversions += 1
                net = self.pin_net(name, "A")
            elif pin in ("Q", "Q_N") and "SCD" in self.instances[name]["pins"]:
                return ("flop", name, inversions + (pin == "Q_N"))
            else:
                return ("logic", f"{name} ({self.instances[name]['cell']}.{pin})", inversions)
        return ("loop", net, inversions)

    def trace_clock(self, net):
        # back through buffers, inverter pairs and clock gates to a clock port
        inverters = []
        for _ in range(256):
            source = self.driver.get(net) if net else None
            if source is None:
                return None, f"undriven net {net}"
            kind, name, pin = source
            if kind == "port":
                if len(inverters) % 2:
                    return name, f"inverted by {inverters[0]}"
                return name, None
            base = self.base(name)
            if BUFFER.match(base):
                net = self.pin_net(name, "A")
            elif CLOCK_GATE.match(base):
                net = self.pin_net(name, "CLK")
            elif INVERTER.match(base):
                inverters.append(name)
                net = self.pin_net(name, "A")
            else:
                return None, f"driven by {name} ({self.instances[name]['cell']})"
        return None, "trace did not end"


def trace(netlist):
    problems = []
    flops = sorted(name for name, instance in netlist.instances.items() if "SCD" in instance["pins"])

    # scan input sources
    successor = {}
    for flop in flops:
        kind, source, inversions = netlist.trace_data(netlist.pin_net(flop, "SCD"))
        if kind in ("flop", "port"):
            key = (kind, source)
            if key in successor:
                problems.append(f"{source} feeds the scan inputs of both {successor[key][1]} and {flop}")
                continue
            successor[key] = ("flop", flop, inversions)
        else:
            problems.append(f"{flop} scan input comes from {kind} {source}")
    for chain in range(CHAIN_COUNT):
        port = f"scan_out[{chain}]"
        kind, source, inversions = netlist.trace_data(netlist.net(port))
        if kind != "flop":
            problems.append(f"{port} comes from {kind} {source}")
            continue
        key = ("flop", source)
        if key in successor:
            problems.append(f"{source} feeds both {successor[key][1]} and {port}")
            continue
        successor[key] = ("port", port, inversions)

    # walk each chain
    chains = []
    placed = {}
    for chain in range(CHAIN_COUNT):
        members = []
        inversions = 0
        clocks = {}
        closed = False
        end = None
        current = ("port", f"scan_in[{chain}]")
        while current in successor:
            kind, name, step = successor[current]
            inversions += step
            if kind == "port":
                end = name
                closed = name == f"scan_out[{chain}]"
                break
            if name in placed:
                problems.append(f"chain {chain} runs into {name}, already in chain {placed[name]}")
                break
            placed[name] = chain
            members.append(name)
            root, error = netlist.trace_clock(netlist.pin_net(name, "CLK"))
            if error:
                problems.append(f"{name} clock {error}")
            clocks.setdefault(root, []).append(name)
            current = ("flop", name)
        if not closed:
            problems.append(f"chain {chain} from scan_in[{chain}] ends at {end or (members[-1] if members else 'scan_in')}, not scan_out[{chain}]")
        if len(clocks) > 1:
            detail = ", ".join(f"{root} {len(names)}" for root, names in clocks.items())
            problems.append(f"chain {chain} mixes clocks: {detail}")
        if clocks and CHAIN_CLOCKS[chain] not in clocks:
            problems.append(f"chain {chain} is on {', '.join(map(str, clocks))}, expected {CHAIN_CLOCKS[chain]}")
        if members and FIRST_STAGE.search(members[-1]):
            problems.append(f"chain {chain} ends on synchronizer first stage {members[-1]}")
        chains.append({
            "length": len(members),
            "inversions": inversions % 2,
            "clock": ",".join(str(root) for root in clocks) or "-",
            "first": members[0] if members else "-",
            "last": members[-1] if members else "-",
            "closed": closed,
        })

    missing = [flop for flop in flops if flop not in placed]
    if missing:
        problems.append(f"{len(missing)} scan flops in no chain, for example {missing[0]}")
    return flops, chains, problems


def mutate(netlist, chains, flops, mode):
    text = netlist.text
    source_of = {}
    for flop in flops:
        _, source, _ = netlist.trace_data(netlist.pin_net(flop, "SCD"))
        source_of[flop] = source
    order = []
    current = chains[-1]["last"]
    while current in source_of and len(order) < chains[-1]["length"]:
        order.append(current)
        current = source_of[current]
    order.reverse()
    if len(order) < 8:
        sys.exit("chain too short to mutate")
    first = order[len(order) // 2]
    second = order[len(order) // 2 + 2]

    def rewrite(instance, pin, value):
        start, end = netlist.instances[instance]["span"]
        statement = text[start:end]
        changed = re.sub(r"\.%s\(\s*[^()]*?\s*\)" % pin, lambda match: f".{pin}({value})", statement, count=1)
        return start, end, changed

    if mode == "swap":
        first_scan = netlist.instances[first]["pins"]["SCD"][0]
        second_scan = netlist.instances[second]["pins"]["SCD"][0]
        edits = [rewrite(first, "SCD", second_scan + " "), rewrite(second, "SCD", first_scan + " ")]
        note = f"swapped the scan inputs of {first} and {second}"
    else:
        edits = [rewrite(first, "SCE", "1'b0")]
        note = f"tied the scan enable of {first} low"
    for start, end, changed in sorted(edits, reverse=True):
        text = text[:start] + changed + text[end:]
    return text, note


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", help="bench arguments for the traced chains")
    parser.add_argument("--simulation", help="netlist copy without cells that carry no logic")
    parser.add_argument("--mutate", choices=["swap", "enable"])
    parser.add_argument("--mutated", help="mutated netlist copy")
    options = parser.parse_args()

    with open(options.netlist) as handle:
        text = handle.read()
    netlist = Netlist(text)
    flops, chains, problems = trace(netlist)

    if options.mutate:
        mutated, note = mutate(netlist, chains, flops, options.mutate)
        with open(options.mutated, "w") as handle:
            handle.write(mutated)
        print(f"mutation: {note}")
        return 0

    print(f"{len(flops)} scan flops, {len(netlist.instances)} instances")
    for index, chain in enumerate(chains):
        print(f"chain {index}: {chain['length']} flops on {chain['clock']}, "
              f"{chain['inversions']} inversions, last {chain['last']}")
    for problem in problems:
        print(f"trace: {problem}")

    if options.plusargs:
        with open(options.plusargs, "w") as handle:
            for index, chain in enumerate(chains):
                handle.write(f"+length{index}={chain['length']} +invert{index}={chain['inversions']}\n")
    if options.simulation:
        with open(options.simulation, "w") as handle:
            handle.write(NO_LOGIC.sub("", text))

    print("TRACE PASS" if not problems else f"TRACE FAIL: {len(problems)} problems")
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
