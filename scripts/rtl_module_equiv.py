#!/usr/bin/env python3

import argparse
import concurrent.futures
import gzip
import json
import os
import re
import resource
import shutil
import signal
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPTS = os.path.join(ROOT, "scripts")

TOP = "marlin_xc"
NETLIST = "build/flow/marlin_xc/orfs/results/asap7/marlin_xc/base/1_2_yosys.v"
BLACK_BOXES = ("lane_partition", "fakeram7_64x256", "tpram_128x64")
VOLTAGE_THRESHOLDS = ("LVT", "RVT", "SLVT")
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")

# register cells are named after their output wire (pair_time[6][39]$_DFFE_PP_)
REGISTER = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\$_[A-Z0-9_]+_$")
DECLARATION = re.compile(r"^\s*(wire|input|output|inout)\b[^;]*?(\\\S+ |[A-Za-z_][\w$]*)\s*;")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*|\\\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")
UNPROVEN = re.compile(r"Unproven \$equiv \S+: (\S+)_gold( \[\d+\])? ")
INDEX = re.compile(r"\[\d+\]$")


class CheckError(Exception):
    pass


class TimeOut(CheckError):
    def __init__(self, message, stage):
        super().__init__(message)
        self.stage = stage


def liberty_files(flow_home):
    folder = os.path.join(flow_home, "platforms/asap7/lib/NLDM")
    files = []
    for threshold in VOLTAGE_THRESHOLDS:
        for group in LIBERTY_GROUPS:
            prefix = "asap7sc7p5t_%s_%s_SS_nldm_" % (group, threshold)
            names = sorted(name for name in os.listdir(folder) if name.startswith(prefix))
            if not names:
                raise CheckError("no %s %s SS library in %s" % (group, threshold, folder))
            files.append(os.path.join(folder, names[-1]))
    return files


def rtl_sources(folder):
    def listing(part, first=None):
        path = os.path.join(folder, part)
        names = sorted(name for name in os.listdir(path) if name.endswith(".sv") and name != first)
        return ([os.path.join(path, first)] if first else []) + [os.path.join(path, name) for name in names]

    sources = listing("common", "marlin_pkg.sv") + listing("top")
    sources.append(os.path.join(folder, "%s.sv" % TOP))
    # the partition is read for its ports only
    return sources + listing("partition")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return "\\%s " % plain(name)


def folder_name(module):
    return re.sub(r"[^A-Za-z0-9_.]", "_", module)


# one tool run under a time-out and an address space limit
def run_limited(command, log, timeout, memory_limit):
    def limit():
        os.setsid()
        resource.setrlimit(resource.RLIMIT_AS, (memory_limit, memory_limit))

    start = time.monotonic()
    with open(log, "w") as output:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, preexec_fn=limit)
    expired = threading.Event()

    def stop():
        expired.set()
        try:
            os.killpg(process.pid, signal.SIGKILL)
        except ProcessLookupError:
            pass

    timer = threading.Timer(timeout, stop)
    timer.start()
    _, status, usage = os.wait4(process.pid, 0)
    timer.cancel()
    return {
        "status": os.waitstatus_to_exitcode(status),
        "timed_out": expired.is_set(),
        "seconds": time.monotonic() - start,
        "peak_mb": usage.ru_maxrss / 1024.0,
    }


def run_yosys(script, log, timeout, memory_limit):
    outcome = run_limited(["yosys", "-q", "-l", log + ".full", "-s", script], log, timeout, memory_limit)
    text = ""
    if os.path.exists(log + ".full"):
        with open(log + ".full", errors="replace") as handle:
            text = handle.read()
    errors = re.findall(r"^ERROR: (.*)$", text, re.M)
    outcome.update(text=text, error=errors[-1] if errors else "")
    return outcome


# rtl
def parse_rtlil(path):
    modules = {}
    attributes = []
    current = None
    with open(path) as handle:
        for line in handle:
            if current is None:
                if line.startswith("attribute "):
                    attributes.append(line)
                elif line.startswith("module "):
                    current = {"attributes": attributes, "lines": [line], "children": set()}
                    modules[plain(line.split()[1])] = current
                    attributes = []
                continue
            current["lines"].append(line)
            if line == "end\n":
                current = None
            elif line.startswith("  cell \\"):
                current["children"].add(plain(line.split()[1]))
    for module in modules.values():
        module["blackbox"] = any(line.split()[1] == "\\blackbox" for line in module["attributes"])
        module["children"] &= set(modules)
    return modules


