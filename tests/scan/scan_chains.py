#!/usr/bin/env python3
import argparse
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
MAXIMUM_CHAIN = 2000

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value + " "
        tokens.append(value)
    return tokens


def constant_bits(token):
    if "'" not in token:
        value = int(token)
        return [f"const:{(value >> i) & 1}" for i in range(31, -1, -1)]
    width_text, rest = token.split("'", 1)
    rest = rest.lstrip("sS")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "").lower()
    width = int(width_text) if width_text else 32
    bits = []
    if base == "b":
        bits = list(digits)
    elif base == "h":
        for digit in digits:
            bits += list("xxxx" if digit == "x" else "zzzz" if digit == "z" else format(int(digit, 16), "04b"))
    elif base == "o":
        for digit in digits:
            bits += list(format(int(digit, 8), "03b"))
    else:
        bits = list(format(int(digits), "b"))
    bits = ["0"] * max(0, width - len(bits)) + bits
    return ["const:" + bit for bit in bits[-width:]]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits_of(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of netlist")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}', found '{token}' near token {self.position}")
        self.position += 1
        return token

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def modules(self):
        result = {}
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = self.module()
                result[module.name] = module
        return result

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take().strip())
        if self.peek() == "#":
            self.take()
            self.balanced("(", ")")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token in ("input", "output", "inout"):
                    direction = token
                    span = None
                    while self.peek() in ("wire", "logic", "reg", "signed"):
                        self.take()
                    if self.peek() == "[":
                        span = self.range()
                    name = self.take().strip()
                    module.ports.append(name)
                    module.direction[name] = direction
                    if span:
                        module.ranges[name] = span
                elif token != ",":
                    module.ports.append(token.strip())
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "reg", "logic", "supply0", "supply1", "tri"):
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    right = (["const:0"] * len(left) + right)[-len(left):]
                module.assigns += list(zip(left, right))
            elif token in ("parameter", "localparam", "defparam", "specify", "initial", "always"):
                raise NetlistError(f"module {module.name} is not structural ('{token}')")
            elif token == ";":
                continue
            else:
                self.instance(module, token.strip())

    def declaration(self, module, kind):
        span = None
        while self.peek() in ("wire", "logic", "reg", "signed"):
            self.take()
        if self.peek() == "[":
            span = self.range()
        while True:
            name = self.take().strip()
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
                if name not in module.ports:
                    module.ports.append(name)
            if span:
                module.ranges[name] = span
            if self.peek() == "=":
                raise NetlistError(f"net declaration assignment in {module.name} is not supported")
            token = self.take()
            if token == ";":
                return
            if token != ",":
                raise NetlistError(f"unexpected '{token}' in a declaration of {module.name}")

    def balanced(self, opening, closing):
        self.take(opening)
        depth = 1
        while depth:
            token = self.take()
            if token == opening:
                depth += 1
            elif token == closing:
                depth -= 1

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            if re.fullmatch(r"\d+", self.peek() or "") and self.peek(1) == "{":
                repeat = int(self.take())
                inner = self.expression(module)
                self.take("}")
                return inner * repeat
            while True:
                bits += self.expression(module)
                token = self.take()
                if token == "}":
                    return bits
                if token != ",":
                    raise NetlistError(f"unexpected '{token}' in a concatenation in {module.name}")
        if token[0].isdigit() or token[0] == "'":
            return constant_bits(token)
        name = token.strip()
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{name}[{i}]" for i in range(first, second + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits_of(name)

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take()
            self.balanced("(", ")")
        name = self.take().strip()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take().strip()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.drivers = {}
        self.memo = {}

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for name in module.ports:
            if module.direction.get(name) == "input":
                for bit in module.bits_of(name):
                    drivers[bit] = ("input", bit)
        for left, right in module.assigns:
            drivers[left] = ("assign", right)
        for cell, name, pins in module.instances:
            child = self.modules.get(cell)
            for pin, bits in pins.items():
                if child is not None:
                    if child.direction.get(pin) != "output":
                        continue
                    for port_bit, net in zip(child.bits_of(pin), bits):
                        drivers[net] = ("child", (cell, name, pins, port_bit))
                elif pin in OUTPUT_PINS and bits:
                    drivers[bits[0]] = ("cell", (cell, name, pins, pin))
        self.drivers[module.name] = drivers
        return drivers

    def trace(self, module, bit):
        """Follow a bit back to an input port, counting scan flip-flops and inversions."""
        key = (module.name, bit)
        if key in self.memo:
            return self.memo[key]
        drivers = self.driver_map(module)
        length = 0
        inversions = 0
        current = bit
        for _ in range(1000000):
            if current.startswith("const:"):
                raise NetlistError(f"{module.name}: the chain of {bit} reaches a constant")
            kind, info = drivers.get(current, (None, None))
            if kind is None:
                raise NetlistError(f"{module.name}: net {current} on the chain of {bit} has no driver")
            if kind == "input":
                self.memo[key] = (length, inversions, current)
                return self.memo[key]
            if kind == "assign":
                current = info
                continue
            if kind == "child":
                cell, name, pins, port_bit = info
                child = self.modules[cell]
                child_length, child_inversions, start = self.trace(child, port_bit)
                length += child_length
                inversions += child_inversions
                port = start.partition("[")[0]
                position = child.bits_of(port).index(start)
                connection = pins.get(port, [])
                if position >= len(connection):
                    raise NetlistError(f"{module.name}: {name}.{start} is not connected")
                current = connection[position]
                continue
            cell, name, pins, pin = info
            family = cell.split("_ASAP7")[0]
            if family.startswith("SDFH"):
                previous = "SI"
            elif family.startswith(("INV", "CKINV", "BUF", "HB")):
                previous = "A"
            else:
                previous = "D"
            if not pins.get(previous):
                raise NetlistError(f"{module.name}: {name}.{previous} on the chain of {bit} is not connected")
            if family.startswith("SDFL"):
                raise NetlistError(f"{module.name}: falling-edge flip-flop {name} on the chain of {bit}, which the bench does not time")
            if family.startswith("SDFH"):
                length += 1
                inversions += 1
                current = pins["SI"][0]
            elif family.startswith(("INV", "CKINV")):
                inversions += 1
                current = pins["A"][0]
            elif family.startswith(("BUF", "HB")):
                current = pins["A"][0]
            elif family.startswith(("DLL", "DHL")):
                current = pins["D"][0]
            else:
                raise NetlistError(f"{module.name}: chain of {bit} runs into {cell} {name}.{pin}")
        raise NetlistError(f"{module.name}: chain of {bit} does not end")


