#!/usr/bin/env python3

import argparse
import itertools
import os
import re
import shutil
import sys

CAP_UNITS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "UF": 1e-6, "F": 1.0}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}
IND_UNITS = {"HENRY": 1.0, "MH": 1e-3, "UH": 1e-6}

# Partition nets are written once as templates and copied per instance. A
# name index in a template is PLACEHOLDER and the name's local number in a
# fixed width, so a copy only replaces PLACEHOLDER by its own prefix digits.
PLACEHOLDER = "\x00"
MAPPED = re.compile(r"(?<![\\\w])\*\d+")


class StitchError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# escape what SPEF does not allow bare, and keep the hierarchy dividers
def respell(name, divider):
    spelling = []
    escaped = False
    for char in name:
        if escaped:
            spelling.append("\\" + char)
            escaped = False
        elif char == "\\":
            escaped = True
        elif char.isalnum() or char in ("_", divider):
            spelling.append(char)
        else:
            spelling.append("\\" + char)
    return "".join(spelling)


def split_reference(token, delimiter):
    at = token.rfind(delimiter)
    while at > 0 and token[at - 1] == "\\":
        at = token.rfind(delimiter, 0, at - 1)
    if at <= 0:
        return token, None
    return token[:at], token[at + 1:]


class Spef:
    def __init__(self, path, role):
        self.path = path
        self.role = role
        self.header = []
        self.settings = {}
        self.name_map = {}
        self.ports = []
        self.supplies = []
        self.number = 0

    def fail(self, text):
        raise StitchError(f"{self.path} line {self.number}: {text}")

    def resolve(self, name):
        if name.startswith("*"):
            if name not in self.name_map:
                self.fail(f"{name} is not in the {self.role} *NAME_MAP")
            return self.name_map[name]
        return name

    def read_settings(self, line):
        self.header.append(line)
        fields = line.split()
        key = fields[0]
        if key in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*DESIGN"):
            self.settings[key] = " ".join(fields[1:]).strip('"')
        elif key in ("*C_UNIT", "*R_UNIT", "*L_UNIT"):
            units = {"*C_UNIT": CAP_UNITS, "*R_UNIT": RES_UNITS, "*L_UNIT": IND_UNITS}[key]
            if len(fields) != 3 or fields[2].upper() not in units:
                self.fail(f"unit {' '.join(fields[1:])} is not known")
            self.settings[key] = float(fields[1]) * units[fields[2].upper()]
        elif key in ("*DEFINE", "*PDEFINE"):
            self.fail(f"{key} (a hierarchical SPEF) cannot be stitched")

    def read_name_map(self, line):
        index, _, name = line.partition(" ")
        self.name_map[index] = name.strip()

    def check_settings(self):
        for key in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*DESIGN", "*C_UNIT", "*R_UNIT"):
            if key not in self.settings:
                self.fail(f"the header has no {key}")


def sections(spef, lines):
    section = "header"
    for line in lines:
        spef.number += 1
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        if line[0] == "*" and not line[1:2].isdigit():
            keyword = line.split()[0]
            if keyword in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = keyword
                yield section, line
                continue
            if keyword == "*D_NET":
                section = "net"
            elif keyword in ("*R_NET", "*D_PNET", "*R_PNET"):
                spef.fail(f"{keyword} is not supported")
        yield section, line


# the header, name map and ports go to the Spef object, each *D_NET is
# yielded as its lines
def net_blocks(spef, lines):
    block = None
    for section, line in sections(spef, lines):
        if section == "header":
            spef.read_settings(line)
        elif section == "*NAME_MAP":
            if line != "*NAME_MAP":
                spef.read_name_map(line)
        elif section == "*PORTS":
            if line != "*PORTS":
                spef.ports.append(line)
        elif section in ("*POWER_NETS", "*GROUND_NETS"):
            spef.supplies.append(line)
        elif line.startswith("*D_NET"):
            if block is not None:
                spef.fail("*D_NET inside another *D_NET")
            spef.check_settings()
            block = [line]
        elif block is None:
            spef.fail(f"unexpected line {line!r}")
        else:
            block.append(line)
            if line == "*END":
                yield block
                block = None
    if block is not None:
        spef.fail("the file ends inside a *D_NET")