def port_stub(module):
    lines = ["attribute \\blackbox 1\n", module["lines"][0]]
    lines += [line for line in module["lines"][1:]
              if line.startswith("  wire ") and re.search(r" (input|output|inout) ", line)]
    lines.append("end\n")
    return lines


# A child that synthesis flattened into its parent is given whole, so that
# it is flattened the same way. Every other child is a black box.
def gold_rtlil(name, modules, kept):
    lines = ["module \\gold\n"] + modules[name]["lines"][1:]
    written = set()

    def add(child):
        if child in written:
            return
        written.add(child)
        module = modules[child]
        if module["blackbox"]:
            lines.extend(module["attributes"] + module["lines"])
        elif child in kept:
            lines.extend(port_stub(module))
        else:
            lines.extend(module["attributes"] + module["lines"])
            for grandchild in sorted(module["children"]):
                add(grandchild)

    for child in sorted(modules[name]["children"]):
        add(child)
    return "".join(lines)


# The active edge is part of the name, so that a register on the other
# edge finds no partner.
def clock_probe(register, falling):
    return "%s$register.%s" % (register, "falling" if falling else "rising")


# fsm_recode's encoding file (.fsm MODULE WIRE, then .map OLD NEW for each state)
def read_encodings(path):
    encodings = {}
    current = None
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields[:1] == [".fsm"]:
                    current = {"module": fields[1], "lines": [line], "old": 0, "new": 0}
                    encodings[plain(fields[2])] = current
                elif fields[:1] == [".map"] and current is not None:
                    current["lines"].append(line)
                    current["old"] = len(fields[1])
                    current["new"] = len(fields[2])
    return encodings


# every name of every register output bit, with its clock, and the word
# width of every memory
def gold_registers(path):
    with open(path) as handle:
        module = json.load(handle)["modules"]["gold"]

    memories = {}
    for name, cell in module["cells"].items():
        match = re.match(r"\$memory\\(.+)\[\d+\]\$\d+$", name)
        if match:
            memories[match.group(1)] = len(cell["connections"]["Q"])

    names = {}
    drivers = {}
    for name, net in module["netnames"].items():
        bits = net["bits"]
        public = not name.startswith("$")
        spelled = "\\" + name if public else name
        for position, bit in enumerate(bits):
            if not isinstance(bit, int):
                continue
            if len(bits) == 1:
                drivers.setdefault(bit, []).append((not public, spelled))
                label = name
            else:
                drivers.setdefault(bit, []).append((True, "%s [%d]" % (spelled, position)))
                index = net.get("offset", 0) + (len(bits) - 1 - position if net.get("upto") else position)
                label = "%s[%d]" % (name, index)
            if public and net["attributes"].get("register_probe"):
                names.setdefault(bit, []).append(label)

    registers = {}
    for cell in module["cells"].values():
        if "CLK" not in cell["connections"]:
            continue
        clock = cell["connections"]["CLK"][0]
        source = min(drivers[clock])[1] if isinstance(clock, int) else "1'%s" % clock
        falling = int(str(cell["parameters"].get("CLK_POLARITY", "1")), 2) == 0
        for bit in cell["connections"]["Q"]:
            for label in names.get(bit, []):
                registers[label] = {"clock": source, "falling": falling}
    return registers, memories


