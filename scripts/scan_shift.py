#!/usr/bin/env python3
"""Trace every scan chain of a gate netlist and shift a pattern through all of them in simulation."""

import argparse
import fnmatch
import os
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
DECLARATIONS = {"input", "output", "inout", "wire"}
REPEATER = re.compile(r"^(BUF|HB|INV)")
INVERTER = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDF[HL]")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, other = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("punct", other)


def constant_bits(text):
    width, value = text.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]


class Parser:
    """Structural Verilog as the router writes it: declarations, assigns and cell instances."""

    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else ("eof", "")

    def take(self, value=None):
        item = self.peek()
        if value is not None and item[1] != value:
            raise ValueError(f"expected '{value}' but found '{item[1]}' at token {self.position}")
        self.position += 1
        return item

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    def name(self):
        kind, value = self.take()
        if kind != "id":
            raise ValueError(f"expected a name but found '{value}' at token {self.position}")
        if self.peek()[1] == "[" and self.items[self.position + 2][1] == "]":
            self.take("[")
            index = self.take()[1]
            self.take("]")
            value = f"{value}[{index}]"
        return value

    def expression(self, module):
        """Bits of a connection, most significant first."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        if kind == "const":
            self.take()
            return constant_bits(value)
        if value in (")", ","):
            return []
        name = self.name()
        if name in module.width:
            high, low = module.width[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def modules(self):
        found = {}
        while self.peek()[0] != "eof":
            if self.take()[1] != "module":
                continue
            module = Module(self.name())
            self.take("(")
            while self.peek()[1] != ")":
                item = self.take()
                if item[0] == "id":
                    module.ports.append(item[1])
            self.take(")")
            self.take(";")
            self.body(module)
            found[module.name] = module
        return found

    def body(self, module):
        while True:
            kind, value = self.peek()
            if value == "endmodule" or kind == "eof":
                self.take()
                return
            if value in DECLARATIONS:
                self.take()
                bounds = self.range()
                while True:
                    name = self.name()
                    if bounds:
                        module.width[name] = bounds
                    if value != "wire":
                        module.direction[name] = value
                    if self.take()[1] == ";":
                        break
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                for target, source in zip(left, right):
                    module.alias[target] = source
            else:
                master = self.name()
                instance = self.name()
                pins = {}
                self.take("(")
                while self.peek()[1] == ".":
                    self.take(".")
                    pin = self.name()
                    self.take("(")
                    pins[pin] = self.expression(module)
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.cells[instance] = (master, pins)


def read_models(paths):
    """Output pins of every cell model, by master name."""
    outputs = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        text = re.sub(r"//[^\n]*", "", text)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\b([^;)]*)", match.group(2)):
                for word in re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", " ", declaration.group(1))):
                    if word in ("input", "inout", "output"):
                        break
                    if word not in ("reg", "wire", "logic", "signed"):
                        names.add(word)
            outputs[match.group(1)] = names
    return outputs


def kit_master(master):
    """Cell models exist for the RVT flavour only; the other flavours have the same function."""
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)


def connect(module, outputs, blocks):
    """Fill in every net's driver and loads, with bus pins split into bits."""
    for instance, (master, pins) in module.cells.items():
        if PHYSICAL.match(master):
            continue
        if master in blocks:
            block = blocks[master]
            for pin, bits in pins.items():
                bounds = block.width.get(pin)
                names = [pin] if not bounds else [f"{pin}[{bit}]" for bit in
                                                   range(bounds[0], bounds[1] + (-1 if bounds[0] >= bounds[1] else 1),
                                                         -1 if bounds[0] >= bounds[1] else 1)]
                if len(names) != len(bits):
                    raise ValueError(f"{instance}.{pin}: {len(bits)} bits for a pin of {len(names)}")
                for name, bit in zip(names, bits):
                    role = "drivers" if block.direction.get(pin) == "output" else "loads"
                    add_pin(module, role, bit, (instance, name))
            continue
        known = outputs.get(kit_master(master))
        if known is None:
            raise ValueError(f"{instance}: no model for {master}")
        for pin, bits in pins.items():
            names = [pin] if len(bits) == 1 else [f"{pin}[{bit}]" for bit in reversed(range(len(bits)))]
            for name, bit in zip(names, bits):
                add_pin(module, "drivers" if pin in known else "loads", bit, (instance, name))

    for port in module.ports:
        bounds = module.width.get(port)
        names = [port] if not bounds else [f"{port}[{bit}]" for bit in range(min(bounds), max(bounds) + 1)]
        for name in names:
            role = "drivers" if module.direction.get(port) == "input" else "loads"
            add_pin(module, role, name, (None, name))