def count_flops(modules, module, memo):
    """Scan and plain flip-flops below a module, each instance counted."""
    if module.name in memo:
        return memo[module.name]
    scan = 0
    plain = 0
    for cell, _, _ in module.instances:
        child = modules.get(cell)
        if child is not None:
            child_scan, child_plain = count_flops(modules, child, memo)
            scan += child_scan
            plain += child_plain
        elif cell.startswith(("SDFH", "SDFL")):
            scan += 1
        elif cell.startswith(("DFFHQ", "DFFLQ")):
            plain += 1
    memo[module.name] = (scan, plain)
    return memo[module.name]


def top_module(modules, requested):
    if requested:
        if requested not in modules:
            raise NetlistError(f"module {requested} is not in the netlist")
        return modules[requested]
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"cannot tell the top module among {', '.join(sorted(tops))}, give --top")
    return modules[tops[0]]


def write_bench_includes(folder, top, chains, lengths, parities, clocks):
    header = f"// written by tests/scan/scan_chains.py for {top.name}\n"
    with open(f"{folder}/scan_shift_chains.svh", "w") as handle:
        handle.write(header)
        handle.write(f"localparam int CHAINS = {chains};\n")
        handle.write(f"localparam int LONGEST = {max(lengths)};\n")
        handle.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        handle.write("localparam bit PARITY [CHAINS] = '{" + ", ".join(map(str, parities)) + "};\n")

    connections = []
    for port in top.ports:
        if port in ("scan_clk", "scan_en", "test_mode", "scan_in", "scan_out"):
            connections.append(f"  .{port}({port})")
        elif port in clocks:
            connections.append(f"  .{port}(scan_clk)")
        elif top.direction.get(port) == "input":
            connections.append(f"  .{port}('0)")
        else:
            connections.append(f"  .{port}()")
    with open(f"{folder}/scan_shift_dut.svh", "w") as handle:
        handle.write(header)
        handle.write(f"{top.name} dut (\n" + ",\n".join(connections) + "\n);\n")