# Synthesis widens a memory whose ports all take several words at once, and
# a register MEMORY[WORD][BIT] then holds original words side by side from
# the least significant bit. The RTL side keeps the original words, so a
# netlist register is renamed by its bit position in the whole memory.
def memory_names(registers, memories):
    words = {}
    for register in registers:
        match = re.fullmatch(r"(.+)\[(\d+)\]\[(\d+)\]", register)
        if match and match.group(1) in memories:
            words.setdefault(match.group(1), []).append((int(match.group(2)), int(match.group(3))))
    names = {}
    for memory, places in words.items():
        width = memories[memory]
        wide = width
        while wide <= max(bit for _, bit in places):
            wide *= 2
        for word, bit in places:
            position = word * wide + bit
            if width == 1:
                original = "%s[%d]" % (memory, position)
            else:
                original = "%s[%d][%d]" % (memory, position // width, position % width)
            names["%s[%d][%d]" % (memory, word, bit)] = original
    return names


# Every name of a register output gets a clock probe, since synthesis names
# a register after any one of them. A re-encoded state register is
# compared as one word through its encoding.
def gold_probes(path, registers, encodings):
    lines = []
    for label, register in sorted(registers.items()):
        lines.append("  attribute \\keep 1\n  attribute \\register_probe 1\n  wire %s\n"
                     % escaped(clock_probe(label, register["falling"])).strip())
        lines.append("  connect %s %s\n" % (escaped(clock_probe(label, register["falling"])).strip(),
                                             register["clock"]))

    unmarked = set()
    for wire, encoding in encodings.items():
        bits = ["%s[%d]" % (wire, index) for index in range(encoding["old"])] if encoding["old"] > 1 else [wire]
        missing = [bit for bit in bits if bit not in registers]
        if missing:
            raise CheckError("state register %s of the encoding has no bit %s" % (wire, missing[0]))
        unmarked.update(bits)
        lines.append("  attribute \\keep 1\n  attribute \\register_probe 1\n  wire width %d %s\n"
                     % (encoding["old"], escaped(wire).strip()))
        lines.append("  connect %s { %s }\n" % (escaped(wire).strip(),
                                                " ".join(escaped(bit).strip() for bit in reversed(bits))))
        register = registers[bits[0]]
        for index in range(encoding["old"] if encoding["old"] > 1 else 1, encoding["new"]):
            probe = escaped(clock_probe("%s[%d]" % (wire, index), register["falling"])).strip()
            lines.append("  attribute \\keep 1\n  attribute \\register_probe 1\n  wire %s\n" % probe)
            lines.append("  connect %s %s\n" % (probe, register["clock"]))

    with open(path) as handle:
        text = handle.read().splitlines(keepends=True)
    start = text.index("module \\gold\n")
    end = text.index("end\n", start)
    result = text[:start]
    attributes = []
    for line in text[start:end]:
        if line.startswith("  attribute "):
            attributes.append(line)
            continue
        if line.startswith("  wire ") and plain(line.split()[-1]) in unmarked:
            attributes = [attribute for attribute in attributes if attribute.split()[1] != "\\register_probe"]
        result.extend(attributes)
        result.append(line)
        attributes = []
    result.extend(attributes)
    result.extend(lines)
    result.extend(text[end:])
    with open(path, "w") as handle:
        handle.writelines(result)


# netlist
def split_netlist(path):
    modules = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if current is None:
                if line.startswith("module "):
                    header = line[len("module "):]
                    name = header.split()[0] if header.startswith("\\") else header.split("(")[0].strip()
                    current = [line]
                    modules[plain(name)] = current
                continue
            current.append(line)
            if line.startswith("endmodule"):
                current = None
    if current is not None:
        raise CheckError("%s ends inside a module" % path)
    return modules


def instances(lines):
    found = []
    index = 0
    while index < len(lines):
        match = INSTANCE.match(lines[index])
        if match and match.group(1) not in ("module", "wire", "input", "output", "inout", "assign"):
            pins = {}
            end = index + 1
            while not lines[end].strip().startswith(");"):
                pin = PIN.match(lines[end])
                if pin:
                    pins[pin.group(1)] = (end, pin.group(2).strip())
                end += 1
            found.append({"type": match.group(1), "name": match.group(2), "line": index, "pins": pins})
            index = end
        index += 1
    return found


def connect_pin(lines, number, pin, net):
    changed = re.sub(r"\.%s\(.*\)" % pin, lambda _: ".%s(%s)" % (pin, net), lines[number], count=1)
    if changed == lines[number]:
        raise CheckError("pin %s not found on line %d" % (pin, number + 1))
    lines[number] = changed


# Each register cell gets a probe, a wire of the register's name with its
# true output, and the logic behind the cell reads the probe, so that the
# proof cuts the design at matched registers. A second probe carries the
# clock. A wire that synthesis left under a register's name is renamed.
def gate_verilog(lines, sequential, encodings, memories):
    lines = list(lines)
    declared = set()
    ports = set()
    for line in lines:
        match = DECLARATION.match(line)
        if match:
            declared.add(plain(match.group(2).strip()))
            if match.group(1) != "wire":
                ports.add(plain(match.group(2).strip()))

    cells = [(cell, REGISTER.match(cell["name"])) for cell in instances(lines)]
    cells = [(cell, plain(match.group(1))) for cell, match in cells if match]
    widened = memory_names([register for _, register in cells], memories)

    probes = []
    body = []
    renamed = set()
    words = {}
    for cell, register in cells:
        register = widened.get(register, register)
        model = sequential.get(cell["type"])
        if model is None:
            raise CheckError("register %s is a %s, which has no sequential model" % (cell["name"], cell["type"]))
        for pin in (model["output"], model["clock"]):
            if pin not in cell["pins"]:
                raise CheckError("register %s has no %s connection" % (cell["name"], pin))

        clock = clock_probe(register, model["falling"])
        probes.append(clock)
        body.append("  (* keep, register_probe *)\n  wire %s;\n" % escaped(clock))
        body.append("  assign %s= %s ;\n" % (escaped(clock), cell["pins"][model["clock"]][1]))

        # a register that drives a port is compared at the port
        if register in ports or INDEX.sub("", register) in ports:
            continue
        if register in declared:
            renamed.add(register)
        word = INDEX.sub("", register)
        if word in encodings:
            words.setdefault(word, []).append(register)
        else:
            probes.append(register)
        number, net = cell["pins"][model["output"]]
        output = escaped(register + "$output")
        connect_pin(lines, number, model["output"], output)
        inversion = "~" if model["inverted"] else ""
        attribute = "" if word in encodings else "  (* keep, register_probe *)\n"
        body.append("  wire %s;\n%s  wire %s;\n" % (output, attribute, escaped(register)))
        body.append("  assign %s= %s%s;\n" % (escaped(register), inversion, output))
        if net:
            body.append("  assign %s = %s%s;\n" % (net, inversion, escaped(register)))

    used = {}
    for word, bits in words.items():
        width = encodings[word]["new"]
        if sorted(bits) != sorted("%s[%d]" % (word, index) for index in range(width)):
            raise CheckError("state register %s has bits %s, not the %d of its encoding"
                             % (word, ", ".join(sorted(bits)), width))
        if word in declared:
            renamed.add(word)
        probes.append(word)
        used[word] = encodings[word]
        body.append("  (* keep, register_probe *)\n  wire [%d:0] %s;\n" % (width - 1, escaped(word)))
        body.append("  assign %s= { %s };\n" % (escaped(word), ", ".join(
            escaped("%s[%d]" % (word, index)) for index in reversed(range(width)))))

    text = "".join(lines)
    for name in renamed:
        replacement = escaped(name + "$netlist")
        if re.fullmatch(r"[A-Za-z_][\w$]*", name):
            text = re.sub(r"(?<![\w$\\])%s(?![\w$])" % re.escape(name), lambda _: replacement, text)
        else:
            text = text.replace(escaped(name), replacement)

    text = re.sub(r"^module (\\\S+|[A-Za-z_][\w$]*)", "module gate", text, count=1)
    at = text.rindex("endmodule")
    return text[:at] + "".join(body) + text[at:], probes, used


# output pin of each sequential cell, its polarity to the data input, and
# its clock pin and edge
def sequential_cells(liberty):
    cells = {}
    for path in liberty:
        if "_SEQ_" not in os.path.basename(path):
            continue
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\bcell\s*\(|\Z)", text, re.S):
            body = cell.group(2)
            state = re.search(r"\b(?:ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)\}", body)
            if not state:
                continue
            data = re.search(r"\b(?:next_state|data_in)\s*:\s*\"\s*(!?)\s*(\w+)\s*\"", state.group(3))
            clock = re.search(r"\b(?:clocked_on|enable)\s*:\s*\"\s*(!?)\s*(\w+)\s*\"", state.group(3))
            if not data or not clock:
                continue
            pins = re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*output\s*;"
                              r"[^{}]*?function\s*:\s*\"([^\"]+)\"", body, re.S)
            for pin, function in pins:
                function = function.strip()
                if function in (state.group(1), state.group(2)):
                    cells[cell.group(1)] = {
                        "output": pin,
                        "inverted": (data.group(1) == "!") != (function == state.group(2)),
                        "clock": clock.group(2),
                        "falling": clock.group(1) == "!",
                    }
    return cells


