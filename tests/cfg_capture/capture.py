import json
import sys
from collections import defaultdict

REQUEST_NETS = ("req_write", "req_address", "req_data")
CORE_CLOCK = "clk_core"
CORE_RESET = "rst_core_n"
CONFIG_CLOCK = "clk_cfg"
ASYNC_PINS = ("ARST", "ALOAD", "SET", "CLR")
CLOCK_PINS = ("CLK", "clk0", "clk1")


def stop(text):
    print(f"CFG_CAPTURE FAIL: {text}")
    sys.exit(1)


def main(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
        top = design["modules"]["phoebe_ddq"]
    except (OSError, ValueError, KeyError) as error:
        stop(f"cannot read the elaborated design {path} ({error})")

    ports = {}
    for name, port in top["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                ports[bit] = name

    driver = {}
    loads = defaultdict(list)
    for name, cell in top["cells"].items():
        directions = cell.get("port_directions")
        if directions is None:
            stop(f"cell {name} of type {cell['type']} has no port directions")
        for pin, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if directions[pin] == "output":
                    driver[bit] = (name, pin)
                else:
                    loads[bit].append((name, pin))

    def is_flop(name):
        cell = top["cells"][name]
        return cell["type"].startswith("$") and "CLK" in cell["connections"] and "Q" in cell["connections"]

    def is_storage(name):
        cell = top["cells"][name]
        return not cell["type"].startswith("$") or is_flop(name) or cell["type"].startswith("$mem")

    # clock port behind a clock pin, through clock gates and inverters
    def clock_of(name):
        cell = top["cells"][name]
        pins = [pin for pin in CLOCK_PINS if pin in cell["connections"]]
        if not pins:
            stop(f"{name} ({cell['type']}) has no clock pin")
        bit = cell["connections"][pins[0]][0]
        for _ in range(64):
            if bit in ports:
                return ports[bit]
            if bit not in driver:
                stop(f"clock pin of {name} is not driven")
            source, pin = driver[bit]
            connections = top["cells"][source]["connections"]
            if pin == "GCLK":
                bit = connections["CLK"][0]
            elif top["cells"][source]["type"].startswith("sky130_fd_sc_hd__clk") and "A" in connections:
                bit = connections["A"][0]
            else:
                stop(f"clock of {name} passes through {source} ({top['cells'][source]['type']}), which is not a clock cell")
        stop(f"clock of {name} does not reach a port")

    # reset ports that can change a flop asynchronously, through reset synchronizers and scan bypass muxes
    def async_resets(name):
        found = set()
        seen = set()
        work = []
        for pin in ASYNC_PINS:
            work += [bit for bit in top["cells"][name]["connections"].get(pin, []) if not isinstance(bit, str)]
        while work:
            bit = work.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in ports:
                found.add(ports[bit])
                continue
            if bit not in driver:
                continue
            source, _ = driver[bit]
            cell = top["cells"][source]
            if is_flop(source):
                pins = ASYNC_PINS
            elif cell["type"].startswith("$"):
                pins = [pin for pin, way in cell["port_directions"].items() if way == "input"]
            else:
                stop(f"reset of {name} passes through {source} ({cell['type']})")
            for pin in pins:
                work += [b for b in cell["connections"].get(pin, []) if not isinstance(b, str)]
        return found

    # storage elements whose inputs see the request, through logic only
    request_bits = []
    for net in REQUEST_NETS:
        if net not in top["netnames"]:
            stop(f"net {net} not found in the elaborated design")
        request_bits += [bit for bit in top["netnames"][net]["bits"] if not isinstance(bit, str)]
    captures = set()
    seen = set()
    work = list(request_bits)
    while work:
        bit = work.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for name, pin in loads[bit]:
            cell = top["cells"][name]
            if is_storage(name):
                if pin not in CLOCK_PINS and pin not in ASYNC_PINS:
                    captures.add(name)
                continue
            for out_pin, way in cell["port_directions"].items():
                if way == "output":
                    work += [b for b in cell["connections"][out_pin] if not isinstance(b, str)]
    core_captures = sorted(name for name in captures if clock_of(name) == CORE_CLOCK)
    if not core_captures:
        stop("no clk_core flop or gate captures the register request")

    # flops behind each capture, through logic only
    sources = defaultdict(set)
    for name in core_captures:
        cell = top["cells"][name]
        work = []
        for pin, way in cell["port_directions"].items():
            if way == "input" and pin not in CLOCK_PINS and pin not in ASYNC_PINS:
                work += [bit for bit in cell["connections"][pin] if not isinstance(bit, str)]
        seen = set()
        while work:
            bit = work.pop()
            if bit in seen or bit in ports or bit not in driver:
                continue
            seen.add(bit)
            source, _ = driver[bit]
            if is_storage(source):
                sources[source].add(name)
                continue
            for pin, way in top["cells"][source]["port_directions"].items():
                if way == "input":
                    work += [b for b in top["cells"][source]["connections"][pin] if not isinstance(b, str)]

    config_sources = [name for name in sources if clock_of(name) == CONFIG_CLOCK]
    if not config_sources:
        stop("no clk_cfg flop found behind the core's capture of the request")

    failures = 0
    for source in sorted(sources):
        clock = clock_of(source)
        if clock == CORE_CLOCK:
            continue
        foreign = sorted(reset for reset in async_resets(source) if reset.startswith("rst_") and reset != CORE_RESET)
        if foreign:
            failures += 1
            captured = sorted(sources[source])
            print(f"{source} ({clock}) is cleared asynchronously by {', '.join(foreign)} and captured by "
                  f"{len(captured)} clk_core elements, such as {captured[0]}")
    print(f"{len(core_captures)} clk_core elements capture the request from {len(config_sources)} clk_cfg flops")
    if failures:
        stop(f"{failures} flops feeding the core's capture can change under a reset of another domain")
    print("CFG_CAPTURE PASS")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        stop("usage: capture.py DESIGN_JSON")
    main(sys.argv[1])