def split_block(spef, block):
    fields = block[0].split()
    if len(fields) != 3:
        spef.fail(f"unexpected net header {block[0]!r}")
    parts = {"*CONN": [], "*CAP": [], "*RES": [], "*INDUC": []}
    current = None
    for line in block[1:-1]:
        if line in parts:
            current = parts[line]
        elif current is None:
            spef.fail(f"unexpected line {line!r} in net {fields[1]}")
        else:
            current.append(line.split())
    return fields[1], float(fields[2]), parts


def scaled(value, factor):
    if factor == 1.0:
        return value
    return ":".join(format(float(part) * factor, ".6g") for part in value.split(":"))


class Partition:
    def __init__(self, path, top):
        self.spef = Spef(path, "partition")
        self.top = top.settings
        self.names = {}
        self.spellings = [""]
        self.ports = {}
        self.port_nets = {}
        self.body = []

    def local(self, name):
        number = self.names.get(name)
        if number is None:
            number = len(self.spellings)
            self.names[name] = number
            self.spellings.append(name)
        return f"*{PLACEHOLDER}{number:0{self.width}d}"

    def port_node(self, port):
        return f"*{PLACEHOLDER}{0:0{self.width}d}{self.top['*DELIMITER']}{port}"

    def node(self, token, net):
        known = self.known.get(token)
        if known is not None:
            return known
        self.known[token] = known = self.new_node(token, net)
        return known

    def new_node(self, token, net):
        left, right = split_reference(token, self.delimiter)
        if right is None:
            port = self.spef.resolve(token)
            if unescape(port) not in self.ports:
                self.spef.fail(f"node {token} of net {net} is no port, pin or net node")
            return self.port_node(port)
        return self.local(self.spef.resolve(left)) + self.top["*DELIMITER"] + right

    def read(self):
        spef = self.spef
        with open(spef.path) as file:
            lines = file.read().splitlines()

        # The number of lines bounds the number of names, so it sets the
        # width of a name's local number.
        self.width = len(str(2 * len(lines) + 1))

        for block in net_blocks(spef, lines):
            if not self.ports:
                self.read_ports()
            self.read_net(block)

        if not self.ports:
            spef.fail("the file has no *PORTS")
        for key in ("*DIVIDER", "*BUS_DELIMITER"):
            if spef.settings[key] != self.top[key]:
                spef.fail(f"{key} {spef.settings[key]} differs from the top's {self.top[key]}")
        self.body = "\n".join(self.body) + "\n"

    def read_ports(self):
        spef = self.spef
        self.delimiter = spef.settings["*DELIMITER"]
        self.cap_scale = spef.settings["*C_UNIT"] / self.top["*C_UNIT"]
        self.res_scale = spef.settings["*R_UNIT"] / self.top["*R_UNIT"]
        self.ind_scale = spef.settings.get("*L_UNIT", 1.0) / self.top.get("*L_UNIT", 1.0)
        for line in spef.ports:
            port = spef.resolve(line.split()[0])
            self.ports[unescape(port)] = port

    def read_net(self, block):
        spef = self.spef
        name, total, parts = split_block(spef, block)
        name = spef.resolve(name)
        self.known = {}
        net = {"name": self.local(name), "cap": total * self.cap_scale,
               "ports": [], "conn": [], "*CAP": [], "*RES": [], "*INDUC": []}

        for fields in parts["*CONN"]:
            kind = fields[0]
            if kind not in ("*P", "*I", "*N") or len(fields) < 2:
                spef.fail(f"unexpected connection {' '.join(fields)} in net {name}")
            rest = list(fields[2:])
            for at, field in enumerate(rest[:-1]):
                if field == "*L":
                    rest[at + 1] = scaled(rest[at + 1], self.cap_scale)
            if kind == "*P":
                port = spef.resolve(fields[1])
                if unescape(port) not in self.ports:
                    spef.fail(f"port {port} of net {name} is not in *PORTS")
                net["ports"].append(unescape(port))
                net["conn"].append((unescape(port), " ".join(["*I", self.port_node(port)] + rest)))
            else:
                net["conn"].append((None, " ".join([kind, self.node(fields[1], name)] + rest)))

        scales = {"*CAP": self.cap_scale, "*RES": self.res_scale, "*INDUC": self.ind_scale}
        for section, scale in scales.items():
            for fields in parts[section]:
                if len(fields) not in (3, 4) or (section != "*CAP" and len(fields) != 4):
                    spef.fail(f"unexpected {section} line {' '.join(fields)} in net {name}")
                nodes = [self.node(field, name) for field in fields[1:-1]]
                net[section].append(" ".join(nodes + [scaled(fields[-1], scale)]))

        if len(net["ports"]) > 1:
            spef.fail(f"net {name} joins the ports {', '.join(net['ports'])}, and a feedthrough cannot be stitched")
        if net["ports"]:
            self.port_nets[net["ports"][0]] = net
        else:
            self.body.append(net_text(net["name"], net["cap"], [text for _, text in net["conn"]],
                                      net["*CAP"], net["*RES"], net["*INDUC"]))