# self-test netlist, one register input of the smallest module inverted
def mutate(modules, sequential):
    candidates = []
    for name, lines in modules.items():
        registers = [cell for cell in instances(lines)
                     if REGISTER.match(cell["name"]) and cell["type"] in sequential and "D" in cell["pins"]]
        if registers:
            candidates.append((len(lines), name, min(registers, key=lambda cell: cell["name"])))
    if not candidates:
        raise CheckError("no register to change")
    _, name, cell = min(candidates, key=lambda candidate: candidate[:2])
    invert_input(modules[name], cell, "D")
    return name, plain(cell["name"])


def invert_input(lines, cell, pin):
    inverter = next((line.split()[0] for line in lines if line.strip().startswith("INVx1_ASAP7_75t_")),
                    "INVx1_ASAP7_75t_R")
    number, net = cell["pins"][pin]
    connect_pin(lines, number, pin, "mutation_input")
    at = max(index for index, line in enumerate(lines) if line.startswith("endmodule"))
    lines[at:at] = ["  wire mutation_input;\n",
                    "  %s mutation_inverter (\n    .A(%s),\n    .Y(mutation_input)\n  );\n" % (inverter, net)]


# self-test netlist, input A of the first logic gate inside a combinational
# module inverted
def mutate_gate(modules, name, sequential):
    cells = instances(modules[name])
    if any(cell["type"] in sequential for cell in cells):
        raise CheckError("%s has registers" % name)
    ports = set()
    for line in modules[name]:
        match = DECLARATION.match(line)
        if match and match.group(1) != "wire":
            ports.add(plain(match.group(2).strip()))
    gates = [cell for cell in cells if "A" in cell["pins"] and cell["pins"]["A"][1]
             and not cell["type"].startswith(("BUF", "INV"))
             and INDEX.sub("", plain(cell["pins"]["A"][1].strip())) not in ports]
    if not gates:
        raise CheckError("no logic gate with an inner net on its input A in %s" % name)
    invert_input(modules[name], gates[0], "A")
    return plain(gates[0]["name"])


