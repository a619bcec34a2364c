#!/usr/bin/env python3
# ===========================================================================
# scan_chains.py : trace scan chains through a gate-level netlist
# ===========================================================================
"""Trace every scan chain of a netlist and hold it to its chain report."""

import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINVDC)")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>[0-9]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.VERBOSE | re.DOTALL)


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise SyntaxError(f"unexpected text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        tokens.append(match.group(kind))
    return tokens


def constant_bits(text):
    size, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    else:
        bits = format(int(digits, 10 if base == "d" else 8), "b")
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"'{bit.lower()}" for bit in bits]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.index]
        if expected is not None and token != expected:
            raise SyntaxError(f"expected {expected!r}, found {token!r} near token {self.index}")
        self.index += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module, token)

    def declaration(self, module, kind):
        span = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.take()
            if span is not None:
                module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if self.take() == ";":
                return

    def instance(self, module, master):
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances[name] = (master, pins)

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{token}[{msb}]"]
        return module.bits(token)


def read_netlist(path):
    with open(path) as handle:
        return Parser(tokenize(handle.read())).modules()


# ---------------------------------------------------------------------------
# Connectivity
# ---------------------------------------------------------------------------

class Nets:
    """Scan-path loads of every net, with assigns folded into one net."""

    def __init__(self, module, blocks):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.join(target, source)

        self.loads = defaultdict(list)
        self.scan_flops = []
        for name, (master, pins) in module.instances.items():
            if master in blocks:
                ports = blocks[master]
                for port in ports.ports:
                    if port not in pins:
                        continue
                    for bit, net in zip(ports.bits(port), pins[port]):
                        if bit.startswith("scan_in["):
                            self.loads[self.find(net)].append((name, bit))
            elif SCAN_FLOP.match(master):
                self.scan_flops.append(name)
                self.add_load(pins, "SI", name)
            elif BUFFER.match(master) or INVERTER.match(master):
                self.add_load(pins, "A", name)

    def add_load(self, pins, pin, name):
        if pins.get(pin):
            self.loads[self.find(pins[pin][0])].append((name, pin))

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def pin_net(self, instance, pin, blocks):
        master, pins = self.module.instances[instance]
        if master in blocks:
            ports = blocks[master]
            port = pin.split("[")[0]
            for bit, net in zip(ports.bits(port), pins.get(port, [])):
                if bit == pin:
                    return net
            return None
        connection = pins.get(pin)
        return connection[0] if connection else None

    def next_stops(self, net, chain_out, blocks):
        """Scan inputs reached from a net through buffers and inverters."""
        stops = []
        pending = [(self.find(net), 0, 0)]
        seen = set()
        while pending:
            current, inversions, cells = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == self.find(chain_out):
                stops.append(("port", chain_out, inversions, cells))
            for instance, pin in self.loads.get(current, []):
                master = self.module.instances[instance][0]
                if master in blocks:
                    stops.append(("block", (instance, pin), inversions, cells))
                elif pin == "SI":
                    stops.append(("flop", instance, inversions, cells))
                else:
                    output = self.pin_net(instance, "Y", blocks)
                    if output is not None:
                        step = 1 if INVERTER.match(master) else 0
                        pending.append((self.find(output), inversions + step, cells + 1))
        return stops


# ---------------------------------------------------------------------------
# Tracing
# ---------------------------------------------------------------------------

class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.inversions = 0
        self.repeaters = 0
        self.flops = []
        self.blocks = []
        self.error = None
        self.expected = None
        self.clock = ""
        self.expected_first = None
        self.expected_last = None


def trace(nets, index, blocks, block_chains):
    chain = Chain(index)
    net = f"scan_in[{index}]"
    chain_out = f"scan_out[{index}]"
    visited = set()
    while True:
        stops = nets.next_stops(net, chain_out, blocks)
        if not stops:
            last = chain.flops[-1] if chain.flops else "scan_in"
            chain.error = f"breaks after {last}"
            return chain
        if len(stops) > 1:
            chain.error = f"branches at {net} into {len(stops)} scan inputs"
            return chain
        kind, where, inversions, cells = stops[0]
        chain.inversions += inversions
        chain.repeaters += cells
        if kind == "port":
            return chain
        if kind == "flop":
            if where in visited:
                chain.error = f"loops back to {where}"
                return chain
            visited.add(where)
            chain.flops.append(where)
            chain.length += 1
            chain.inversions += 1
            net = nets.pin_net(where, "QN", blocks)
        else:
            instance, pin = where
            inner = block_chains[nets.module.instances[instance][0]].get(int(pin[8:-1]))
            if inner is None or inner.error:
                chain.error = f"enters {instance} {pin}, whose chain is broken"
                return chain
            chain.blocks.append((instance, inner.index))
            chain.length += inner.length
            chain.inversions += inner.inversions
            chain.repeaters += inner.repeaters
            net = nets.pin_net(instance, pin.replace("scan_in", "scan_out"), blocks)
        if net is None:
            chain.error = f"ends open after {chain.flops[-1] if kind == 'flop' else where[0]}"
            return chain


def chain_indices(module):
    bits = module.bits("scan_in") if "scan_in" in module.directions else []
    return sorted(int(bit[8:-1]) for bit in bits)


def trace_module(module, blocks, block_chains):
    nets = Nets(module, blocks)
    chains = {index: trace(nets, index, blocks, block_chains) for index in chain_indices(module)}
    return nets, chains