def add_pin(module, role, net, pin):
    net = module.net(net)
    table = getattr(module, role)
    table.setdefault(net, []).append(pin)


class Chain:
    def __init__(self, start):
        self.start = start
        self.end = None
        self.flops = []
        self.inversions = 0
        self.faults = []
        self.inside = {}


def follow(module, net, inverted=False, seen=None):
    """Loads behind a net, through buffers and inverters, each with its inversion."""
    seen = set() if seen is None else seen
    net = module.net(net)
    if net in seen:
        return []
    seen.add(net)
    found = []
    for instance, pin in module.loads.get(net, []):
        master = module.cells[instance][0] if instance else ""
        if instance and REPEATER.match(master):
            flip = inverted ^ bool(INVERTER.match(master))
            for output, bits in module.cells[instance][1].items():
                if (instance, output) in module.drivers.get(module.net(bits[0]), []):
                    found += follow(module, bits[0], flip, seen)
        else:
            found.append((instance, pin, inverted))
    return found


def output_net(module, instance, pin):
    pins = module.cells[instance][1]
    return module.net(pins[pin][0]) if pin in pins else None


def block_pin_net(module, instance, pin):
    for table in (module.drivers, module.loads):
        for net, pins in table.items():
            if (instance, pin) in pins:
                return net
    return None


def trace(module, start_port, blocks, block_chains):
    """Walk from a scan input port along SI pins to whichever scan output port the chain reaches."""
    chain = Chain(start_port)
    net = start_port
    inverted = False
    visited = set()
    while True:
        steps = [load for load in follow(module, net, inverted)
                 if load[0] is None and load[1].startswith("scan_out")
                 or load[0] is not None and (SCAN_FLOP.match(module.cells[load[0]][0]) and load[1] == "SI"
                                             or module.cells[load[0]][0] in blocks and load[1].startswith("scan_in"))]
        if not steps:
            chain.faults.append(f"broken after {chain.flops[-1] if chain.flops else start_port}")
            return chain
        if len(steps) > 1:
            chain.faults.append(f"forks after {chain.flops[-1] if chain.flops else start_port} into "
                                + ", ".join(f"{instance or ''}.{pin}" for instance, pin, _ in steps[:4]))
            return chain
        instance, pin, inverted = steps[0]
        if instance is None:
            chain.end = pin
            chain.inversions += inverted
            return chain
        if instance in visited:
            chain.faults.append(f"loops back to {instance}")
            return chain
        visited.add(instance)
        master = module.cells[instance][0]
        if master in blocks:
            inner = block_chains[master][pin]
            chain.faults += [f"{instance}: {fault}" for fault in inner.faults]
            if inner.faults or inner.end is None:
                return chain
            chain.flops += [f"{instance}/{flop}" for flop in inner.flops]
            chain.inside[instance] = chain.inside.get(instance, 0) + len(inner.flops)
            chain.inversions += inverted + inner.inversions
            inverted = False
            net = block_pin_net(module, instance, inner.end)
            if net is None:
                chain.faults.append(f"{instance}.{inner.end} is not connected")
                return chain
            continue
        chain.flops.append(instance)
        chain.inversions += inverted + 1
        inverted = False
        net = output_net(module, instance, "QN")
        if net is None:
            chain.faults.append(f"{instance} has no QN net")
            return chain


def clock_root(module, net):
    """The port that a clock net comes from, through buffers, inverters and clock gates."""
    for _ in range(200):
        net = module.net(net)
        drivers = module.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        instance, pin = drivers[0]
        if instance is None:
            return pin
        master, pins = module.cells[instance]
        if REPEATER.match(master):
            inputs = [bits[0] for name, bits in pins.items() if name != pin]
        elif CLOCK_GATE.match(master):
            inputs = [pins["CLK"][0]] if "CLK" in pins else []
        else:
            return None
        if len(inputs) != 1:
            return None
        net = inputs[0]
    return None