# netlist modules by their own name, or every instance of an RTL module
def netlist_modules(modules, name):
    if name in modules:
        return [name]
    found = sorted(module for module in modules if module.split("$")[0] == name)
    if not found:
        raise CheckError("not in the netlist: %s" % name)
    return found


def write_netlist(modules, path):
    with open(path, "w") as handle:
        for lines in modules.values():
            handle.writelines(lines)


# ANF of every output on both sides, for a combinational module whose SAT
# run was not decided
def prove_anf(result, work, files, context, blocker):
    result["method"] = "ANF"
    result["sat"] = result["reason"] or "SAT run skipped"
    prefix = result["sat"] + ", ANF: "
    if blocker:
        result["reason"] = prefix + "not eligible: " + blocker
        return result

    files = dict(files, json=os.path.join(work, "anf.json"), outcome=os.path.join(work, "anf_result.json"))
    script = os.path.join(work, "anf.ys")
    with open(script, "w") as handle:
        handle.write(context["templates"]["anf"].format(gold=files["processed.il"], cells=context["cells"],
                                                        gate=files["gate.v"], json=files["json"]))
    outcome = run_yosys(script, os.path.join(work, "anf.log"), context["timeout"], context["memory_limit"])
    result["seconds"] += outcome["seconds"]
    result["peak_mb"] = max(result["peak_mb"], outcome["peak_mb"])
    if outcome["timed_out"]:
        result["reason"] = prefix + "time-out after %d s in the Yosys run" % context["timeout"]
        return result
    if outcome["status"] != 0:
        result["reason"] = prefix + "yosys error: %s" % (outcome["error"] or "status %d" % outcome["status"])
        return result

    if os.path.exists(files["outcome"]):
        os.remove(files["outcome"])
    command = [sys.executable, os.path.join(SCRIPTS, "rtl_equiv_anf.py"), files["json"], "--result", files["outcome"],
               "--monomials", str(context["anf_monomials"]), "--seconds", str(context["anf_timeout"])]
    # the evaluator keeps its own time budget, and the kill is a backstop
    outcome = run_limited(command, os.path.join(work, "anf_proof.log"), context["anf_timeout"] + 60,
                          context["memory_limit"])
    result["seconds"] += outcome["seconds"]
    result["peak_mb"] = max(result["peak_mb"], outcome["peak_mb"])
    if outcome["timed_out"]:
        result["reason"] = prefix + "time-out after %d s" % (context["anf_timeout"] + 60)
        return result
    try:
        with open(files["outcome"]) as handle:
            anf = json.load(handle)
    except (OSError, ValueError):
        result["reason"] = prefix + "no result (status %d)" % outcome["status"]
        return result

    result["anf"] = anf
    if anf.get("proved") and outcome["status"] == 0:
        result["proved"] = True
    else:
        result["reason"] = prefix + (anf.get("reason") or "status %d" % outcome["status"])
    return result


