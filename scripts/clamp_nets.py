#!/usr/bin/env python3
# ============================================================================
# clamp_nets.py  Slice output isolation clamps in the top netlist
# ============================================================================

import argparse
import os
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{};:,.=\#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

CLAMP_MODULE = "txp_iso_clamp"
CLAMP_DATA_PORT = "data_in"
CLAMP_INSTANCE = re.compile(r"^(u_iso_clamp\d+)[./]g_bit\[(\d+)\][./]u_and$")
CLAMP_CELL = re.compile(r"^AND2x")
CLAMP_PIN = "A"
SLICE_INSTANCE = re.compile(r"^u_slice\d+$")
REPORT_LIMIT = 100

UPF_FLAGS = {"-no_isolation", "-update", "-force_isolation", "-diff_supply_only"}
UPF_ISOLATION_OPTIONS = {"-domain", "-elements", "-exclude_elements", "-applies_to", "-clamp_value",
                         "-isolation_power_net", "-isolation_ground_net", "-isolation_supply_set",
                         "-isolation_signal", "-isolation_sense", "-location", "-name_prefix",
                         "-name_suffix"} | UPF_FLAGS


class InputError(Exception):
    pass


def display(name):
    return name[1:] if name.startswith("\\") else name


# ----------------------------------------------------------------------------
# Netlist statements
# ----------------------------------------------------------------------------