def flop_clock(top, name, partition, cache):
    """Clock port of a flop, seen at the top; a partition flop's clock is followed out through its instance pin."""
    # A flattened module of the top also gives its flops a '/' in their names.
    if name in top.cells:
        return clock_root(top, top.cells[name][1]["CLK"][0])
    instance, flop = name.split("/", 1)
    net = partition.cells[flop][1]["CLK"][0]
    if ("inner", net) not in cache:
        cache[("inner", net)] = clock_root(partition, net)
    inner = cache[("inner", net)]
    if inner is None:
        return None
    if (instance, inner) not in cache:
        outer = block_pin_net(top, instance, inner)
        cache[(instance, inner)] = clock_root(top, outer) if outer else None
    return cache[(instance, inner)]


def port_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def scan_ports(module, prefix):
    bounds = module.width.get(prefix)
    if bounds is None:
        return [prefix] if prefix in module.ports else []
    return [f"{prefix}[{bit}]" for bit in range(min(bounds), max(bounds) + 1)]


def check_chains(top, blocks, block_chains, max_length, sync_pattern):
    chains = [trace(top, port, blocks, block_chains) for port in scan_ports(top, "scan_in")]
    clock_cache = {}
    partition = next(iter(blocks.values()), None)
    on_chain = set()
    for chain in chains:
        on_chain.update(chain.flops)
        if chain.end is not None and port_index(chain.end) != port_index(chain.start):
            chain.faults.append(f"ends on {chain.end}")
        if len(chain.flops) > max_length:
            chain.faults.append(f"{len(chain.flops)} flops, over the limit of {max_length}")
        clocks = {}
        for flop in chain.flops:
            clocks.setdefault(flop_clock(top, flop, partition, clock_cache), []).append(flop)
        chain.clocks = sorted(str(clock) for clock in clocks)
        if None in clocks:
            chain.faults.append(f"{len(clocks[None])} flops with no clock port found, such as {clocks[None][0]}")
        if len(clocks) > 1:
            chain.faults.append("mixes clocks " + ", ".join(chain.clocks))
        if chain.flops and sync_pattern and fnmatch.fnmatchcase(chain.flops[-1].split("/")[-1], sync_pattern):
            chain.faults.append(f"ends on a synchronizer first stage {chain.flops[-1]}")
        if not chain.flops and not chain.faults:
            chain.faults.append("holds no flop")
    return chains, on_chain


def all_scan_flops(top, blocks):
    flops = set()
    for instance, (master, _) in top.cells.items():
        if SCAN_FLOP.match(master):
            flops.add(instance)
        elif master in blocks:
            flops.update(f"{instance}/{inner}" for inner, (inner_master, _) in blocks[master].cells.items()
                         if SCAN_FLOP.match(inner_master))
    return flops