# proof of one module
def prove(name, context):
    work = os.path.join(context["work"], "modules", folder_name(name))
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    result = {"module": name, "proved": False, "compared": 0, "registers": 0, "matched": 0,
              "seconds": 0.0, "peak_mb": 0.0, "reason": ""}
    files = {part: os.path.join(work, part) for part in
             ("gold.il", "processed.il", "registers.json", "encoding.txt", "gate.v")}

    def run(stage, **values):
        script = os.path.join(work, stage + ".ys")
        with open(script, "w") as handle:
            handle.write(context["templates"][stage].format(**values))
        outcome = run_yosys(script, os.path.join(work, stage + ".log"), context["timeout"], context["memory_limit"])
        result["seconds"] += outcome["seconds"]
        result["peak_mb"] = max(result["peak_mb"], outcome["peak_mb"])
        if outcome["timed_out"]:
            raise TimeOut("time-out after %d s in the %s run" % (context["timeout"], stage), stage)
        return outcome

    try:
        if name not in context["rtl"]:
            raise CheckError("no RTL module of this name")
        with open(files["gold.il"], "w") as handle:
            handle.write(gold_rtlil(name, context["rtl"], context["kept"]))
        outcome = run("rtl", gold=files["gold.il"], processed=files["processed.il"],
                      registers=files["registers.json"], encoding=files["encoding.txt"])
        if outcome["status"] != 0:
            raise CheckError("RTL not read: %s" % (outcome["error"] or "status %d" % outcome["status"]))

        encodings = read_encodings(files["encoding.txt"])
        registers, memories = gold_registers(files["registers.json"])
        gate, probes, used = gate_verilog(context["netlist"][name], context["sequential"], encodings, memories)
        with open(files["gate.v"], "w") as handle:
            handle.write(gate)
        # a state register that synthesis kept in its RTL encoding is compared bit by bit
        with open(files["encoding.txt"], "w") as handle:
            for encoding in used.values():
                handle.writelines(encoding["lines"])
        gold_probes(files["processed.il"], registers, used)

        blocker = ", ".join(part for part, found in (("RTL registers", registers), ("RTL memories", memories),
                                                      ("netlist registers", probes)) if found)
        if context["anf"]:
            return prove_anf(result, work, files, context, blocker)
        outcome = run("equiv", gold=files["processed.il"], gate=files["gate.v"], cells=context["cells"],
                      depth=context["depth"],
                      encoding="-encfile %s" % files["encoding.txt"] if used else "")
    except TimeOut as error:
        result["reason"] = str(error)
        if error.stage == "equiv":
            return prove_anf(result, work, files, context, blocker)
        return result
    except (CheckError, OSError, KeyError, ValueError) as error:
        result["reason"] = str(error)
        return result

    text = outcome["text"]
    clocks = [probe for probe in probes if re.search(r"\$register\.(rising|falling)$", probe)]
    result["registers"] = len(clocks)
    found = re.search(r"Found (\d+) \$equiv cells in equiv:", text)
    counts = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
    unproven = sorted(plain(signal) + index.strip() for signal, index in UNPROVEN.findall(text))
    matched = set(re.findall(r"Presumably equivalent wires: (\S+)_gold", text))
    result["matched"] = len(matched & set(clocks))
    result["compared"] = int(found.group(1)) if found else 0

    if unproven or (counts and int(counts.group(2))):
        shown = ", ".join(unproven[:10]) + (", ..." if len(unproven) > 10 else "")
        result["reason"] = "%d unproved: %s" % (len(unproven), shown)
        result["unproved"] = unproven
    elif outcome["status"] != 0:
        result["reason"] = "yosys error: %s" % (outcome["error"] or "status %d" % outcome["status"])
    elif not found or not counts:
        result["reason"] = "no equivalence status in the log"
    elif result["matched"] < len(clocks):
        missing = sorted(set(clocks) - matched)
        result["reason"] = "%d netlist registers without an RTL register of their name: %s" % (
            len(missing), ", ".join(re.sub(r"\$register\.\w+$", "", probe) for probe in missing[:10]))
    else:
        result["proved"] = True
    return result


