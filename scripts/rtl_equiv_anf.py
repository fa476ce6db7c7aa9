#!/usr/bin/env python3

import argparse
import json
import re
import sys
import time

# A polynomial over GF(2) is a set of monomials, and a monomial is an int
# whose set bits are the variables in it. The empty set is 0 and {0} is 1.
ONE = frozenset([0])

# simple gates after techmap, as truth functions of their input pins
GATES = {
    "$_BUF_": ("A", lambda a: a),
    "$_NOT_": ("A", lambda a: 1 - a),
    "$_AND_": ("AB", lambda a, b: a & b),
    "$_NAND_": ("AB", lambda a, b: 1 - (a & b)),
    "$_OR_": ("AB", lambda a, b: a | b),
    "$_NOR_": ("AB", lambda a, b: 1 - (a | b)),
    "$_XOR_": ("AB", lambda a, b: a ^ b),
    "$_XNOR_": ("AB", lambda a, b: 1 - (a ^ b)),
    "$_ANDNOT_": ("AB", lambda a, b: a & (1 - b)),
    "$_ORNOT_": ("AB", lambda a, b: a | (1 - b)),
    "$_MUX_": ("ABS", lambda a, b, s: b if s else a),
    "$_NMUX_": ("ABS", lambda a, b, s: 1 - (b if s else a)),
    "$_AOI3_": ("ABC", lambda a, b, c: 1 - ((a & b) | c)),
    "$_OAI3_": ("ABC", lambda a, b, c: 1 - ((a | b) & c)),
    "$_AOI4_": ("ABCD", lambda a, b, c, d: 1 - ((a & b) | (c & d))),
    "$_OAI4_": ("ABCD", lambda a, b, c, d: 1 - ((a | b) & (c | d))),
    "$_MUX4_": ("ABCDST", lambda *v: v[(v[5] << 1) | v[4]]),
    "$_MUX8_": ("ABCDEFGHSTU", lambda *v: v[(v[10] << 2) | (v[9] << 1) | v[8]]),
    "$_MUX16_": ("ABCDEFGHIJKLMNOPSTUV", lambda *v: v[(v[19] << 3) | (v[18] << 2) | (v[17] << 1) | v[16]]),
}

# cells that hold state, which no ANF describes
STATE = re.compile(r"^\$_?(\w*(dff|dlatch)\w*|sr|ff|mem\w*|SR_\w+|FF_)$", re.I)


class NotProved(Exception):
    pass


class Budget:
    def __init__(self, monomials, seconds):
        self.limit = monomials
        self.deadline = time.monotonic() + seconds
        self.seconds = seconds
        self.live = 0
        self.peak = 0
        self.largest = 0

    def check_time(self):
        if time.monotonic() > self.deadline:
            raise NotProved("time budget of %d s exceeded" % self.seconds)

    def check_size(self, size):
        if size > self.limit:
            raise NotProved("a signal of more than %d monomials" % self.limit)

    def hold(self, size):
        self.live += size
        self.largest = max(self.largest, size)
        self.peak = max(self.peak, self.live)
        if self.live > self.limit:
            raise NotProved("more than %d monomials held at once" % self.limit)

    def release(self, size):
        self.live -= size


def multiply(left, right, budget):
    if len(left) > len(right):
        left, right = right, left
    if left == ONE:
        return set(right)
    product = set()
    for term in left:
        for other in right:
            monomial = term | other
            if monomial in product:
                product.remove(monomial)
            else:
                product.add(monomial)
        budget.check_size(len(product))
        budget.check_time()
    return product


# the ANF of a truth function by the Moebius transform of its table
def truth_anf(pins, function):
    table = [function(*((row >> index) & 1 for index in range(pins))) & 1 for row in range(1 << pins)]
    for index in range(pins):
        step = 1 << index
        for row in range(1 << pins):
            if row & step:
                table[row] ^= table[row ^ step]
    return frozenset(row for row, value in enumerate(table) if value)


def is_set(attributes, name):
    value = attributes.get(name)
    return value is not None and str(value).strip("0") != ""