def simulate(args, work, sound, netlists, width):
    """Shift random bits into every chain and record what comes out of each, cycle by cycle."""
    cycles = max(len(chain.flops) for chain in sound) + args.margin
    generator = random.Random(args.seed)
    patterns = [[generator.randint(0, 1) for _ in range(cycles + 1)] for _ in range(width)]
    pattern_file = work / "patterns.txt"
    with open(pattern_file, "w") as out:
        for cycle in range(cycles + 1):
            out.write("".join(str(patterns[index][cycle]) for index in reversed(range(width))) + "\n")

    # The router writes cells of all three threshold flavours, and the kit models only RVT.
    sources = []
    for index, netlist in enumerate(netlists):
        copy = work / f"netlist_{index}.v"
        copy.write_text(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", Path(netlist).read_text()))
        sources.append(str(copy))
    trace_file = work / "shift_trace.txt"
    if trace_file.exists():
        trace_file.unlink()
    models = [str(Path(model).resolve()) for model in args.model]
    command = shlex.split(args.simulator) + models + sources + [str(Path(args.harness).resolve()), "--top", args.harness_top,
                                                                    f"+patterns={pattern_file}", f"+cycles={cycles}",
                                                                    f"+trace={trace_file}"]
    with open(work / "simulation.log", "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout, cwd=work)
        except subprocess.TimeoutExpired:
            return None, patterns, f"simulation ran over {args.timeout} s"
    if result.returncode != 0:
        return None, patterns, f"simulation exited with {result.returncode} (see {work / 'simulation.log'})"
    if not trace_file.exists():
        return None, patterns, "simulation wrote no trace"
    lines = trace_file.read_text().split()
    if len(lines) != cycles + 1 or any(len(line) != width for line in lines):
        return None, patterns, f"trace has {len(lines)} lines for {cycles + 1} cycles"
    outputs = [[line[width - 1 - index] for line in lines] for index in range(width)]
    return outputs, patterns, None


def judge(chain, output, pattern):
    """Flops start unknown, so the first known bit at scan_out comes after exactly as many edges as the chain has flops."""
    known = next((cycle for cycle, bit in enumerate(output) if bit in "01"), None)
    if known is None:
        return None, "nothing known came out"
    parity = chain.inversions % 2
    wrong = [cycle for cycle in range(known, len(output))
             if output[cycle] not in "01" or int(output[cycle]) != pattern[cycle - known] ^ parity]
    if known != len(chain.flops):
        return known, f"first known bit after {known} cycles, {len(chain.flops)} flops traced"
    if wrong:
        return known, f"{len(wrong)} of {len(output) - known} bits wrong, first at cycle {wrong[0]}"
    return known, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="gate netlist of the level")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--partition", action="append", default=[], help="netlist of a hardened block inside the level")
    parser.add_argument("--model", action="append", default=[], help="cell or macro simulation model")
    parser.add_argument("--harness", required=True)
    parser.add_argument("--harness-top", required=True)
    parser.add_argument("--simulator", default=os.environ.get("SIM", ""))
    parser.add_argument("--work", required=True, help="folder for the run's files")
    parser.add_argument("--max-length", type=int, default=3500)
    parser.add_argument("--sync-pattern", default="*meta_q*", help="name of a synchronizer's first stage")
    parser.add_argument("--margin", type=int, default=96, help="cycles shifted beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--no-simulation", action="store_true", help="trace the chains only")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for needed in [args.netlist, *args.partition, *args.model] + ([] if args.no_simulation else [args.harness]):
        if not Path(needed).is_file():
            print(f"scan: missing {needed}")
            return 1
    if not args.no_simulation and not args.simulator:
        print("scan: no simulator given (SIM is empty)")
        return 1

    outputs = read_models(args.model)
    modules = {}
    for path in [*args.partition, args.netlist]:
        try:
            modules.update(Parser(Path(path).read_text()).modules())
        except ValueError as error:
            print(f"scan: cannot parse {path}: {error}")
            return 1
    if args.top not in modules:
        print(f"scan: {args.netlist} holds no module {args.top}")
        return 1
    top = modules[args.top]
    blocks = {name: module for name, module in modules.items() if name != args.top}

    # Partition chains first, so the top can step through each partition instance.
    block_chains = {}
    try:
        for name, block in blocks.items():
            connect(block, outputs, {})
            block_chains[name] = {port: trace(block, port, {}, {}) for port in scan_ports(block, "scan_in")}
        connect(top, outputs, blocks)
    except ValueError as error:
        print(f"scan: {error}")
        return 1
    chains, on_chain = check_chains(top, blocks, block_chains, args.max_length, args.sync_pattern)
    if not chains:
        print(f"scan: {args.top} has no scan_in port")
        return 1
    off_chain = sorted(all_scan_flops(top, blocks) - on_chain)

    results = [None] * len(chains)
    if not args.no_simulation:
        # Chains that failed their trace are still shifted with the rest, but only the
        # sound ones are judged.
        sound = [index for index, chain in enumerate(chains) if not chain.faults]
        if sound:
            simulated, patterns, error = simulate(args, work, [chains[index] for index in sound],
                                                  [*args.partition, args.netlist], len(chains))
            for index in sound:
                if error:
                    chains[index].faults.append(error)
                    continue
                length, fault = judge(chains[index], simulated[index], patterns[index])
                results[index] = length
                if fault:
                    chains[index].faults.append(fault)

    for index, chain in enumerate(chains):
        inside = ", ".join(f"{count} in {instance}" for instance, count in sorted(chain.inside.items()))
        shifted = "" if results[index] is None else f", shifted out after {results[index]} cycles"
        parity = "inverted" if chain.inversions % 2 else "true"
        verdict = "FAIL " + "; ".join(chain.faults) if chain.faults else "ok"
        print(f"scan: {chain.start} to {chain.end or '-'}: {len(chain.flops)} flops"
              f"{' (' + inside + ')' if inside else ''}, clock {'/'.join(chain.clocks) or '-'}, {parity}{shifted}: {verdict}")
    failed = sum(1 for chain in chains if chain.faults)
    if off_chain:
        print(f"scan: FAIL {len(off_chain)} scan flops on no chain, such as {off_chain[0]}")
    print(f"scan: {args.top}: {len(chains) - failed} passed, {failed} failed")
    return 1 if failed or off_chain else 0


if __name__ == "__main__":
    sys.exit(main())