def statements(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    with open(path) as handle:
        text = handle.read()
    line = 1
    last = 0
    start = 0
    current = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if not current:
            line += text.count("\n", last, match.start())
            last = match.start()
            start = line
        value = match.group()
        if kind == "other":
            raise InputError(f"{path}:{start}: unparsed statement at '{value}'")
        if not current and kind == "name" and value == "endmodule":
            yield start, [(kind, value)]
            continue
        current.append((kind, value))
        if kind == "symbol" and value == ";":
            yield start, current
            current = []
    if current:
        raise InputError(f"{path}:{start}: unparsed statement, no ';' before the end of the file")


def text_of(tokens):
    return " ".join(value for _, value in tokens)[:80]


def split_top(tokens, separator):
    parts = [[]]
    depth = 0
    for token in tokens:
        value = token[1]
        if token[0] == "symbol" and value in "({":
            depth += 1
        elif token[0] == "symbol" and value in ")}":
            depth -= 1
        if depth == 0 and token[0] == "symbol" and value == separator:
            parts.append([])
        else:
            parts[-1].append(token)
    return parts


def index_range(tokens, where):
    if len(tokens) == 5 and tokens[0][1] == "[" and tokens[2][1] == ":" and tokens[4][1] == "]" \
            and tokens[1][1].isdigit() and tokens[3][1].isdigit():
        msb = int(tokens[1][1])
        lsb = int(tokens[3][1])
        step = -1 if msb >= lsb else 1
        return list(range(msb, lsb + step, step))
    raise InputError(f"{where}: unparsed range {text_of(tokens)}")


def declaration(tokens, where):
    body = tokens[1:-1]
    if body and body[0][1] == "wire":
        body = body[1:]
    indices = None
    if body and body[0][1] == "[":
        indices = index_range(body[:5], where)
        body = body[5:]
    names = []
    for part in split_top(body, ","):
        if len(part) != 1 or part[0][0] not in ("name", "escaped"):
            raise InputError(f"{where}: unparsed statement {text_of(tokens)}")
        names.append(part[0][1])
    return indices, names


# ----------------------------------------------------------------------------
# Slice ports
# ----------------------------------------------------------------------------

def read_slice_ports(path):
    name = None
    ports = {}
    for line, tokens in statements(path):
        where = f"{path}:{line}"
        word = tokens[0][1]
        if name is None:
            if word != "module" or len(tokens) < 3:
                raise InputError(f"{where}: expected the slice module")
            name = display(tokens[1][1])
            continue
        if word not in ("input", "output", "inout"):
            break
        indices, names = declaration(tokens, where)
        for port in names:
            ports[display(port)] = (word, indices)
    if name is None:
        raise InputError(f"{path}: no module")
    outputs = {port: indices for port, (direction, indices) in ports.items() if direction == "output"}
    if not outputs:
        raise InputError(f"{path}: module {name} declares no output port")
    return name, outputs, set(ports)


def port_bits(indices):
    return [None] if indices is None else indices


def pin_label(instance, pin, index):
    return f"{display(instance)}/{pin}" if index is None else f"{display(instance)}/{pin}[{index}]"


# ----------------------------------------------------------------------------
# Top netlist
# ----------------------------------------------------------------------------

class Top:
    def __init__(self, path, top_name, slice_name, slice_outputs, slice_pins):
        self.path = path
        self.slice_name = slice_name
        self.slice_outputs = slice_outputs
        self.slice_pins = slice_pins
        self.vectors = {}
        self.used = set()
        self.nets = {}
        self.slices = {}
        self.sources = {}
        self.clamps = {}
        self.cells = {}
        self.modules = set()
        self.read(top_name)

    def connect(self, key, label):
        if key is None:
            return
        entry = self.nets.get(key)
        if entry is None:
            entry = self.nets[key] = [0, []]
        entry[0] += 1
        if len(entry[1]) < 4:
            entry[1].append(label)

    def read(self, top_name):
        inside = None
        found = False
        for line, tokens in statements(self.path):
            where = f"{self.path}:{line}"
            word = tokens[0][1]
            if word == "module":
                if inside is not None or len(tokens) < 3:
                    raise InputError(f"{where}: unparsed statement {text_of(tokens)}")
                inside = display(tokens[1][1])
                self.modules.add(inside)
                found = found or inside == top_name
                continue
            if inside is None:
                raise InputError(f"{where}: unparsed statement outside a module {text_of(tokens)}")
            if word == "endmodule":
                inside = None
                continue
            if inside != top_name:
                continue
            if word in ("input", "output", "inout"):
                self.declare(tokens, where, port=True)
            elif word == "wire":
                self.declare(tokens, where, port=False)
            elif word == "assign":
                self.assign(tokens, where)
            elif tokens[0][0] in ("name", "escaped") and len(tokens) > 3 \
                    and tokens[1][0] in ("name", "escaped") and tokens[2][1] == "(":
                self.instance(tokens, where)
            else:
                raise InputError(f"{where}: unparsed statement {text_of(tokens)}")
        if inside is not None:
            raise InputError(f"{self.path}: module {inside} has no endmodule")
        if not found:
            raise InputError(f"{self.path}: no module {top_name}")
        nested = sorted({cell for cell in self.cells.values() if cell in self.modules and cell != top_name})
        if nested:
            raise InputError(f"{self.path}: instances of {', '.join(nested)}, which is defined in the netlist, "
                             "so the top is not flat")

    def declare(self, tokens, where, port):
        indices, names = declaration(tokens, where)
        for name in names:
            if indices is not None:
                if name in self.used and name not in self.vectors:
                    raise InputError(f"{where}: {display(name)} is declared as a vector after its first use")
                self.vectors[name] = indices
            if port:
                for bit in self.bits_of_name(name):
                    self.connect(bit, f"port {display(bit)}")

    def bits_of_name(self, name):
        indices = self.vectors.get(name)
        if indices is None:
            return [name]
        return [self.bit_key(name, index) for index in indices]

    @staticmethod
    def bit_key(name, index):
        return f"{name} [{index}]" if name.startswith("\\") else f"{name}[{index}]"

    # Constants come back as None, so they join no net.
    def expression(self, tokens, where):
        if not tokens:
            return []
        first_kind, first = tokens[0]
        if first == "{" and tokens[-1][1] == "}":
            bits = []
            for part in split_top(tokens[1:-1], ","):
                if not part:
                    raise InputError(f"{where}: unparsed expression {text_of(tokens)}")
                bits.extend(self.expression(part, where))
            return bits
        if first_kind == "number" and len(tokens) == 1:
            size = re.match(r"^(\d+)'", first)
            if not size:
                raise InputError(f"{where}: unsized constant {first}")
            return [None] * int(size.group(1))
        if first_kind in ("name", "escaped"):
            self.used.add(first)
            if len(tokens) == 1:
                return self.bits_of_name(first)
            indices = self.vectors.get(first)
            select = tokens[1:]
            if indices is not None and len(select) == 3 and select[0][1] == "[" and select[2][1] == "]" \
                    and select[1][1].isdigit() and int(select[1][1]) in indices:
                return [self.bit_key(first, int(select[1][1]))]
            if indices is not None and len(select) == 5 and select[0][1] == "[":
                chosen = index_range(select, where)
                if all(index in indices for index in chosen):
                    return [self.bit_key(first, index) for index in chosen]
        raise InputError(f"{where}: unparsed expression {text_of(tokens)}")

    def assign(self, tokens, where):
        for part in split_top(tokens[1:-1], ","):
            sides = split_top(part, "=")
            if len(sides) != 2:
                raise InputError(f"{where}: unparsed statement {text_of(tokens)}")
            left = self.expression(sides[0], where)
            right = self.expression(sides[1], where)
            if len(left) != len(right):
                raise InputError(f"{where}: assign of {len(right)} bits to {len(left)}")
            for bit in left + right:
                self.connect(bit, "assign")

    def instance(self, tokens, where):
        cell = display(tokens[0][1])
        name = display(tokens[1][1])
        if tokens[-2][1] != ")":
            raise InputError(f"{where}: unparsed statement {text_of(tokens)}")
        self.cells[name] = cell
        connections = {}
        for part in split_top(tokens[3:-2], ","):
            if len(part) < 4 or part[0][1] != "." or part[1][0] not in ("name", "escaped") \
                    or part[2][1] != "(" or part[-1][1] != ")":
                raise InputError(f"{where}: unparsed statement, connection {text_of(part)} of {name}")
            pin = display(part[1][1])
            if pin in connections:
                raise InputError(f"{where}: pin {pin} of {name} is connected twice")
            connections[pin] = self.expression(part[3:-1], where)

        if cell == self.slice_name:
            self.slice_instance(name, connections, where)
            return
        if SLICE_INSTANCE.match(name):
            raise InputError(f"{where}: {name} is a {cell}, not a {self.slice_name}")
        for pin, bits in connections.items():
            for position, bit in enumerate(bits):
                index = None if len(bits) == 1 else len(bits) - 1 - position
                self.connect(bit, pin_label(name, pin, index))
        match = CLAMP_INSTANCE.match(name)
        if match:
            bits = connections.get(CLAMP_PIN, [])
            if len(bits) > 1:
                raise InputError(f"{where}: pin {CLAMP_PIN} of {name} has {len(bits)} bits")
            self.clamps[name] = (cell, match.group(1), int(match.group(2)), bits[0] if bits else None)

    def slice_instance(self, name, connections, where):
        pins = {}
        for pin, bits in connections.items():
            if pin not in self.slice_pins:
                raise InputError(f"{where}: {name} has no port {pin} in {self.slice_name}")
            if pin not in self.slice_outputs:
                for bit in bits:
                    self.connect(bit, pin_label(name, pin, None))
                continue
            indices = port_bits(self.slice_outputs[pin])
            if bits and len(bits) != len(indices):
                raise InputError(f"{where}: {name}/{pin} has {len(bits)} bits connected of {len(indices)}")
            for index, bit in zip(indices, bits):
                pins[(pin, index)] = bit
                self.connect(bit, pin_label(name, pin, index))
                if bit is not None:
                    self.sources.setdefault(bit, []).append((name, pin, index))
        self.slices[name] = pins


# ----------------------------------------------------------------------------
# Power intent
# ----------------------------------------------------------------------------

def upf_commands(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    pending = ""
    start = 0
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].rstrip()
            if not pending:
                start = number
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            words = re.findall(r"\{[^}]*\}|\S+", pending + line)
            pending = ""
            if words:
                yield start, words


def upf_options(words, where, known):
    options = {}
    position = 2
    while position < len(words):
        option = words[position]
        if option not in known:
            raise InputError(f"{where}: {words[0]} option {option} is not understood")
        if option in UPF_FLAGS:
            options[option] = True
            position += 1
            continue
        if position + 1 >= len(words):
            raise InputError(f"{where}: {option} has no value")
        options[option] = words[position + 1].strip("{}").split()
        position += 2
    return options


def read_upf(path):
    domains = {}
    strategies = []
    for line, words in upf_commands(path):
        where = f"{path}:{line}"
        if words[0] == "create_power_domain" and len(words) > 1:
            options = upf_options(words, where, {"-elements", "-include_scope", "-supply", "-exclude_elements"})
            domains[words[1]] = options.get("-elements", [])
        elif words[0] == "set_isolation" and len(words) > 1:
            options = upf_options(words, where, UPF_ISOLATION_OPTIONS)
            strategies.append({
                "name": words[1],
                "line": line,
                "domain": (options.get("-domain") or [None])[0],
                "elements": options.get("-elements"),
                "exclude": options.get("-exclude_elements", []),
                "applies_to": (options.get("-applies_to") or ["both"])[0],
                "none": options.get("-no_isolation", False),
            })
    return domains, strategies


def upf_exemption(domains, strategies, path, instance, port, index):
    names = {instance, f"{instance}/{port}"}
    if index is not None:
        names.add(f"{instance}/{port}[{index}]")
    isolated = False
    reason = f"{path}: no set_isolation applies to the outputs of {instance}"
    for strategy in strategies:
        elements = strategy["elements"]
        if elements is None:
            elements = domains.get(strategy["domain"], [])
        if not names.intersection(elements) or strategy["applies_to"] not in ("outputs", "both"):
            continue
        if names.intersection(strategy["exclude"]):
            reason = f"{path}:{strategy['line']}: excluded from strategy {strategy['name']}"
            continue
        if strategy["none"]:
            return f"{path}:{strategy['line']}: strategy {strategy['name']} has -no_isolation"
        isolated = True
    return None if isolated else reason


# ----------------------------------------------------------------------------
# RTL of the top
# ----------------------------------------------------------------------------

def balanced(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return position
    raise InputError("unbalanced parentheses")


def rtl_instances(text, module, path):
    found = {}
    for match in re.finditer(rf"\b{module}\b", text):
        position = match.end()
        rest = text[position:].lstrip()
        position = len(text) - len(rest)
        if rest.startswith("#"):
            position = balanced(text, text.index("(", position)) + 1
        name = re.match(r"\s*(\w+)\s*\(", text[position:])
        if not name:
            continue
        open_at = position + name.end() - 1
        body = text[open_at + 1:balanced(text, open_at)]
        connections = {}
        at = 0
        while True:
            pin = re.compile(r"\.\s*(\w+)\s*\(").search(body, at)
            if not pin:
                break
            close = balanced(body, pin.end() - 1)
            connections[pin.group(1)] = re.sub(r"\s+", "", body[pin.end():close])
            at = close + 1
        if name.group(1) in found:
            raise InputError(f"{path}: {module} {name.group(1)} is instantiated twice")
        found[name.group(1)] = connections
    return found


def concatenation(expression):
    if not (expression.startswith("{") and expression.endswith("}")):
        return [expression]
    items = []
    depth = 0
    current = ""
    for character in expression[1:-1]:
        if character in "{(":
            depth += 1
        elif character in "})":
            depth -= 1
        if character == "," and depth == 0:
            items.append(current)
            current = ""
        else:
            current += character
    items.append(current)
    return items


# Returns the clamp that each slice output port feeds, the bit order of each
# clamp (least significant first, or None where an input is not a slice
# port), and the ports that the RTL leaves unclamped.
def read_rtl(path, slice_name, slice_outputs):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    slices = rtl_instances(text, slice_name, path)
    clamps = rtl_instances(text, CLAMP_MODULE, path)

    owner = {}
    for instance, connections in slices.items():
        for port in slice_outputs:
            if connections.get(port):
                owner[connections[port]] = (instance, port)

    feeds = {}
    order = {}
    for clamp, connections in clamps.items():
        items = concatenation(connections.get(CLAMP_DATA_PORT, ""))
        bits = []
        for item in reversed(items):
            if item not in owner:
                bits = None
                continue
            instance, port = owner[item]
            feeds[(instance, port)] = clamp
            if bits is not None:
                bits.extend((instance, port, index) for index in reversed(port_bits(slice_outputs[port])))
        order[clamp] = bits

    unclamped = {}
    for instance, connections in slices.items():
        for port in slice_outputs:
            if not connections.get(port):
                unclamped[(instance, port)] = f"{path}: {instance}.{port} is left open"
            elif (instance, port) not in feeds:
                unclamped[(instance, port)] = \
                    f"{path}: {instance}.{port} ({connections[port]}) is no input of a {CLAMP_MODULE}"
    return set(slices), feeds, order, unclamped


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = {}
        self.notes = []

    def fail(self, kind, text):
        self.failures.setdefault(kind, []).append(text)

    def print(self):
        for text in self.notes:
            print(f"CLAMP NOTE: {text}")
        for kind, texts in self.failures.items():
            for text in texts[:REPORT_LIMIT]:
                print(f"CLAMP FAIL: {text}")
            if len(texts) > REPORT_LIMIT:
                print(f"CLAMP FAIL: {len(texts) - REPORT_LIMIT} more {kind} not listed")


def net_text(top, key):
    count, labels = top.nets.get(key, [0, []])
    shown = ", ".join(labels) + (", ..." if count > len(labels) else "")
    return f"{display(key)} ({shown})"


def check(arguments):
    report = Report()
    slice_name, slice_outputs, slice_pins = read_slice_ports(arguments.slice)
    bits_per_slice = sum(len(port_bits(indices)) for indices in slice_outputs.values())
    domains, strategies = read_upf(arguments.upf)
    rtl_slices, feeds, order, rtl_unclamped = read_rtl(arguments.rtl, slice_name, slice_outputs)
    top = Top(arguments.netlist, arguments.top, slice_name, slice_outputs, slice_pins)

    if not top.slices:
        report.fail("slices", f"no {slice_name} instance in {arguments.netlist}")
    if not top.clamps:
        report.fail("clamps", f"no clamp instance (u_iso_clamp<k>.g_bit[<i>].u_and) in {arguments.netlist}")

    # Outputs left unclamped by the power intent or the RTL
    exempt = {}
    for instance in sorted(top.slices):
        if instance not in rtl_slices:
            report.fail("slices", f"{instance} is not instantiated in {arguments.rtl}")
        for port, indices in slice_outputs.items():
            for index in port_bits(indices):
                reason = upf_exemption(domains, strategies, arguments.upf, instance, port, index) \
                    or rtl_unclamped.get((instance, port))
                if reason:
                    exempt[(instance, port, index)] = reason
                    report.notes.append(f"{pin_label(instance, port, index)} is left unclamped, {reason}")

    # Clamp input nets
    clamp_of_net = {}
    for name in sorted(top.clamps):
        cell, wrapper, bit, key = top.clamps[name]
        if not CLAMP_CELL.match(cell):
            report.fail("clamp cells", f"{name} is a {cell}, not an AND2")
        if key is None:
            report.fail("clamp nets", f"{name} pin {CLAMP_PIN} is unconnected")
            continue
        clamp_of_net.setdefault(key, []).append(name)
        count, labels = top.nets[key]
        sources = top.sources.get(key, [])
        if count != 2:
            report.fail("clamp nets", f"{name} A net {net_text(top, key)} has {count} connections")
            continue
        if len(sources) != 1:
            report.fail("clamp nets", f"{name} A net {net_text(top, key)} has no slice output")
            continue
        source = sources[0]
        if wrapper not in order:
            report.fail("clamp nets", f"{name} belongs to no {CLAMP_MODULE} instance of {arguments.rtl}")
        elif order[wrapper] is None:
            if feeds.get(source[:2]) != wrapper:
                report.fail("clamp nets", f"{name} A net {net_text(top, key)} comes from a slice port "
                            f"that {arguments.rtl} does not clamp in {wrapper}")
        elif bit >= len(order[wrapper]) or order[wrapper][bit] != source:
            expected = pin_label(*order[wrapper][bit]) if bit < len(order[wrapper]) else "no slice output"
            report.fail("clamp nets", f"{name} A net {net_text(top, key)} comes from "
                        f"{pin_label(*source)}, where {arguments.rtl} gives {expected}")

    # Slice outputs
    for instance in sorted(top.slices):
        pins = top.slices[instance]
        for port, indices in slice_outputs.items():
            for index in port_bits(indices):
                if (instance, port, index) in exempt:
                    continue
                key = pins.get((port, index))
                label = pin_label(instance, port, index)
                if key is None:
                    report.fail("slice outputs", f"{label} is unconnected")
                elif key not in clamp_of_net:
                    report.fail("slice outputs", f"{label} reaches no clamp, net {net_text(top, key)}")

    # Clamp count
    total = bits_per_slice * len(top.slices)
    expected = total - len(exempt)
    if top.clamps and len(top.clamps) != expected:
        report.fail("count", f"{len(top.clamps)} clamps for {expected} clamped slice output bits "
                    f"({len(top.slices)} x {bits_per_slice} less {len(exempt)} unclamped)")

    report.print()
    if report.failures:
        return 1
    print(f"CLAMP PASS: {len(top.clamps)} clamps for {len(top.slices)} x {bits_per_slice} slice output bits "
          f"less {len(exempt)} unclamped (ports of {slice_name} declared in {arguments.slice}), "
          f"every A net joins exactly one slice output and its clamp")
    return 0


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Checks that every slice output reaches its own clamp directly.")
    parser.add_argument("netlist", help="gate-level netlist of the top")
    parser.add_argument("--slice", required=True, help="slice netlist, read for its port declaration")
    parser.add_argument("--upf", default=os.path.join(root, "upf", "txp_top.upf"))
    parser.add_argument("--rtl", default=os.path.join(root, "rtl", "txp_top.sv"))
    parser.add_argument("--top", default="txp_top", help="top module name")
    arguments = parser.parse_args()
    try:
        return check(arguments)
    except InputError as error:
        print(f"CLAMP FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