class Design:
    def __init__(self, modules, budget):
        self.modules = modules
        self.budget = budget
        self.models = {}
        self.active = set()

    # inputs as (pin, index) pairs in variable order, and each output's
    # ANF over them
    def model(self, kind):
        if kind in self.models:
            return self.models[kind]
        if kind in GATES:
            pins, function = GATES[kind]
            model = ([(pin, 0) for pin in pins], {("Y", 0): truth_anf(len(pins), function)})
        elif kind in self.modules:
            module = self.modules[kind]
            if is_set(module["attributes"], "blackbox") or is_set(module["attributes"], "lib_whitebox"):
                raise NotProved("not eligible: black box %s" % kind)
            if kind in self.active:
                raise NotProved("%s instantiates itself" % kind)
            self.active.add(kind)
            inputs = [(pin, index) for pin, port in module["ports"].items() if port["direction"] == "input"
                      for index in range(len(port["bits"]))]
            variables = input_variables(module, inputs, kind)
            targets = [(pin, index, bit) for pin, port in module["ports"].items() if port["direction"] == "output"
                       for index, bit in enumerate(port["bits"])]
            values = self.evaluate(kind, variables, [bit for _, _, bit in targets])
            model = (inputs, {(pin, index): frozenset(values[bit] if isinstance(bit, int) else constant(bit, kind))
                              for pin, index, bit in targets})
            self.active.discard(kind)
        elif STATE.match(kind):
            raise NotProved("not eligible: register or memory cell %s" % kind)
        elif not kind.startswith("$"):
            raise NotProved("not eligible: black box %s" % kind)
        else:
            raise NotProved("unknown gate type %s" % kind)
        self.models[kind] = model
        return model

    # ANF of the given bits of one module, from the ANF of its input bits
    def evaluate(self, name, variables, wanted):
        module = self.modules[name]
        for port, entry in module["ports"].items():
            if entry["direction"] not in ("input", "output"):
                raise NotProved("not eligible: %s port %s of %s" % (entry["direction"], port, name))

        drivers = {}
        for cell_name, cell in module["cells"].items():
            inputs, outputs = self.model(cell["type"])
            pins = set(pin for pin, _ in inputs) | set(pin for pin, _ in outputs)
            unknown = sorted(set(cell["connections"]) - pins)
            if unknown:
                raise NotProved("%s in %s has a pin %s that its type %s lacks" % (cell_name, name, unknown[0], cell["type"]))
            for (pin, index) in outputs:
                bits = cell["connections"].get(pin, [])
                if index < len(bits) and isinstance(bits[index], int):
                    bit = bits[index]
                    if bit in drivers or bit in variables:
                        raise NotProved("bit %d of %s has two drivers" % (bit, name))
                    drivers[bit] = cell_name

        # cells of the output cone, each after those that drive it
        order = []
        state = {}
        stack = [("bit", bit) for bit in reversed(wanted)]
        while stack:
            kind, item = stack.pop()
            if kind == "cell":
                state[item] = "done"
                order.append(item)
                continue
            if not isinstance(item, int) or item in variables:
                continue
            cell_name = drivers.get(item)
            if cell_name is None:
                raise NotProved("bit %d of %s has no driver" % (item, name))
            if state.get(cell_name) == "done":
                continue
            if state.get(cell_name) == "open":
                raise NotProved("combinational loop through %s in %s" % (cell_name, name))
            state[cell_name] = "open"
            stack.append(("cell", cell_name))
            cell = module["cells"][cell_name]
            for pin, index in self.model(cell["type"])[0]:
                bits = cell["connections"].get(pin)
                if bits is None or index >= len(bits):
                    raise NotProved("input %s of %s in %s is not connected" % (pin, cell_name, name))
                stack.append(("bit", bits[index]))

        # how often each bit is still to be read, so that a polynomial is
        # dropped after its last reader
        readers = {}
        for bit in wanted:
            readers[bit] = readers.get(bit, 0) + 1
        for cell_name in order:
            cell = module["cells"][cell_name]
            for pin, index in self.model(cell["type"])[0]:
                bit = cell["connections"][pin][index]
                readers[bit] = readers.get(bit, 0) + 1

        values = dict(variables)
        for value in variables.values():
            self.budget.hold(len(value))

        def read(bit):
            if not isinstance(bit, int):
                return constant(bit, name)
            value = values[bit]
            readers[bit] -= 1
            if readers[bit] == 0 and bit not in wanted_set:
                del values[bit]
                self.budget.release(len(value))
            return value

        wanted_set = set(bit for bit in wanted if isinstance(bit, int))
        for cell_name in order:
            cell = module["cells"][cell_name]
            inputs, outputs = self.model(cell["type"])
            arguments = [read(cell["connections"][pin][index]) for pin, index in inputs]
            for (pin, index), function in outputs.items():
                bits = cell["connections"].get(pin, [])
                if index >= len(bits) or not isinstance(bits[index], int) or not readers.get(bits[index]):
                    continue
                value = substitute(function, arguments, self.budget)
                values[bits[index]] = value
                self.budget.hold(len(value))
            self.budget.check_time()

        result = {bit: values[bit] for bit in wanted_set}
        for bit in list(values):
            self.budget.release(len(values[bit]))
        return result


def input_variables(module, inputs, name):
    variables = {}
    for number, (port, position) in enumerate(inputs):
        bit = module["ports"][port]["bits"][position]
        if not isinstance(bit, int) or bit in variables:
            raise NotProved("input %s of %s is not a net of its own" % (port, name))
        variables[bit] = frozenset([1 << number])
    return variables