def net_text(name, total, conn, caps, resistors, inductors):
    lines = [f"*D_NET {name} {total:.6g}", "*CONN"] + conn
    for section, entries in (("*CAP", caps), ("*RES", resistors), ("*INDUC", inductors)):
        if entries:
            lines.append(section)
            lines += [f"{number} {entry}" for number, entry in enumerate(entries, 1)]
    lines.append("*END\n")
    return "\n".join(lines)


def stitch(top_path, partition_path, output):
    top = Spef(top_path, "top")
    copies = {}
    spellings = {}
    joined = set()
    stitched_nets = 0
    body_path = output + ".body"
    with open(top_path) as file, open(body_path, "w") as body:
        blocks = net_blocks(top, file)
        first = next(blocks, None)
        if first is None:
            top.fail("the file has no *D_NET")
        top_delimiter = top.settings["*DELIMITER"]

        partition = Partition(partition_path, top)
        partition.read()
        design = partition.spef.settings["*DESIGN"]
        width = partition.width

        # partition indices lie above every index of the top's map
        largest = max((int(index[1:]) for index in top.name_map), default=0)
        prefix_base = largest // 10 ** width

        for block in itertools.chain([first], blocks):
            pins = []
            for line in block:
                if line.startswith("*I "):
                    fields = line.split()
                    left, right = split_reference(fields[1], top_delimiter)
                    if right is None:
                        top.fail(f"pin {fields[1]} has no instance")
                    spelling = top.resolve(left)
                    instance = unescape(spelling)
                    if instance not in copies and "*D" in fields and fields[fields.index("*D") + 1] == design:
                        copies[instance] = prefix_base + len(copies) + 1
                        spellings[instance] = respell(spelling, top.settings["*DIVIDER"])
                    if instance in copies:
                        pins.append((instance, unescape(right)))
            if not pins:
                text = "\n".join(block)
                if top.name_map:
                    for index in MAPPED.findall(text):
                        top.resolve(index)
                body.write(text)
                body.write("\n\n")
                continue

            name, total, parts = split_block(top, block)
            shown = top.resolve(name)
            conn = []
            entries = {"*CAP": [], "*RES": [], "*INDUC": []}

            def top_node(token):
                left, right = split_reference(token, top_delimiter)
                if right is not None:
                    instance = unescape(top.resolve(left))
                    if instance in copies:
                        port = partition.ports.get(unescape(right))
                        if port is None:
                            top.fail(f"pin {instance}{top_delimiter}{right} of net {shown} is no port of {design}")
                        return f"*{copies[instance]}{0:0{width}d}{top_delimiter}{port}"
                return token

            for fields in parts["*CONN"]:
                conn.append(" ".join([fields[0], top_node(fields[1])] + fields[2:]))
            for section in entries:
                for fields in parts[section]:
                    entries[section].append(" ".join([top_node(field) for field in fields[1:-1]] + [fields[-1]]))

            for instance, port in pins:
                if port not in partition.ports:
                    top.fail(f"pin {instance}{top_delimiter}{port} of net {shown} is no port of {design}")
                net = partition.port_nets.get(port)
                if net is None:
                    top.fail(f"pin {instance}{top_delimiter}{port} of net {shown} has no port net in {partition_path}")
                if (instance, port) in joined:
                    top.fail(f"pin {instance}{top_delimiter}{port} is on two nets")
                joined.add((instance, port))
                prefix = str(copies[instance])
                total += net["cap"]
                conn += [text.replace(PLACEHOLDER, prefix) for owner, text in net["conn"] if owner != port]
                for section in entries:
                    entries[section] += [text.replace(PLACEHOLDER, prefix) for text in net[section]]
            body.write(net_text(name, total, conn, entries["*CAP"], entries["*RES"], entries["*INDUC"]))
            body.write("\n")
            stitched_nets += 1

    if not copies:
        raise StitchError(f"{top_path} has no pin of a {design} instance (*D {design})")

    # header, name map and ports, then the top's nets and every copy's own
    partial = output + ".partial"
    with open(partial, "w") as out:
        for line in top.header:
            if line.startswith("*PROGRAM"):
                line = '*PROGRAM "stitch_spef.py"'
            out.write(line + "\n")
        out.write("\n*NAME_MAP\n")
        for index, name in top.name_map.items():
            out.write(f"{index} {name}\n")
        divider = top.settings["*DIVIDER"]
        for instance, prefix in copies.items():
            path = spellings[instance]
            out.write(f"*{prefix}{0:0{width}d} {path}\n")
            for number, spelling in enumerate(partition.spellings[1:], 1):
                out.write(f"*{prefix}{number:0{width}d} {path}{divider}{spelling}\n")
        for line in top.supplies:
            out.write(line + "\n")
        out.write("\n*PORTS\n")
        for line in top.ports:
            out.write(line + "\n")
        out.write("\n")
        with open(body_path) as body:
            shutil.copyfileobj(body, out, 1 << 24)

        # A port net whose top net has no *D_NET keeps its partition name.
        # sta looks a driver's parasitics up on the top net, so it leaves such
        # a driver unannotated, which is harmless only because no load sees it.
        for instance, prefix in copies.items():
            out.write(partition.body.replace(PLACEHOLDER, str(prefix)))
            for port, net in partition.port_nets.items():
                if (instance, port) not in joined:
                    text = net_text(net["name"], net["cap"], [text for _, text in net["conn"]],
                                    net["*CAP"], net["*RES"], net["*INDUC"])
                    out.write(text.replace(PLACEHOLDER, str(prefix)) + "\n")
    os.remove(body_path)
    os.replace(partial, output)

    unjoined = len(copies) * len(partition.port_nets) - len(joined)
    print(f"stitch_spef: {len(copies)} copies of {design}, {len(joined)} partition pins joined on "
          f"{stitched_nets} top nets, {unjoined} port nets without a top net, written to {output}")


def main():
    parser = argparse.ArgumentParser(description="Join a top SPEF and its partitions' SPEF into one flat SPEF.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # A stale file from an earlier run must not pass for this one.
    for path in (arguments.output, arguments.output + ".body", arguments.output + ".partial"):
        if os.path.exists(path):
            os.remove(path)
    try:
        stitch(arguments.top, arguments.partition, arguments.output)
    except (StitchError, OSError) as error:
        for path in (arguments.output + ".body", arguments.output + ".partial"):
            if os.path.exists(path):
                os.remove(path)
        print(f"stitch_spef: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