def report(result):
    figures = "%.0f s, %.0f MB" % (result["seconds"], result["peak_mb"])
    if result["proved"] and result.get("method") == "ANF":
        anf = result["anf"]
        print("proved (ANF)  %s  %d outputs of %d inputs, %d monomials, largest signal %d, %s, %s" % (
            result["module"], anf["outputs"], anf["inputs"], anf["monomials"], anf["largest_signal"],
            result["sat"], figures), flush=True)
    elif result["proved"]:
        print("proved      %s  %d signals, %d registers, %s" % (
            result["module"], result["compared"], result["registers"], figures), flush=True)
    else:
        print("not proved  %s  %s (%s)" % (result["module"], result["reason"], figures), flush=True)


def prepare(args, memory_limit):
    liberty = liberty_files(args.flow_home)
    netlist = split_netlist(args.netlist)
    if TOP not in netlist:
        raise CheckError("%s has no module %s" % (args.netlist, TOP))

    rtl = os.path.join(args.work, "rtl.il")
    script = os.path.join(args.work, "elaborate.ys")
    with open(os.path.join(SCRIPTS, "rtl_equiv_elaborate.ys")) as handle:
        elaborate = handle.read()
    memory_libs = [os.path.join(args.flow_home, "platforms/asap7/lib/NLDM/fakeram7_64x256.lib"),
                   os.path.join(ROOT, "views/tpram_128x64.lib")]
    with open(script, "w") as handle:
        handle.write(elaborate.format(
            memory_libs=" ".join(memory_libs),
            top=TOP,
            blackboxes=" ".join("--blackboxed-module %s" % name for name in BLACK_BOXES),
            sources=" ".join(rtl_sources(args.rtl)),
            rtl=rtl))
    outcome = run_yosys(script, os.path.join(args.work, "elaborate.log"), args.timeout, memory_limit)
    peak = outcome["peak_mb"]
    if outcome["status"] != 0:
        raise CheckError("RTL elaboration failed: %s" % (outcome["error"] or "status %d" % outcome["status"]))

    # A cell without a function gets an undriven output, which the check
    # pass of the proof rejects.
    cells = os.path.join(args.work, "cells.il")
    script = os.path.join(args.work, "cells.ys")
    with open(script, "w") as handle:
        for path in liberty:
            handle.write("read_liberty -ignore_miss_func %s\n" % path)
        handle.write("write_rtlil %s\n" % cells)
    outcome = run_yosys(script, os.path.join(args.work, "cells.log"), args.timeout, memory_limit)
    peak = max(peak, outcome["peak_mb"])
    if outcome["status"] != 0:
        raise CheckError("cell models failed: %s" % (outcome["error"] or "status %d" % outcome["status"]))

    templates = {}
    for stage, name in (("rtl", "rtl_equiv_rtl.ys"), ("equiv", "rtl_equiv_module.ys"), ("anf", "rtl_equiv_anf.ys")):
        with open(os.path.join(SCRIPTS, name)) as handle:
            templates[stage] = handle.read()
    return {
        "work": args.work,
        "rtl": parse_rtlil(rtl),
        "kept": set(netlist),
        "netlist": netlist,
        "sequential": sequential_cells(liberty),
        "cells": cells,
        "templates": templates,
        "timeout": args.timeout,
        "memory_limit": memory_limit,
        "depth": args.depth,
        "anf": args.anf,
        "anf_monomials": args.anf_monomials,
        "anf_timeout": args.anf_timeout,
        "peak_mb": peak,
    }