def constant(bit, name):
    if bit == "0":
        return frozenset()
    if bit == "1":
        return ONE
    raise NotProved("undefined bit '%s' in %s" % (bit, name))


def substitute(function, arguments, budget):
    total = set()
    for monomial in function:
        term = ONE
        variable = 0
        while monomial >> variable:
            if (monomial >> variable) & 1:
                term = multiply(term, arguments[variable], budget)
                if not term:
                    break
            variable += 1
        total.symmetric_difference_update(term)
        budget.check_size(len(total))
    return frozenset(total)


def bit_labels(module, port):
    entry = module["netnames"].get(port, {})
    width = len(module["ports"][port]["bits"])
    offset = entry.get("offset", 0)
    if width == 1:
        return [port]
    return ["%s[%d]" % (port, offset + (width - 1 - position if entry.get("upto") else position))
            for position in range(width)]


def compare(modules, gold, gate, budget):
    shapes = {}
    for side in (gold, gate):
        if side not in modules:
            raise NotProved("no module %s in the JSON" % side)
        shapes[side] = {port: (entry["direction"], len(entry["bits"]))
                        for port, entry in modules[side]["ports"].items()}
    if shapes[gold] != shapes[gate]:
        different = sorted(set(shapes[gold].items()) ^ set(shapes[gate].items()))
        raise NotProved("the ports differ: %s" % ", ".join("%s %s %d" % (port, direction, width)
                                                           for port, (direction, width) in different[:6]))

    ports = sorted(shapes[gold])
    inputs = [(port, position) for port in ports if shapes[gold][port][0] == "input"
              for position in range(shapes[gold][port][1])]
    outputs = [(port, position) for port in ports if shapes[gold][port][0] == "output"
               for position in range(shapes[gold][port][1])]
    design = Design(modules, budget)
    results = {}
    for side in (gold, gate):
        module = modules[side]
        variables = input_variables(module, inputs, side)
        wanted = [module["ports"][port]["bits"][position] for port, position in outputs]
        values = design.evaluate(side, variables, wanted)
        results[side] = [values[bit] if isinstance(bit, int) else constant(bit, side) for bit in wanted]

    labels = {}
    for port in ports:
        for position, label in enumerate(bit_labels(modules[gold], port)):
            labels[(port, position)] = label
    differ = [labels[output] for number, output in enumerate(outputs)
              if results[gold][number] != results[gate][number]]
    return {
        "inputs": len(inputs),
        "outputs": len(outputs),
        "monomials": sum(len(value) for value in results[gold]),
        "largest_output": max([len(value) for value in results[gold]] + [0]),
        "largest_signal": budget.largest,
        "peak_held": budget.peak,
        "differ": differ,
    }


def main():
    parser = argparse.ArgumentParser(description="compare the algebraic normal form of every output of two combinational modules")
    parser.add_argument("json", help="Yosys JSON with both modules and the modules of their cells")
    parser.add_argument("--gold", default="gold")
    parser.add_argument("--gate", default="gate")
    parser.add_argument("--monomials", type=int, default=4000000, help="monomials held at once")
    parser.add_argument("--seconds", type=float, default=600.0)
    parser.add_argument("--result", required=True, help="JSON file for the outcome")
    args = parser.parse_args()
    started = time.monotonic()

    budget = Budget(args.monomials, args.seconds)
    outcome = {"proved": False, "reason": ""}
    try:
        with open(args.json) as handle:
            modules = json.load(handle)["modules"]
        outcome.update(compare(modules, args.gold, args.gate, budget))
        if outcome["differ"]:
            shown = ", ".join(outcome["differ"][:8]) + (", ..." if len(outcome["differ"]) > 8 else "")
            outcome["reason"] = "%d of %d outputs differ: %s" % (len(outcome["differ"]), outcome["outputs"], shown)
        elif not outcome["outputs"]:
            outcome["reason"] = "no outputs to compare"
        else:
            outcome["proved"] = True
    except NotProved as error:
        outcome["reason"] = str(error)
        outcome["largest_signal"] = budget.largest
        outcome["peak_held"] = budget.peak
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        outcome["reason"] = "%s: %s" % (type(error).__name__, error)
    except MemoryError:
        outcome["reason"] = "out of memory"
    outcome["seconds"] = time.monotonic() - started

    with open(args.result, "w") as handle:
        json.dump(outcome, handle, indent=1)
    print("%s: %s" % ("proved" if outcome["proved"] else "not proved", outcome["reason"] or
                      "%d outputs of %d inputs, %d monomials" % (outcome["outputs"], outcome["inputs"], outcome["monomials"])))
    return 0 if outcome["proved"] else 1


if __name__ == "__main__":
    sys.exit(main())