def write_physical_cells(path, modules):
    """Empty models for cells placed without pins (tap, fill, decap), which Liberty has no function for."""
    physical = set()
    connected = set()
    for module in modules.values():
        for cell, _, pins in module.instances:
            if cell in modules:
                continue
            if pins:
                connected.add(cell)
            else:
                physical.add(cell)
    with open(path, "w") as handle:
        handle.write("// written by tests/scan/scan_chains.py\n")
        for cell in sorted(physical - connected):
            handle.write(f"module {cell} ();\nendmodule\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--includes", required=True, help="folder for the bench's include files")
    parser.add_argument("--clock", action="append", default=[], help="input driven by scan_clk in the bench")
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlists:
        with open(path) as handle:
            modules.update(Parser(tokenize(handle.read())).modules())

    top = top_module(modules, arguments.top)
    for port in ["scan_clk", "scan_en", "test_mode", "scan_in", "scan_out"] + arguments.clock:
        if top.direction.get(port) is None:
            raise NetlistError(f"{top.name} has no port {port}")
    inputs = top.bits_of("scan_in")
    outputs = top.bits_of("scan_out")
    if len(inputs) != arguments.chains or len(outputs) != arguments.chains:
        raise NetlistError(f"{top.name} has {len(inputs)} scan inputs and {len(outputs)} outputs, expected {arguments.chains}")

    tracer = Tracer(modules)
    lengths = []
    parities = []
    problems = 0
    for chain in range(arguments.chains):
        output = f"scan_out[{chain}]"
        try:
            length, inversions, start = tracer.trace(top, output)
        except NetlistError as error:
            print(f"chain {chain}: {error}")
            problems += 1
            lengths.append(0)
            parities.append(0)
            continue
        print(f"chain {chain}: {length} flip-flops, {inversions} inversions, from {start}")
        if start != f"scan_in[{chain}]":
            print(f"chain {chain}: starts at {start}, expected scan_in[{chain}]")
            problems += 1
        if length == 0 or length > MAXIMUM_CHAIN:
            print(f"chain {chain}: length {length} is outside 1 to {MAXIMUM_CHAIN}")
            problems += 1
        lengths.append(length)
        parities.append(inversions % 2)

    # only the reset synchronizers (DFFASRHQN) may stay off the chains
    scan, plain = count_flops(modules, top, {})
    print(f"{scan} scan flip-flops, {sum(lengths)} on chains, {plain} plain flip-flops without asynchronous reset")
    if scan != sum(lengths):
        print(f"{scan - sum(lengths)} scan flip-flops are not on a chain")
        problems += 1
    if plain:
        print(f"{plain} flip-flops without asynchronous reset are not scan flip-flops")
        problems += 1

    write_bench_includes(arguments.includes, top, arguments.chains, [max(1, n) for n in lengths], parities, arguments.clock)
    write_physical_cells(f"{arguments.includes}/physical_cells.v", modules)
    if problems:
        print(f"{problems} chain problems")
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except NetlistError as error:
        print(f"netlist: {error}")
        sys.exit(1)