def main():
    parser = argparse.ArgumentParser(description="per-module equivalence of the top's RTL and its hierarchical netlist")
    parser.add_argument("--netlist", default=os.path.join(ROOT, NETLIST))
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="RTL folder that the netlist was synthesized from")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/rtl_equiv"))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each Yosys run")
    parser.add_argument("--memory-limit", type=float, default=10.0, help="GB of address space for each Yosys run")
    parser.add_argument("--depth", type=int, default=4, help="time steps of the longer induction")
    parser.add_argument("--module", action="append", default=[],
                        help="prove only these modules, or every instance of an RTL module of this name")
    parser.add_argument("--anf", action="store_true",
                        help="prove by ANF alone, without the SAT run, which only combinational modules pass")
    parser.add_argument("--anf-monomials", type=int, default=4000000, help="monomials that an ANF proof may hold at once")
    parser.add_argument("--anf-timeout", type=int, default=600, help="seconds for each ANF proof")
    mutation = parser.add_mutually_exclusive_group()
    mutation.add_argument("--mutate", action="store_true",
                          help="invert one register input in a copy of the netlist and prove that module")
    mutation.add_argument("--mutate-gate", metavar="MODULE",
                          help="invert one gate input of this combinational module in a copy of the netlist and prove it")
    args = parser.parse_args()
    started = time.monotonic()
    memory_limit = int(args.memory_limit * 2**30)

    try:
        if not os.path.isfile(args.netlist):
            raise CheckError("no netlist %s" % args.netlist)
        if shutil.which("yosys") is None:
            raise CheckError("yosys not found")
        os.makedirs(args.work, exist_ok=True)
        context = prepare(args, memory_limit)
        netlist = context["netlist"]
        selected = sorted(netlist)
        if args.mutate:
            module, register = mutate(netlist, context["sequential"])
            print("mutation: data input of %s in %s inverted" % (register, module), flush=True)
            selected = [module]
        elif args.mutate_gate:
            module = netlist_modules(netlist, args.mutate_gate)[0]
            gate = mutate_gate(netlist, module, context["sequential"])
            print("mutation: input A of %s in %s inverted" % (gate, module), flush=True)
            selected = [module]
        elif args.module:
            selected = sorted(set(module for name in args.module for module in netlist_modules(netlist, name)))
        # the netlist as proved, since the flow rewrites its own
        write_netlist(netlist, os.path.join(args.work, "netlist.v"))
    except (CheckError, OSError) as error:
        print("rtl-equiv: FAIL: %s" % error)
        print("rtl-equiv: 0 of 0 modules proved")
        return 1

    # largest first, so that the long proofs start early
    order = sorted(selected, key=lambda name: -len(netlist[name]))
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(prove, name, context) for name in order]
        for future in concurrent.futures.as_completed(futures):
            result = future.result()
            report(result)
            results.append(result)

    proved = sum(result["proved"] for result in results)
    by_anf = sum(result["proved"] and result.get("method") == "ANF" for result in results)
    peak = max([context["peak_mb"]] + [result["peak_mb"] for result in results])
    print("rtl-equiv: %.0f s in all, largest peak %.0f MB" % (time.monotonic() - started, peak))
    print("rtl-equiv: %d of %d modules proved%s" % (proved, len(results), " (%d by ANF)" % by_anf if by_anf else ""))
    return 0 if proved == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