def read_report(path):
    report = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) < 3:
                continue
            index, clock, length = int(fields[0]), fields[1], int(fields[2])
            names = [name.replace("\\", "") for name in fields[3:5]]
            report[index] = (clock, length, *names)
    return report


# ---------------------------------------------------------------------------
# Checks and table
# ---------------------------------------------------------------------------

def judge(chains, report, limit, through):
    """Set each chain's expected length and return the list of failures.

    report maps a chain to its report line; through maps a chain that
    passes a block to (instance, block chain, the block's report line).
    """
    failures = []
    for index, chain in chains.items():
        if index in report:
            chain.clock, chain.expected, chain.expected_first, chain.expected_last = report[index]
        elif index in through and through[index][2]:
            chain.clock, chain.expected = through[index][2][:2]
        if chain.error:
            failures.append(f"chain {index} {chain.error}")
        if chain.expected is None:
            failures.append(f"chain {index} is in no chain report")
            chain.expected = chain.length
        elif chain.length != chain.expected and not chain.error:
            failures.append(f"chain {index} holds {chain.length} flops, the report gives {chain.expected}")
        if max(chain.length, chain.expected) > limit:
            failures.append(f"chain {index} holds {max(chain.length, chain.expected)} flops, over {limit}")
        if chain.expected_first and chain.flops and not chain.error:
            ends = (chain.flops[0].lstrip("\\"), chain.flops[-1].lstrip("\\"))
            if ends != (chain.expected_first, chain.expected_last):
                failures.append(f"chain {index} runs from {ends[0]} to {ends[1]}, not as reported")
        if index in through and not chain.error:
            instance, inner_index = through[index][:2]
            if chain.blocks != [(instance, inner_index)]:
                failures.append(f"chain {index} passes {chain.blocks}, not {instance} chain {inner_index}")
    return failures


def coverage(name, nets, chains):
    """Failures for scan flops that no chain holds."""
    traced = sum(len(chain.flops) for chain in chains.values())
    print(f"{name}: {len(chains)} chains, {traced} of {len(nets.scan_flops)} own scan flops traced")
    if traced != len(nets.scan_flops) and not any(chain.error for chain in chains.values()):
        return [f"{len(nets.scan_flops) - traced} scan flops of {name} are on no chain"]
    return []


def inverting(chain):
    # The polarity follows the traced inversions, taken at the expected
    # length where the trace stopped short or the length differs.
    return (chain.inversions + chain.expected - chain.length) % 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True, help="chain report of the level")
    parser.add_argument("--limit", type=int, default=1000)
    parser.add_argument("--block", nargs=3, action="append", default=[],
                        metavar=("MODULE", "NETLIST", "REPORT"),
                        help="a hardened block, its own netlist and chain report")
    parser.add_argument("--through", nargs=3, action="append", default=[],
                        metavar=("FIRST", "INSTANCE", "COUNT"),
                        help="chains FIRST to FIRST+COUNT-1 pass INSTANCE's chains 0 to COUNT-1")
    parser.add_argument("--table", required=True, help="length and polarity per chain, for $readmemh")
    arguments = parser.parse_args()

    failures = []
    blocks, block_chains, block_reports = {}, {}, {}
    for name, netlist, report_path in arguments.block:
        modules = read_netlist(netlist)
        if name not in modules:
            sys.exit(f"scan_chains: {netlist} holds no module {name}")
        blocks[name] = modules[name]
        block_nets, chains = trace_module(modules[name], {}, {})
        block_reports[name] = read_report(report_path)
        block_failures = judge(chains, block_reports[name], arguments.limit, {})
        block_failures += coverage(name, block_nets, chains)
        failures += [f"{name}: {failure}" for failure in block_failures]
        block_chains[name] = chains

    modules = read_netlist(arguments.netlist)
    if arguments.top not in modules:
        sys.exit(f"scan_chains: {arguments.netlist} holds no module {arguments.top}")
    top = modules[arguments.top]
    nets, chains = trace_module(top, blocks, block_chains)
    if not chains:
        sys.exit(f"scan_chains: {arguments.top} has no scan_in port")

    through = {}
    for first, instance, count in arguments.through:
        master = top.instances.get(instance, (None,))[0]
        if master not in blocks:
            failures.append(f"{instance} is no instance of a given block")
            continue
        for offset in range(int(count)):
            through[int(first) + offset] = (instance, offset, block_reports[master].get(offset))
    failures += judge(chains, read_report(arguments.report), arguments.limit, through)
    failures += coverage(arguments.top, nets, chains)

    print(f"{'chain':>5}  {'clock':<8} {'traced':>6} {'report':>6} {'buffers':>7}  {'polarity':<9} path")
    for index, chain in chains.items():
        path = " ".join(f"{instance}:{inner}" for instance, inner in chain.blocks) or "own flops"
        polarity = "inverted" if inverting(chain) else "true"
        print(f"{index:>5}  {chain.clock:<8} {chain.length:>6} {chain.expected:>6} {chain.repeaters:>7}  "
              f"{polarity:<9} {path}")

    with open(arguments.table, "w") as handle:
        for index, chain in chains.items():
            handle.write(f"{chain.expected:04x} {inverting(chain):x}\n")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"all {len(chains)} chains match their reports and hold at most {arguments.limit} flops")


if __name__ == "__main__":
    main()
