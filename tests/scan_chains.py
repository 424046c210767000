#!/usr/bin/env python3
# Scan chain trace of a gate netlist

import argparse
import re
import sys
import time

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=#]")
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
PHYSICAL_CELL = re.compile(r"^\s*(FILLER|FILLERxp5|TAPCELL|DECAPx\d+)_ASAP7_75t_[A-Z]+\s")
LINK_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING_CELL = re.compile(r"^(INV|CKINV)")
FLOP_CELL = re.compile(r"^(SDF|DFF|DHL|DLL)")
# Only these flops may stay off the chains: synchronizer first stages and reset_sync's flops
OFF_CHAIN_ALLOWED = re.compile(r"first_stage|release_stage")


def log(text):
    print(f"scan chains: {text}", flush=True)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise SyntaxError(f"expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    @staticmethod
    def name(token):
        if token.startswith("\\") and SIMPLE_NAME.match(token[1:]):
            return token[1:]
        return token

    def range_(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            width, value = token.split("'")
            base, digits = value[0].lower(), value[1:].replace("_", "")
            if base == "b":
                digits = digits.rjust(int(width), "0")
            elif base == "h":
                digits = "".join(f"{int(d, 16):04b}" if d not in "xXzZ" else d * 4 for d in digits).rjust(int(width), "0")[-int(width):]
            else:
                digits = f"{int(digits):b}".rjust(int(width), "0")
            return [f"1'b{d.lower()}" for d in digits]
        name = self.name(token)
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = Module(self.name(self.take()))
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(self.name(token))
            self.take(")")
            self.take(";")
            while self.peek() != "endmodule":
                self.item(module)
            self.take("endmodule")
            found[module.name] = module
        return found

    def item(self, module):
        keyword = self.take()
        if keyword in ("input", "output", "inout", "wire"):
            if self.peek() == "wire":
                self.take()
            span = self.range_() if self.peek() == "[" else None
            while True:
                name = self.name(self.take())
                if span:
                    module.ranges[name] = span
                if keyword != "wire":
                    module.directions[name] = keyword
                if self.take() == ";":
                    return
        if keyword == "assign":
            while True:
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                module.assigns.append((left, right))
                if self.take() == ";":
                    return
        cell = keyword
        if self.peek() == "#":
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if token == ")" and depth == 0:
                    break
        instance = self.name(self.take())
        self.take("(")
        connections = {}
        while self.peek() != ")":
            if self.take() == ",":
                continue
            pin = self.name(self.take())
            self.take("(")
            connections[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, instance, connections))


class Design:
    """The netlist flattened into one graph of leaf cells and nets"""

    def __init__(self, modules, top):
        self.modules = modules
        self.parent = {}
        self.cells = []
        self.names = []
        self.pins = []
        self.top = modules[top]
        self.clock_cache = {}
        self.flatten(self.top, "")

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while key != root:
            self.parent[key], key = root, self.parent.get(key, key)
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def flatten(self, module, prefix):
        for left, right in module.assigns:
            if len(left) != len(right):
                raise ValueError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
            for a, b in zip(left, right):
                self.union(prefix + a, b if b.startswith("1'b") else prefix + b)
        for cell, instance, connections in module.instances:
            if cell in self.modules:
                child = self.modules[cell]
                child_prefix = f"{prefix}{instance}/"
                for pin, bits in connections.items():
                    port_bits = child.bits(pin)
                    if len(port_bits) != len(bits):
                        raise ValueError(f"{instance}.{pin}: {len(bits)} bits on a {len(port_bits)}-bit port")
                    for port_bit, bit in zip(port_bits, bits):
                        self.union(child_prefix + port_bit, bit if bit.startswith("1'b") else prefix + bit)
                self.flatten(child, child_prefix)
                continue
            pins = {}
            for pin, bits in connections.items():
                if len(bits) == 1:
                    pins[pin] = prefix + bits[0] if not bits[0].startswith("1'b") else bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = prefix + bit if not bit.startswith("1'b") else bit
            self.cells.append(cell)
            self.names.append(prefix + instance)
            self.pins.append(pins)

    def index(self):
        self.pins = [{pin: self.find(key) for pin, key in pins.items()} for pins in self.pins]
        self.loads = {}
        self.driver = {}
        for number, pins in enumerate(self.pins):
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or pin.startswith("rdata_out"):
                    self.driver[net] = (number, pin)
                else:
                    self.loads.setdefault(net, []).append((number, pin))
        self.port_net = {}
        self.output_ports = {}
        for port in self.top.ports:
            for bit in self.top.bits(port):
                net = self.find(bit)
                self.port_net[bit] = net
                if self.top.directions.get(port) == "output" and port == "scan_out":
                    self.output_ports.setdefault(net, []).append(bit)
                else:
                    self.driver.setdefault(net, ("port", bit))

    def follow(self, net):
        """Scan inputs and output ports reached from a net through buffers and inverters"""
        hits = {}
        frontier = [(net, 0)]
        seen = {net}
        for _ in range(64):
            further = []
            for current, inversions in frontier:
                for port in self.output_ports.get(current, []):
                    hits.setdefault(("port", port), set()).add(inversions % 2)
                for number, pin in self.loads.get(current, []):
                    cell = self.cells[number]
                    if pin == "SI" and cell.startswith("SDF"):
                        hits.setdefault(("flop", number), set()).add(inversions % 2)
                    elif pin == "A" and LINK_CELL.match(cell):
                        output = self.pins[number].get("Y")
                        if output is not None and output not in seen:
                            seen.add(output)
                            further.append((output, inversions + bool(INVERTING_CELL.match(cell))))
            frontier = further
            if not frontier:
                break
        return hits

    def clock_of(self, number):
        cache = self.clock_cache
        net = self.pins[number].get("CLK")
        path = []
        source = "unknown"
        for _ in range(64):
            if net in cache:
                source = cache[net]
                break
            path.append(net)
            driver = self.driver.get(net)
            if driver is None:
                source = "undriven"
                break
            if driver[0] == "port":
                source = driver[1]
                break
            cell = self.cells[driver[0]]
            if LINK_CELL.match(cell):
                net = self.pins[driver[0]].get("A")
            elif cell.startswith("ICG"):
                net = self.pins[driver[0]].get("CLK")
            else:
                source = f"logic ({self.names[driver[0]]})"
                break
        for step in path:
            cache[step] = source
        return source


def trace(design, expected):
    failures = []
    owner = {}
    chains = []
    flops = [number for number, cell in enumerate(design.cells) if FLOP_CELL.match(cell)]
    for clock, chain in expected:
        start = design.port_net.get(f"scan_in[{chain}]")
        if start is None:
            failures.append(f"chain {chain}: no port scan_in[{chain}]")
            continue
        members = []
        inversions = 0
        net = start
        ended = False
        while len(members) <= len(flops):
            hits = design.follow(net)
            where = f"after {design.names[members[-1]]}" if members else f"at scan_in[{chain}]"
            if not hits:
                failures.append(f"chain {chain}: broken {where}, {len(members)} flops in, no scan input or scan_out follows")
                break
            if len(hits) > 1:
                listed = ", ".join(design.names[obj] if kind == "flop" else obj for kind, obj in hits)
                failures.append(f"chain {chain}: forks {where} into {listed}")
                break
            (kind, obj), parities = next(iter(hits.items()))
            if len(parities) > 1:
                failures.append(f"chain {chain}: link {where} reaches its next stage with both polarities")
                break
            inversions += parities.pop()
            if kind == "port":
                if obj != f"scan_out[{chain}]":
                    failures.append(f"chain {chain}: crosses to {obj} {where}")
                else:
                    ended = True
                break
            if obj in owner:
                failures.append(f"chain {chain}: crosses chain {owner[obj]} at {design.names[obj]} {where}")
                break
            owner[obj] = chain
            members.append(obj)
            inversions += 1
            net = design.pins[obj].get("QN")
        clocks = sorted({design.clock_of(number) for number in members})
        if ended and clocks != [clock]:
            failures.append(f"chain {chain}: clocked by {', '.join(clocks) or 'nothing'}, {clock} expected")
        inverted = inversions % 2
        state = "ends at scan_out" if ended else "BROKEN"
        log(f"chain {chain:2d} on {'/'.join(clocks) or '-'}: {len(members)} flops, "
            f"{inversions - len(members)} link inverters, output {'inverted' if inverted else 'true'}, {state}")
        chains.append((chain, len(members), inverted, ended))
    off_chain = [number for number in flops if number not in owner]
    unexpected = [number for number in off_chain if not OFF_CHAIN_ALLOWED.search(design.names[number])]
    log(f"{len(flops)} flops, {len(owner)} on chains, {len(off_chain)} off chain")
    for number in off_chain:
        if number not in unexpected:
            log(f"  off chain as allowed: {design.names[number]} {design.cells[number]}")
    for number in unexpected[:20]:
        log(f"  off chain, not allowed: {design.names[number]} {design.cells[number]}")
    if len(unexpected) > 20:
        log(f"  and {len(unexpected) - 20} more not allowed")
    if unexpected:
        failures.append(f"{len(unexpected)} flops off every chain that must be on one")
    return chains, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="top netlist first, then blocks")
    parser.add_argument("--chains", required=True, help="clock first last, repeated: 'ring_clk 0 0 clk 1 7'")
    parser.add_argument("--out", required=True, help="folder for the chain table and simulation netlists")
    arguments = parser.parse_args()

    words = arguments.chains.split()
    expected = [(words[i], chain) for i in range(0, len(words), 3)
                for chain in range(int(words[i + 1]), int(words[i + 2]) + 1)]

    # Parse every netlist
    modules = {}
    first_module = {}
    for path in arguments.netlist:
        start = time.time()
        found = Parser(open(path).read()).modules()
        log(f"read {path}: modules {', '.join(found)} ({time.time() - start:.1f} s)")
        first_module[path] = next(iter(found))
        modules.update(found)
    top = first_module[arguments.netlist[0]]

    # Flatten and trace
    start = time.time()
    design = Design(modules, top)
    design.index()
    log(f"{top} flattened: {len(design.cells)} cells ({time.time() - start:.1f} s)")
    chains, failures = trace(design, expected)

    # Write the chain table for the testbench
    with open(f"{arguments.out}/chains.svh", "w") as table:
        table.write(f"localparam int CHAIN_COUNT = {len(chains)};\n")
        table.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(str(c[1]) for c in chains)}}};\n")
        table.write(f"localparam bit CHAIN_INVERTED [CHAIN_COUNT] = '{{{', '.join(str(c[2]) for c in chains)}}};\n")

    # Write simulation copies without physical cells, every threshold mapped to the RVT models
    for path in arguments.netlist:
        copy_path = f"{arguments.out}/{first_module[path]}.v"
        with open(path) as source, open(copy_path, "w") as copy:
            for line in source:
                if not PHYSICAL_CELL.match(line):
                    copy.write(re.sub(r"_ASAP7_75t_(SL|L)\b", "_ASAP7_75t_R", line))
        log(f"simulation copy of {path} written to {copy_path}")

    for failure in failures:
        log(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    log(f"{len(chains)} chains traced")


if __name__ == "__main__":
    main()
