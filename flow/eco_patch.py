"""Functional patch of a routed netlist towards a new synthesis, made where the change enters.

Both netlists are simulated with the same random values on their sources
(input ports, register outputs by register name, register file outputs).
An endpoint (register input, clock gate enable, register file input, output
port) whose value differs has changed. A signal of the new logic is a net of
the new netlist that is constant while the new registers hold all zeros or
all ones, one of which is their reset value and gives the old function: a
new register, or the multiplexer that selects one of its bits. For each
changed endpoint, the cheapest such signal is brought into the base at one
of these places, tried in this order:

- a whole base net, by one AND or OR gate;
- where the new netlist combines the signal in one gate with values that
  the base has, the base nets of those values, forced at the cells that
  reach only what that gate reaches, or one multiplexer on the output of
  the cell that reads them all;
- one base net that, while the signal is disabled, must carry what another
  base net carries, by one multiplexer;
- two base nets read by one cell.

Before that search, the directed entries of the change (--entries, a file
beside its patches) are applied: a base register whose new input is its old
input ORed with a term that no single net of the new synthesis carries, the
term being built from base nets and the new registers' outputs.

A place must make the endpoint equal to the new netlist, and no endpoint
that agreed may come to differ. Only endpoints that no place mends take
their fan-in cone from the new netlist. The result is a JSON patch that
flow/eco.tcl applies to the routed database.

The simulation selects the patch; equivalence of the patched netlist with the
RTL proves it.
"""

import argparse
import fnmatch
import gzip
import heapq
import json
import random
import re
import sys
from collections import defaultdict

import numpy

VECTORS = 8192
# the set that chooses the patch and sixteen that it has not seen
CHECK_SETS = 17
MASK = (1 << VECTORS) - 1


# liberty: pin directions and output functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*{", text):
            name = match.group(1)
            body = block_at(text, match.end() - 1)
            cells[name] = parse_cell(body)
    return cells


def block_at(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced liberty group")


def parse_cell(body):
    cell = {"inputs": [], "outputs": {}, "kind": "comb"}
    if re.search(r"\bff\s*\(", body):
        cell["kind"] = "ff"
    if re.search(r"clock_gating_integrated_cell", body):
        cell["kind"] = "icg"
    if re.search(r"\blatch\s*\(", body) and cell["kind"] == "comb":
        cell["kind"] = "latch"
    for match in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*{", body):
        direction = re.search(r"direction\s*:\s*\"?(\w+)", block_at(body, match.end() - 1))
        if direction and direction.group(1) == "output":
            cell["outputs"][match.group(1)] = None
        elif direction:
            cell["inputs"].append(match.group(1))
    for match in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*{", body):
        pin = match.group(1)
        group = block_at(body, match.end() - 1)
        group = re.sub(r"\n\s*(timing|internal_power|receiver_capacitance|output_current_\w+)\s*\(.*", "", group,
                       flags=re.S)
        direction = re.search(r"direction\s*:\s*\"?(\w+)", group)
        if not direction:
            continue
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", group)
        if direction.group(1) == "input":
            cell["inputs"].append(pin)
        elif direction.group(1) == "output":
            cell["outputs"][pin] = function.group(1) if function else None
    return cell


def compile_function(expression, inputs):
    # liberty boolean syntax to a python expression over integers of VECTORS bits: ~ binds tighter than & ^ |,
    # as ! does in liberty, and the mask is applied once at the end
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", expression)
    out = []
    previous = None
    for token in tokens:
        operand = re.match(r"[A-Za-z_01(!]", token)
        if operand and previous is not None and re.match(r"[\w\])']", previous):
            out.append("&")
        if token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "^":
            raise ValueError(f"function {expression}: exclusive or is not handled")
        elif token == "!":
            out.append("~")
        elif token == "'":
            raise ValueError(f"function {expression}: postfix not is not handled")
        elif token == "1":
            out.append("MASK")
        elif token == "0":
            out.append("0")
        elif token in ("(", ")"):
            out.append(token)
        else:
            if token not in inputs:
                raise ValueError(f"function {expression} names {token}")
            out.append(f"v[{inputs.index(token)}]")
        previous = token
    return eval("lambda v: (" + "".join(out) + ") & MASK", {"MASK": MASK})


# structural verilog
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*)\bendmodule", text, re.S)
    body = module.group(3)
    widths = {}
    directions = {}
    instances = {}
    for statement in split_statements(body):
        words = statement.split(None, 1)
        if not words:
            continue
        if words[0] in ("input", "output", "wire", "inout"):
            declared = re.match(r"(\w+)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.S)
            names = [name.strip() for name in declared.group(5).split(",")]
            for name in names:
                name = name.lstrip("\\")
                if declared.group(2):
                    high, low = int(declared.group(3)), int(declared.group(4))
                    widths[name] = (min(high, low), max(high, low))
                if declared.group(1) in ("input", "output"):
                    directions[name] = declared.group(1)
            continue
        if words[0] in ("assign",):
            raise ValueError(f"{path}: assign statements are not handled: {statement[:80]}")
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            raise ValueError(f"{path}: can't read statement {statement[:80]}")
        master, name, connections = instance.groups()
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\}|[^()])*?)\s*\)", connections):
            bits = net_bits(expression, widths)
            if not bits:
                continue
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
        instances[name.lstrip("\\")] = (master, pins)
    ports = []
    for name, direction in directions.items():
        if name in widths:
            low, high = widths[name]
            ports += [(f"{name}[{index}]", direction) for index in range(low, high + 1)]
        else:
            ports.append((name, direction))
    return instances, ports


def split_statements(body):
    statements, current = [], []
    for token in re.findall(r"\\\S+\s|[^;\\]+|\\|;", body):
        if token == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(token)
    return statements


def net_bits(expression, widths):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_concat(expression[1:-1]):
            bits += net_bits(part, widths)
        return bits
    if re.match(r"\d+'[bh]", expression):
        raise ValueError(f"constant connections are not handled: {expression}")
    name = expression.lstrip("\\").strip()
    if name in widths and not expression.startswith("\\"):
        low, high = widths[name]
        return [f"{name}[{index}]" for index in range(high, low - 1, -1)]
    return [name]


def split_concat(text):
    parts = re.findall(r"\\\S+|[^,\s][^,]*", text)
    return [part.strip() for part in parts if part.strip()]


class Design:
    def __init__(self, path, library):
        self.instances, self.ports = read_netlist(path)
        self.library = library
        self.index()

    def index(self):
        library = self.library
        self.order = None
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = library.get(master)
            if cell is None:
                raise ValueError(f"no liberty cell {master}")
            for pin, net in pins.items():
                base_pin = pin.split("[")[0]
                if base_pin in cell["outputs"] or pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports:
            if direction == "input":
                self.driver[port] = ("<port>", port)

    @staticmethod
    def register(name):
        return name.split("$")[0]

    def sources_and_endpoints(self):
        sources = {}
        endpoints = {}
        for name, (master, pins) in self.instances.items():
            cell = self.library[master]
            if cell["kind"] == "ff":
                key = ("reg", self.register(name))
                for pin in cell["outputs"]:
                    if pin in pins:
                        sources[pins[pin]] = (key, cell["outputs"][pin])
                if "D" in pins:
                    endpoints[key] = pins["D"]
            elif cell["kind"] == "icg":
                for pin in cell["outputs"]:
                    if pin in pins:
                        sources[pins[pin]] = (("clock", name), None)
                if "ENA" in pins:
                    endpoints[("icg", name)] = pins["ENA"]
            elif cell["kind"] == "latch":
                raise ValueError(f"latch {name} is not handled")
            elif not cell["outputs"] or any(function is None for function in cell["outputs"].values()):
                for pin, net in pins.items():
                    if pin.split("[")[0] in cell["outputs"]:
                        sources[net] = (("macro", name, pin), None)
                    else:
                        endpoints[("macro", name, pin)] = net
        for port, direction in self.ports:
            if direction == "input":
                sources[port] = (("port", port), None)
            else:
                endpoints[("port", port)] = port
        return sources, endpoints


def source_values(keys, seed):
    # buses get small values and sparse or dense bits in part of the vectors, so that decoders of one address or
    # count also see their match
    generator = numpy.random.default_rng(seed)
    groups = defaultdict(list)
    for key in keys:
        label = key[1] if key[0] in ("reg", "port") else "/".join(key[1:])
        bus = re.match(r"(.*)\[(\d+)\]$", label.split("$")[0])
        if bus:
            groups[bus.group(1)].append((int(bus.group(2)), key))
        else:
            groups[label].append((0, key))
    values = {}
    for group in sorted(groups):
        members = sorted(groups[group])
        width = max(index for index, _ in members) + 1
        mode = generator.integers(0, 4, VECTORS)
        small = generator.integers(0, width + 1, VECTORS)
        density = numpy.where(mode == 2, 1 / 16, numpy.where(mode == 3, 15 / 16, 0.5))
        for index, key in members:
            bits = generator.random(VECTORS) < density
            bits = numpy.where(mode == 1, bits & (small > index), bits)
            values[key] = int.from_bytes(numpy.packbits(bits, bitorder="little").tobytes(), "little")
    return values


def simulate(design, sources, values):
    signal = {}
    # a register's value is its state, so a QN output (IQN) carries the complement
    for net, (key, function) in sources.items():
        value = values[key]
        if function is not None and function.strip() == "IQN":
            value ^= MASK
        signal[net] = value
    compiled = {}
    if getattr(design, "order", None) is None:
        design.order = topological(design, sources)
    order = design.order
    for name in order:
        master, pins = design.instances[name]
        cell = design.library[master]
        for pin, function in cell["outputs"].items():
            if pin not in pins:
                continue
            key = (master, pin)
            if key not in compiled:
                compiled[key] = compile_function(function, cell["inputs"])
            inputs = []
            for input_pin in cell["inputs"]:
                net = pins.get(input_pin)
                if net is None:
                    raise ValueError(f"{name}/{input_pin} is unconnected")
                inputs.append(signal[net])
            signal[pins[pin]] = compiled[key](inputs)
    return signal


def topological(design, sources):
    ready = set(sources)
    order = []
    pending = {}
    waiting = defaultdict(list)
    for name, (master, pins) in design.instances.items():
        cell = design.library[master]
        if cell["kind"] != "comb" or not cell["outputs"] or any(f is None for f in cell["outputs"].values()):
            continue
        needed = {pins[pin] for pin in cell["inputs"] if pin in pins}
        missing = [net for net in needed if net not in ready]
        pending[name] = len(missing)
        for net in missing:
            waiting[net].append(name)
        if not missing:
            order.append(name)
    index = 0
    while index < len(order):
        name = order[index]
        index += 1
        master, pins = design.instances[name]
        for pin in design.library[master]["outputs"]:
            net = pins.get(pin)
            if net is None or net in ready:
                continue
            ready.add(net)
            for other in waiting.pop(net, []):
                pending[other] -= 1
                if pending[other] == 0:
                    order.append(other)
    stuck = [name for name, count in pending.items() if count > 0]
    if stuck:
        master, pins = design.instances[stuck[0]]
        waiting_on = [f"{net} (driven by {design.driver.get(net, ('nothing',))[0]})"
                      for net in pins.values() if net not in ready and net in waiting]
        raise ValueError(f"{len(stuck)} cells wait on undriven nets or loops, for example {stuck[0]} on "
                         + ", ".join(waiting_on))
    return order


def entropy_ok(value):
    ones = bin(value).count("1")
    return VECTORS // 64 <= ones <= VECTORS - VECTORS // 64


def is_buffer(cell, pin):
    return cell["kind"] == "comb" and len(cell["inputs"]) == 1 and cell["outputs"].get(pin, "").strip("() ") == "A"


class Patch:
    """Cells, nets and reconnections that turn the base into the new netlist, applied to a copy for checking."""

    def __init__(self, base, new, library, prefix, new_registers):
        self.base, self.new, self.library, self.prefix = base, new, library, prefix
        self.new_registers = new_registers
        self.cells = []
        self.nets = {}
        self.reconnect = []
        self.sequential_nets = {}
        self.copied = {}

    def mark(self):
        return len(self.cells), len(self.reconnect), dict(self.nets), dict(self.sequential_nets), dict(self.copied)

    def restore(self, mark):
        cells, reconnect, nets, sequential_nets, copied = mark
        del self.cells[cells:]
        del self.reconnect[reconnect:]
        self.nets, self.sequential_nets, self.copied = dict(nets), dict(sequential_nets), dict(copied)

    def net(self, label):
        name = f"{self.prefix}n{len(self.nets) + 1}"
        self.nets[name] = label
        return ["new", name]

    def sequential_output(self, name, pin):
        if (name, pin) not in self.sequential_nets:
            self.sequential_nets[(name, pin)] = self.net(f"{name}/{pin}")
        return self.sequential_nets[(name, pin)]

    def copy_gate(self, name, connections):
        master = self.new.instances[name][0]
        instance = self.prefix + re.sub(r"\W", "_", name).strip("_")
        copies = self.copied.get(instance, 0)
        self.copied[instance] = copies + 1
        if copies:
            instance += f"_{copies}"
        self.cells.append({"name": instance, "master": master, "from": name, "pins": connections})

    def applied(self, sources):
        # the base with this patch, as a design of its own, and its sources
        design = Design.__new__(Design)
        design.library = self.library
        design.ports = self.base.ports
        design.instances = {name: (master, dict(pins)) for name, (master, pins) in self.base.instances.items()}
        for cell in self.cells:
            design.instances[cell["name"]] = (cell["master"], {pin: ref[1] for pin, ref in cell["pins"].items()})
        for change in self.reconnect:
            if "inst" in change:
                design.instances[change["inst"]][1][change["pin"]] = change["net"][1]
        design.index()
        sources = dict(sources)
        for (name, pin), ref in self.sequential_nets.items():
            master = self.new.instances[name][0]
            cell = self.library[master]
            if cell["kind"] == "ff":
                sources[ref[1]] = (("reg", Design.register(name)), cell["outputs"][pin])
            else:
                sources[ref[1]] = (("clock", name), None)
        for port_change in self.reconnect:
            if "port" in port_change:
                design.endpoint_override = getattr(design, "endpoint_override", {})
                design.endpoint_override[port_change["port"]] = port_change["net"][1]
        return design, sources


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--ignore-port", nargs="*", default=[])
    parser.add_argument("--out")
    parser.add_argument("--tcl")
    parser.add_argument("--verify", help="check a patch written before instead of choosing one")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--entries", help="directed entries of the change, applied before the search")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    base = Design(args.base, library)
    new = Design(args.new, library)
    base_sources, base_endpoints = base.sources_and_endpoints()
    new_sources, new_endpoints = new.sources_and_endpoints()
    for endpoints in (base_endpoints, new_endpoints):
        for key in [key for key in endpoints if key[0] == "port" and
                    any(fnmatch.fnmatchcase(key[1], pattern) for pattern in args.ignore_port)]:
            del endpoints[key]

    base_keys = {key for key, _ in base_sources.values()}
    keys = base_keys | {key for key, _ in new_sources.values()}
    if args.verify:
        return verify(args, library, base, new, keys, base_sources, new_sources, base_endpoints, new_endpoints)
    if not args.out or not args.tcl:
        parser.error("--out and --tcl are needed to choose a patch")
    # the vectors choose the patch, and sixteen sets that it has not seen check it; a vector on which the check finds
    # a difference joins the choosing set, and the patch is chosen again
    values = source_values(sorted(keys, key=str), args.seed)
    used_slots = 0
    for refinement in range(1, 7):
        counterexamples = []
        base_signal = simulate(base, base_sources, values)
        new_signal = simulate(new, new_sources, values)

        added = sorted((key for key in new_endpoints if key not in base_endpoints), key=str)
        removed = sorted((key for key in base_endpoints if key not in new_endpoints), key=str)
        removed_registers = [key for key in removed if key[0] == "reg"]
        if removed_registers:
            print("eco_patch: registers without a counterpart in the new netlist:",
                  " ".join(key[1] for key in removed_registers))
            return 1
        changed_at_start = [key for key in sorted(new_endpoints, key=str)
                            if key in base_endpoints and new_signal[new_endpoints[key]] != base_signal[base_endpoints[key]]]

        new_sequential = {}
        for name, (master, pins) in new.instances.items():
            kind = library[master]["kind"]
            if kind == "ff" and ("reg", Design.register(name)) in added:
                new_sequential[name] = "reg"
            elif kind == "icg" and ("icg", name) in added:
                new_sequential[name] = "icg"

        # gates where the change enters, then copies of the new netlist's cones for the endpoints that no gate mends
        patch = Patch(base, new, library, args.prefix, new_sequential)
        directed = apply_entries(patch, args.entries, base_sources, new_sequential) if args.entries else []
        gates = entry_rounds(patch, base_sources, values, new, new_signal, new_sources, new_endpoints, base_endpoints,
                             changed_at_start, new_sequential, library)
        gate_cells = len(patch.cells)
        design, sources = patch.applied(base_sources)
        signal = simulate(design, sources, values)
        remaining = [key for key in sorted(new_endpoints, key=str) if key in base_endpoints
                     and signal[endpoint_net(design, base_endpoints, key)] != new_signal[new_endpoints[key]]]
        copier = Copier(patch, design, signal, new, new_signal, new_sources, new_sequential, library)
        copy_cones(patch, design, copier, remaining, new_endpoints)
        add_sequential(patch, copier, new, new_sources, new_sequential, library)

        # the patched base must now simulate equal to the new netlist at every endpoint, on the vectors that chose the
        # patch and on sixteen sets that it has not seen
        mismatched, counterexamples = check_patch(args, patch, keys, values, new_signal, base_sources, new_sources,
                                                  base_endpoints, new_endpoints)

        if not mismatched:
            break
        print(f"eco_patch: refinement {refinement}, {len(counterexamples)} vectors that found a difference join the set")
        for slot, (other, index) in enumerate(counterexamples, start=used_slots):
            for key in values:
                bit = other[key] >> index & 1
                values[key] = (values[key] & ~(1 << slot)) | (bit << slot)
        used_slots += len(counterexamples)

    masters = defaultdict(int)
    for cell in patch.cells:
        masters[cell["master"]] += 1
    result = {
        "base": args.base,
        "new": args.new,
        "vectors": VECTORS,
        "changed_endpoints": [list(key) for key in changed_at_start],
        "added_endpoints": [list(key) for key in added],
        "directed_entries": directed,
        "entry_gates": gates,
        "copied_endpoints": patch.copied_endpoints,
        "cells": patch.cells,
        "sequential": patch.sequential,
        "nets": sorted(patch.nets),
        "reconnect": patch.reconnect,
        "mismatched": [list(key) for key in mismatched],
    }
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1)
    write_tcl(args.tcl, result)
    print(f"eco_patch: {len(changed_at_start)} endpoints changed, {len(added)} added")
    directed_cells = sum(entry["cells"] for entry in directed)
    print(f"eco_patch: {len(directed)} registers take a directed entry with {directed_cells} cells")
    print(f"eco_patch: {len(gates)} base nets gated with {gate_cells - directed_cells} cells, {len(patch.copied_endpoints)} endpoints "
          f"take a copied cone with {len(patch.cells) - gate_cells} cells, {len(patch.sequential)} registers "
          f"and clock gates added, {len(patch.reconnect)} pins reconnected")
    for master in sorted(masters):
        print(f"eco_patch: {masters[master]:6d} {master}")
    for key in mismatched[:20]:
        print("eco_patch: still differs:", " ".join(str(part) for part in key))
    if mismatched:
        print(f"eco_patch: {len(mismatched)} endpoints still differ")
        return 1
    return 0


def patch_base_keys(patch):
    if not hasattr(patch, "base_keys"):
        patch.base_keys = {key for key, _ in patch.base.sources_and_endpoints()[0].values()}
    return patch.base_keys


def check_patch(args, patch, keys, values, new_signal, base_sources, new_sources, base_endpoints, new_endpoints):
    final, sources = patch.applied(base_sources)
    mismatched = []
    counterexamples = []
    # every other set holds the new registers at ones, the value that leaves the old function, as after reset
    added = [key for key in keys if key[0] == "reg" and key not in patch_base_keys(patch)]
    for seed in range(args.seed, args.seed + CHECK_SETS):
        trial_values = values if seed == args.seed else source_values(sorted(keys, key=str), seed)
        if (seed - args.seed) % 2 == 0 and seed != args.seed:
            for key in added:
                trial_values[key] = MASK
        failing = 0
        final_signal = simulate(final, sources, trial_values)
        reference_signal = new_signal if seed == args.seed else simulate(patch.new, new_sources, trial_values)
        for key in new_endpoints:
            if key in base_endpoints:
                difference = (final_signal[endpoint_net(final, base_endpoints, key)]
                              ^ reference_signal[new_endpoints[key]])
                failing |= difference
                if difference and key not in mismatched:
                    mismatched.append(key)
        for entry in patch.sequential:
            pin = "D" if entry["kind"] == "reg" else "ENA"
            difference = final_signal[entry["pins"][pin][1]] ^ reference_signal[patch.new.instances[entry["name"]][1][pin]]
            failing |= difference
            if difference and (entry["kind"], entry["name"]) not in mismatched:
                mismatched.append((entry["kind"], entry["name"]))
        if failing and seed != args.seed:
            counterexamples += [(trial_values, index) for index in range(VECTORS) if failing >> index & 1][:32]
    print(f"eco_patch: {len(mismatched)} endpoints differ on {CHECK_SETS} sets of vectors")
    return mismatched, counterexamples


def verify(args, library, base, new, keys, base_sources, new_sources, base_endpoints, new_endpoints):
    # a patch written before, checked against the netlists as they are now
    result = json.load(open(args.verify))
    patch = Patch(base, new, library, args.prefix, {})
    patch.cells = result["cells"]
    patch.reconnect = result["reconnect"]
    patch.sequential = result["sequential"]
    for entry in result["sequential"]:
        for pin, ref in entry["pins"].items():
            if pin in library[new.instances[entry["name"]][0]]["outputs"]:
                patch.sequential_nets[(entry["name"], pin)] = ref
    values = source_values(sorted(keys, key=str), args.seed)
    new_signal = simulate(new, new_sources, values)
    mismatched, _ = check_patch(args, patch, keys, values, new_signal, base_sources, new_sources, base_endpoints,
                                new_endpoints)
    for key in mismatched[:20]:
        print("eco_patch: differs:", " ".join(str(part) for part in key))
    if mismatched:
        print(f"eco_patch: FAIL verify, {len(mismatched)} endpoints of the patched base differ from the new netlist")
        return 1
    print(f"eco_patch: PASS verify, the patched base equals the new netlist on {CHECK_SETS} sets of vectors")
    return 0


def tcl_word(text):
    if re.search(r"[{}\\]", text):
        raise ValueError(f"name {text} can't be written as a Tcl word")
    return "{" + text + "}"


def write_tcl(path, result):
    # the patch as Tcl lists for flow/eco.tcl: references are {base NET} or {new NET}
    def ref(pair):
        return "{" + " ".join(tcl_word(part) for part in pair) + "}"

    def pins(mapping):
        return "{" + " ".join(f"{tcl_word(pin)} {ref(net)}" for pin, net in sorted(mapping.items())) + "}"

    with open(path, "w") as handle:
        handle.write("# generated by flow/eco_patch.py from the base and new netlists\n")
        handle.write("set eco_nets {\n" + "".join(f"    {tcl_word(net)}\n" for net in result["nets"]) + "}\n")
        handle.write("set eco_cells {\n")
        for cell in result["cells"]:
            handle.write(f"    {{{tcl_word(cell['name'])} {cell['master']} {pins(cell['pins'])}}}\n")
        handle.write("}\n")
        handle.write("set eco_sequential {\n")
        for entry in result["sequential"]:
            clock = " ".join(f"{kind} {ref(value) if isinstance(value, list) else tcl_word(value)}"
                             for kind, value in entry["clock"].items())
            handle.write(f"    {{{tcl_word(entry['name'])} {entry['master']} {entry['kind']} {pins(entry['pins'])} "
                         f"{{{clock}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_reconnect {\n")
        for change in result["reconnect"]:
            if "inst" not in change:
                raise ValueError(f"port {change['port']} can't be reconnected by the patch")
            handle.write(f"    {{{tcl_word(change['inst'])} {change['pin']} {ref(change['net'])}}}\n")
        handle.write("}\n")


def endpoint_net(design, endpoints, key):
    if key[0] == "reg":
        name = design.register_instance[key[1]] if hasattr(design, "register_instance") else None
    if key[0] == "port" and key[1] in getattr(design, "endpoint_override", {}):
        return design.endpoint_override[key[1]]
    if key[0] == "reg":
        return design.instances[register_instance(design, key[1])][1]["D"]
    if key[0] == "icg":
        return design.instances[key[1]][1]["ENA"]
    if key[0] == "macro":
        return design.instances[key[1]][1][key[2]]
    return endpoints[key]


def register_instance(design, register):
    if not hasattr(design, "registers"):
        design.registers = {Design.register(name): name for name, (master, _) in design.instances.items()
                            if design.library[master]["kind"] == "ff"}
    return design.registers[register]


def fan_in(design, nets, library):
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        name, pin = design.driver.get(net, (None, None))
        if name is None or name == "<port>":
            continue
        master, pins = design.instances[name]
        if library[master]["kind"] != "comb":
            continue
        stack += [pins[input_pin] for input_pin in library[master]["inputs"] if input_pin in pins]
    return seen


def value_index(design, signal, sources, library, source_nets, all_roots=False):
    # nets by value, each bundle of buffered copies represented by the net nearest its driver
    def representative(net):
        while True:
            name, pin = design.driver.get(net, (None, None))
            if name is None or name == "<port>":
                return net
            master, pins = design.instances[name]
            if not is_buffer(library[master], pin):
                return net
            upstream = pins[library[master]["inputs"][0]]
            if design.driver.get(upstream, (None,))[0] == "<port>":
                return net
            net = upstream

    by_value = {}
    every = defaultdict(set)
    for net in sorted(signal):
        if net in sources and sources[net][0][0] == "clock":
            continue
        root = representative(net)
        by_value.setdefault(signal[net], root)
        every[signal[net]].add(root)
    if all_roots:
        return by_value, every
    return by_value


def reference(net, prefix):
    return ["new", net] if net.startswith(prefix) else ["base", net]


GATES = {
    "and": ("AND2x2_ASAP7_75t_R", lambda x, side: x & side),
    "or": ("OR2x2_ASAP7_75t_R", lambda x, side: x | side),
    "and_not": ("AND2x2_ASAP7_75t_R", lambda x, side: x & (side ^ MASK)),
    "or_not": ("OR2x2_ASAP7_75t_R", lambda x, side: x | (side ^ MASK)),
}
SIDE_COST_LIMIT = 24
SIDE_CANDIDATES = 24
NET_CANDIDATES = 400
# a whole net is the likeliest entry, and a wide stage has thousands of nets in an endpoint's cone
NET_CANDIDATES_WHOLE = 4000


class Copier:
    """Nets of the new netlist as nets of the patched base: a base net of equal value, its inverse, a new register's
    output, or a copy of the driving gate."""

    def __init__(self, patch, design, signal, new, new_signal, new_sources, new_sequential, library):
        self.patch, self.new, self.new_signal, self.new_sources = patch, new, new_signal, new_sources
        self.new_sequential, self.library = new_sequential, library
        self.by_value = value_index(design, signal, {}, library, set())
        self.resolved = {}
        self.inverted = getattr(patch, "inverted", {})
        patch.inverted = self.inverted
        self.costs = {}

    def match(self, net):
        if isinstance(net, tuple):
            return "combined", net
        value = self.new_signal[net]
        driver = self.new.driver[net]
        if net in self.new_sources and driver[0] in self.new_sequential:
            return "register", driver
        if entropy_ok(value) and value in self.by_value:
            return "base", self.by_value[value]
        if entropy_ok(value) and value ^ MASK in self.by_value:
            return "inverse", self.by_value[value ^ MASK]
        if net in self.new_sources:
            raise ValueError(f"source {self.new_sources[net][0]} of the new netlist has no net in the base")
        return None, driver

    def cost(self, net):
        # gates that a copy of the net needs, each counted once, cut off past the limit
        return len(self.gates_for(net))

    def gates_for(self, net):
        if net in self.costs:
            return self.costs[net]
        self.costs[net] = frozenset(range(SIDE_COST_LIMIT + 1))
        kind, found = self.match(net)
        if kind == "combined" and net[0] == "not":
            gates = frozenset({net} | self.gates_for(net[1]))
        elif kind == "combined":
            gates = frozenset({net} | self.gates_for(net[1]) | self.gates_for(net[2]))
        elif kind in ("register", "base"):
            gates = frozenset()
        elif kind == "inverse":
            gates = frozenset() if found in self.inverted else frozenset([("inverse", found)])
        else:
            name, pin = found
            master, pins = self.new.instances[name]
            gates = {name}
            for input_pin in self.library[master]["inputs"]:
                gates |= self.gates_for(pins[input_pin])
                if len(gates) > SIDE_COST_LIMIT:
                    gates = set(range(SIDE_COST_LIMIT + 1))
                    break
            gates = frozenset(gates)
        self.costs[net] = gates
        return gates

    def reads_new_register(self, net):
        memo = self.__dict__.setdefault("reads_memo", {})
        if net not in memo:
            memo[net] = True
            kind, found = self.match(net)
            if kind in ("base", "inverse"):
                memo[net] = False
            elif kind is None:
                master, pins = self.new.instances[found[0]]
                memo[net] = any(self.reads_new_register(pins[pin]) for pin in self.library[master]["inputs"])
        return memo[net]

    def register_free_partners(self, register):
        # new nets that read no new register and meet the register, or its inverse, in one gate
        partners = []
        reached = [register]
        for net in reached:
            for name, _ in self.new.loads.get(net, ()):
                master, pins = self.new.instances[name]
                cell = self.library[master]
                if cell["kind"] != "comb":
                    continue
                if len(cell["inputs"]) == 1:
                    reached += [pins[pin] for pin in cell["outputs"] if pin in pins]
                    continue
                for pin in cell["inputs"]:
                    other = pins[pin]
                    if other in reached or other in partners or self.match(other)[0] is not None:
                        continue
                    if not self.reads_new_register(other) and self.cost(other) <= 8:
                        partners.append(other)
        return partners

    def support(self, net, seen=None):
        # the base nets that a copy of the net reads
        seen = set() if seen is None else seen
        if net in seen:
            return set()
        seen.add(net)
        kind, found = self.match(net)
        if kind == "combined":
            return set().union(*(self.support(part, seen) for part in net[1:]))
        if kind == "register":
            return set()
        if kind in ("base", "inverse"):
            return {found}
        master, pins = self.new.instances[found[0]]
        result = set()
        for input_pin in self.library[master]["inputs"]:
            result |= self.support(pins[input_pin], seen)
        return result

    def resolve(self, net):
        if net in self.resolved:
            return self.resolved[net]
        patch = self.patch
        kind, found = self.match(net)
        if kind == "combined" and net[0] == "not":
            output = patch.net(f"inverse of {net[1]}")
            patch.cells.append({"name": f"{patch.prefix}inv_{output[1]}", "master": "INVx1_ASAP7_75t_R",
                                "from": "inverter", "pins": {"A": self.resolve(net[1]), "Y": output}})
            result = output
        elif kind == "combined":
            operator, first, second = net
            output = patch.net(f"{operator} of {first} and {second}")
            patch.cells.append({"name": f"{patch.prefix}{operator}_{output[1]}", "master": GATES[operator][0],
                                "from": operator, "pins": {"A": self.resolve(first), "B": self.resolve(second),
                                                           "Y": output}})
            result = output
        elif kind == "register":
            result = patch.sequential_output(*found)
        elif kind == "base":
            result = reference(found, patch.prefix)
        elif kind == "inverse":
            if found not in self.inverted:
                output = patch.net(f"inverse of {found}")
                patch.cells.append({"name": f"{patch.prefix}inv{len(self.inverted)}", "master": "INVx1_ASAP7_75t_R",
                                    "from": "inverter", "pins": {"A": reference(found, patch.prefix), "Y": output}})
                self.inverted[found] = output
            result = self.inverted[found]
        else:
            name, pin = found
            master, pins = self.new.instances[name]
            output = patch.net(f"{name}/{pin}")
            self.resolved[net] = output
            connections = {pin: output}
            for input_pin in self.library[master]["inputs"]:
                connections[input_pin] = self.resolve(pins[input_pin])
            patch.copy_gate(name, connections)
            return output
        self.resolved[net] = result
        return result


def propagate(design, signal, position, net, value, compiled, within=None):
    # the nets that change downstream when one net takes another value, only inside a cone if one is given
    return apply_forcings(design, signal, position, [(net, None, None, value)], compiled, within=within)


def sibling_nets(new, side, copier, every, library):
    """Base nets of the values that the new netlist combines, in one gate, with a signal of its own logic: where the
    change enters, these are the nets to gate."""
    result = set()
    reached = [side]
    index = 0
    while index < len(reached):
        net = reached[index]
        index += 1
        for name, _ in new.loads.get(net, ()):
            master, pins = new.instances[name]
            cell = library[master]
            if cell["kind"] != "comb":
                continue
            inputs = [pins[input_pin] for input_pin in cell["inputs"]]
            if len(inputs) == 1:
                # through buffers and inverters
                reached += [pins[pin] for pin in cell["outputs"] if pin in pins]
                continue
            for input_net in inputs:
                kind, _ = copier.match(input_net)
                if kind in ("base", "inverse"):
                    value = copier.new_signal[input_net]
                    result.update(every.get(value, ()))
                    result.update(every.get(value ^ MASK, ()))
    return result


def search_gate(context, key, target, difference, cone, sides, copier, looped_by_side, siblings_of, every):
    """The cheapest signal of the new logic that mends an endpoint, and where it goes: one gate on a whole net that
    mends the endpoint alone, else gates on two nets where one cell reads them, which together mend it, else one
    gate on the pins of one cell that mends part of the difference. Nothing that agreed may come to differ."""
    design, signal, sources, position, compiled, endpoint_keys, reference_value, ports, new_endpoint_keys = context
    library = design.library
    levels = defaultdict(list)
    for side in sides:
        levels[copier.cost(side)].append(side)
    for cost in sorted(levels):
        for mode in ("net", "entry", "mux", "cell pair"):
            best = None
            tried = 0
            for side in levels[cost]:
                side_value = copier.new_signal[side]
                siblings = siblings_of(side)
                if side not in looped_by_side:
                    looped_by_side[side] = fan_in(design, copier.support(side), library)
                looped = looped_by_side[side]
                if mode == "mux":
                    found = multiplexer_candidates(design, signal, position, cone, target, key, reference_value,
                                                   side_value, difference, compiled, looped)
                elif mode == "entry":
                    found = entry_forcings(copier.new, side, copier, every, design, signal, position, cone, library,
                                           compiled, endpoint_keys, new_endpoint_keys)
                    found = [forcings for forcings in found if not any(net in looped for net, *_ in forcings)]
                else:
                    found = candidates(mode, design, signal, sources, position, ports, cone, looped, side_value,
                                       difference, siblings)
                for forcings in found:
                    tried += 1
                    if tried > (NET_CANDIDATES_WHOLE if mode == "net" else NET_CANDIDATES):
                        break
                    if mode in ("net", "entry", "mux", "cell pair"):
                        # the endpoint itself first, inside its own cone, and only then everything downstream
                        local = apply_forcings(design, signal, position, forcings, compiled, within=cone)
                        if local.get(target, signal[target]) != reference_value[key]:
                            continue
                    changed = apply_forcings(design, signal, position, forcings, compiled)
                    fixed, gain, harm = judge(changed, signal, endpoint_keys, reference_value)
                    if harm or gain <= 0:
                        continue
                    net = forcings[0][0]
                    score = (fixed, gain, -len(forcings), position.get(design.driver.get(net, ("",))[0], -1))
                    if best is None or score > best[0]:
                        best = (score, side, [(net, loads, kind) for net, loads, kind, _ in forcings], changed, mode)
            if best is not None:
                if mode == "entry":
                    best = as_multiplexer(best, design, signal, position, compiled, copier)
                if mode == "net":
                    best = with_partner(best, design, signal, position, compiled, endpoint_keys, reference_value,
                                        copier)
                return best
    return None


def judge(changed, signal, endpoint_keys, reference_value):
    """Endpoints mended, vectors gained, and vectors where an endpoint that agreed comes to differ. An endpoint that
    differs, and that other places also feed, may differ elsewhere until they are gated too."""
    fixed = 0
    gain = 0
    harm = 0
    for changed_net, changed_value in changed.items():
        for endpoint in endpoint_keys.get(changed_net, ()):
            before = signal[changed_net] ^ reference_value[endpoint]
            after = changed_value ^ reference_value[endpoint]
            if not before:
                harm |= after
            gain += before.bit_count() - after.bit_count()
            fixed += before != 0 and after == 0
    return fixed, gain, harm


def with_partner(best, design, signal, position, compiled, endpoint_keys, reference_value, copier):
    """A net that mends most of the endpoints may share the cells that read it with a net that carries the rest of
    the change (synthesis split one term in two): both gated alike, where that mends more."""
    score, side, forcings, changed, mode = best
    net, _, kind = forcings[0]
    side_value = copier.new_signal[side]
    # a partner is read only by cells that also read the net
    cells = {load for load, _ in design.loads.get(net, ()) if load in position}
    partners = set()
    for load in cells:
        master, pins = design.instances[load]
        for pin in design.library[master]["inputs"]:
            other = pins[pin]
            if other != net and other in signal and all(name in cells for name, _ in design.loads.get(other, ())):
                partners.add(other)
    for other in sorted(partners):
        pair = [(net, None, kind, GATES[kind][1](signal[net], side_value)),
                (other, None, kind, GATES[kind][1](signal[other], side_value))]
        result = apply_forcings(design, signal, position, pair, compiled)
        fixed, gain, harm = judge(result, signal, endpoint_keys, reference_value)
        if not harm and fixed > score[0]:
            score = (fixed, gain, -2, score[3])
            best = (score, side, [(net, None, kind), (other, None, kind)], result, mode)
    return best


def as_multiplexer(best, design, signal, position, compiled, copier):
    """Entry forcings that all land on the pins of one cell, whose output then equals a base net while the signal is
    disabled, are one gate on that output: the base net while disabled, the old output while enabled."""
    score, side, forcings, changed, mode = best
    cells = {load for _, loads, _ in forcings for load, _ in (loads or [(None, None)])}
    if len(cells) != 1 or None in cells:
        return best
    cell = cells.pop()
    outputs = design.outputs[cell]
    if len(outputs) != 1:
        return best
    output = outputs[0]
    side_value = copier.new_signal[side]
    # the cell's output with the signal disabled in every vector
    kinds = {kind for _, _, kind in forcings}
    disabled_level = 1 if kinds <= {"or", "and_not"} else 0 if kinds <= {"or_not", "and"} else None
    if disabled_level is None:
        return best
    held = dict(signal)
    held[side] = MASK if disabled_level else 0
    every_disabled = []
    for net, loads, kind in forcings:
        every_disabled.append((net, loads, kind, GATES[kind][1](signal[net], held[side])))
    forced = apply_forcings(design, signal, position, every_disabled, compiled, within={output})
    value = forced.get(output, signal[output])
    for candidate, inverted in ((value, False), (value ^ MASK, True)):
        base_net = copier.by_value.get(candidate)
        if base_net is not None and base_net != output and not inverted:
            kind = "mux_high" if disabled_level else "mux_low"
            return score, side, [(output, None, (kind, base_net))], changed, mode
    return best





def candidates(mode, design, signal, sources, position, ports, cone, looped, side_value, difference, siblings):
    # each candidate is a list of (net, load pins or None for every load, gate kind, value the loads then see)
    choices = []
    for net in sorted(cone):
        if net in looped or ports.get(net) == "output" or net not in signal:
            continue
        if mode != "net" and net not in siblings:
            continue
        if net in sources and sources[net][0][0] == "clock":
            continue
        old = signal[net]
        for kind, (_, function) in GATES.items():
            value = function(old, side_value)
            delta = value ^ old
            if delta and delta & difference:
                choices.append((net, kind, value, delta))
    if mode == "net":
        for net, kind, value, delta in choices:
            if not difference & ~delta:
                yield [(net, None, kind, value)]
        return
    if mode == "cone loads":
        for net, kind, value, delta in choices:
            loads = [(load, pin) for load, pin in design.loads.get(net, ())
                     if load in position and not cone.isdisjoint(design.outputs[load])]
            if loads and len(loads) < len(design.loads.get(net, ())):
                yield [(net, loads, kind, value)]
        return
    by_cell = defaultdict(list)
    for net, kind, value, delta in choices:
        cells = defaultdict(list)
        for load, pin in design.loads.get(net, ()):
            if load in position and not cone.isdisjoint(design.outputs[load]):
                cells[load].append((load, pin))
        if len(cells) < 2 and mode == "cell":
            continue
        for load, pins in cells.items():
            by_cell[load].append((net, pins, kind, value, delta))
    for load in sorted(by_cell):
        entries = by_cell[load]
        if mode == "cell":
            for net, pins, kind, value, delta in entries:
                yield [(net, pins, kind, value)]
            continue
        for first in range(len(entries)):
            for second in range(first + 1, len(entries)):
                net_a, pins_a, kind_a, value_a, delta_a = entries[first]
                net_b, pins_b, kind_b, value_b, delta_b = entries[second]
                if net_a == net_b or difference & ~(delta_a | delta_b):
                    continue
                yield [(net_a, pins_a, kind_a, value_a), (net_b, pins_b, kind_b, value_b)]


def apply_forcings(design, signal, position, forcings, compiled, within=None):
    # forcings on whole nets or on the pins that read them, propagated together
    nets = {}
    pins_forced = {}
    for net, loads, kind, value in forcings:
        if loads is None:
            nets[net] = value
        else:
            for load, pin in loads:
                pins_forced[(load, pin)] = value
    library = design.library
    changed = dict(nets)
    heap = []
    queued = set()

    def enqueue(name):
        if name in position and name not in queued:
            if within is not None and within.isdisjoint(design.outputs[name]):
                return
            queued.add(name)
            heapq.heappush(heap, (position[name], name))

    for net in nets:
        for load, _ in design.loads.get(net, ()):
            enqueue(load)
    for load, _ in pins_forced:
        enqueue(load)
    while heap:
        _, name = heapq.heappop(heap)
        master, pins = design.instances[name]
        cell = library[master]
        inputs = [pins_forced.get((name, pin), changed.get(pins[pin], signal.get(pins[pin]))) for pin in cell["inputs"]]
        for pin, function in cell["outputs"].items():
            output = pins.get(pin)
            if output is None:
                continue
            key = (master, pin)
            if key not in compiled:
                compiled[key] = compile_function(function, cell["inputs"])
            result = compiled[key](inputs)
            if result != changed.get(output, signal[output]):
                changed[output] = result
                for load, _ in design.loads.get(output, ()):
                    enqueue(load)
    return changed


def endpoint_reach(design, name, endpoint_keys):
    """The endpoints that a cell's outputs reach through logic, kept on the design."""
    memo = design.__dict__.setdefault("reach", {})
    if name in memo:
        return memo[name]
    stack = [(name, False)]
    while stack:
        cell, expanded = stack.pop()
        if cell in memo:
            continue
        master, pins = design.instances[cell]
        outputs = [pins[pin] for pin in design.library[master]["outputs"] if pin in pins]
        loads = [load for net in outputs for load, _ in design.loads.get(net, ())
                 if design.library[design.instances[load][0]]["kind"] == "comb"]
        if not expanded:
            stack.append((cell, True))
            stack += [(load, False) for load in loads if load not in memo]
            continue
        reached = set()
        for net in outputs:
            reached.update(endpoint_keys.get(net, ()))
        for load in loads:
            reached |= memo.get(load, set())
        memo[cell] = frozenset(reached)
    return memo[name]


def multiplexer_candidates(design, signal, position, cone, target, key, reference_value, side_value, difference,
                           compiled, looped):
    """A base net that, while the signal is disabled, must carry what another base net of the cone carries: the
    endpoint's value with the net held at zeros and at ones tells which value each disabled vector needs."""
    reference = reference_value[key]
    found = 0
    for level in (0, 1):
        disabled = side_value if level else side_value ^ MASK
        if difference & ~disabled:
            continue
        ordered = sorted((net for net in cone if net in signal and net not in looped),
                         key=lambda net: -position.get(design.driver.get(net, ("",))[0], -1))
        for net in ordered:
            results = []
            for held in (0, MASK):
                changed = apply_forcings(design, signal, position, [(net, None, None, held)], compiled, within=cone)
                results.append(changed.get(target, signal[target]) ^ reference ^ MASK)
            agree_low, agree_high = results
            if disabled & ~(agree_low | agree_high):
                continue
            must_high = disabled & agree_high & ~agree_low
            must_low = disabled & agree_low & ~agree_high
            # too few vectors that decide would let a net match by chance
            if (must_high | must_low).bit_count() < VECTORS // 16:
                continue
            limit = position.get(design.driver.get(net, ("",))[0], -1)
            for other in ordered:
                if other == net or position.get(design.driver.get(other, ("",))[0], -1) >= limit:
                    continue
                value = signal[other]
                if value & must_low or ~value & must_high:
                    continue
                merged = (signal[net] & ~disabled) | (value & disabled)
                kind = ("mux_high" if level else "mux_low", other)
                yield [(net, None, kind, merged)]
                found += 1
                if found >= 16:
                    return


def entry_forcings(new, side, copier, every, design, signal, position, cone, library, compiled, endpoint_keys,
                   new_endpoint_keys):
    """Where the new netlist combines its own signal with values that the base has: for each such gate, the values
    of those inputs that give the gate, with the signal enabled, the output that it has with the signal disabled.
    Forcing the base's nets of those values to them, while the signal is disabled, brings the change in."""
    results = []
    reached = [(side, 0)]
    index = 0
    while index < len(reached) and len(reached) < 64:
        net, inverted = reached[index]
        index += 1
        for name, load_pin in new.loads.get(net, ()):
            master, pins = new.instances[name]
            cell = library[master]
            if cell["kind"] != "comb" or len(cell["outputs"]) != 1:
                continue
            output_pin, function = next(iter(cell["outputs"].items()))
            inputs = cell["inputs"]
            if len(inputs) == 1:
                flips = compile_function(function, inputs)([0]) != 0
                reached.append((pins[output_pin], inverted ^ flips))
                continue
            evaluate = compile_function(function, inputs)
            # a base cell may take a forced value only where all it reaches is what this gate reaches
            affected = endpoint_reach(new, name, new_endpoint_keys)
            side_pins = [pin for pin in inputs if pins[pin] == net]
            others = [pin for pin in inputs if pins[pin] != net]
            kinds = {pin: copier.match(pins[pin])[0] for pin in others}
            if len(others) > 4 or any(kind not in ("base", "inverse", None) for kind in kinds.values()):
                continue

            def evaluated(assignment, side_level):
                levels = dict(assignment)
                for pin in side_pins:
                    levels[pin] = MASK if side_level else 0
                return evaluate([levels[pin] for pin in inputs])

            for disabled in (0, 1):
                outputs = {evaluated({pin: MASK if bits >> number & 1 else 0 for number, pin in enumerate(others)},
                                     disabled) for bits in range(1 << len(others))}
                if len(outputs) != 1:
                    continue
                constant = outputs.pop()
                side_disabled = disabled ^ inverted
                targets = []
                if all(kind in ("base", "inverse") for kind in kinds.values()):
                    # the inputs that the base has, at values that give the disabled output while enabled
                    for bits in range(1 << len(others)):
                        assignment = {pin: MASK if bits >> number & 1 else 0 for number, pin in enumerate(others)}
                        if evaluated(assignment, 1 - disabled) == constant:
                            targets.append([(copier.new_signal[pins[pin]], 1 if assignment[pin] else 0)
                                            for pin in others])
                # or the gate's own output while enabled, where the base has a net of that value
                enabled = evaluated({pin: copier.new_signal[pins[pin]] for pin in others}, 1 - disabled)
                targets.append([(enabled, 1 if constant else 0)])
                for target in targets:
                    forcings = []
                    for value, level in target:
                        for base_net, base_level in [(net_, level) for net_ in every.get(value, ())] + \
                                [(net_, 1 - level) for net_ in every.get(value ^ MASK, ())]:
                            if base_net not in cone:
                                continue
                            loads = [(load, load_pin_) for load, load_pin_ in design.loads.get(base_net, ())
                                     if load in position and not cone.isdisjoint(design.outputs[load])
                                     and endpoint_reach(design, load, endpoint_keys) <= affected]
                            if not loads:
                                continue
                            if base_level == 0:
                                kind = "and" if side_disabled == 0 else "and_not"
                            else:
                                kind = "or" if side_disabled == 1 else "or_not"
                            forced = GATES[kind][1](signal[base_net], copier.new_signal[side])
                            whole = len(loads) == len(design.loads.get(base_net, ()))
                            forcings.append((base_net, None if whole else loads, kind, forced))
                    if forcings:
                        results.append(forcings)
    return results


def entry_rounds(patch, base_sources, values, new, new_signal, new_sources, new_endpoints, base_endpoints,
                 changed_at_start, new_sequential, library):
    # the new netlist with every new register at zeros, and at ones
    added = [key for key in {key for key, _ in new_sources.values()} if key[0] == "reg"
             and key not in {key for key, _ in base_sources.values()}]
    neutral_signals = []
    for level in (0, MASK):
        held = dict(values)
        for key in added:
            held[key] = level
        neutral_signals.append(simulate(new, new_sources, held))
    """Gates on the base nets where the change enters: each round finds, for every endpoint that still differs, the
    base net in its fan-in cone that, combined by one gate with a signal of the new logic, makes every endpoint
    downstream equal to the new netlist and disturbs none; gates whose effects do not overlap go in together."""
    compiled = {}
    ports = dict(patch.base.ports)
    common = [key for key in new_endpoints if key in base_endpoints]
    new_endpoint_keys = defaultdict(list)
    for key in common:
        new_endpoint_keys[new_endpoints[key]].append(key)
    gates = []
    inverted_sides = {}
    cone_size = {}
    for round_number in range(1, 13):
        design, sources = patch.applied(base_sources)
        signal = simulate(design, sources, values)
        position = {name: index for index, name in enumerate(design.order)}
        design.outputs = {name: [pins[pin] for pin in library[master]["outputs"] if pin in pins]
                          for name, (master, pins) in design.instances.items()}
        endpoint_keys = defaultdict(list)
        for key in common:
            endpoint_keys[endpoint_net(design, base_endpoints, key)].append(key)
        reference_value = {key: new_signal[new_endpoints[key]] for key in common}
        # every endpoint that differs now, also one that gates chosen together in the last round disturbed
        differing = [key for key in common
                     if signal[endpoint_net(design, base_endpoints, key)] != reference_value[key]]
        if not differing:
            break
        # endpoints with the smallest cones first, so that an endpoint that gathers many others (a clock gate's
        # enable, say) is mended by their gates rather than by its own
        differing.sort(key=lambda key: (cone_size.setdefault(key, len(fan_in(new, [new_endpoints[key]], library))),
                                        str(key)))
        copier = Copier(patch, design, signal, new, new_signal, new_sources, new_sequential, library)
        _, every = value_index(design, signal, sources, library, set(), all_roots=True)
        claimed_nets = set()
        claimed_endpoints = set()
        chosen = []
        looped_by_side = {}
        for count, key in enumerate(differing):
            if count % 200 == 0:
                print(f"eco_patch: entry round {round_number}, endpoint {count} of {len(differing)}, "
                      f"{len(chosen)} gates chosen", flush=True)
            if key in claimed_endpoints:
                continue
            target = endpoint_net(design, base_endpoints, key)
            difference = signal[target] ^ reference_value[key]

            # signals of the new logic that the endpoint reads in the new netlist, cheapest first
            sides = []
            new_cone = fan_in(new, [new_endpoints[key]], library)
            # a change that reads no new register (a new address decode, say) has its own new nets as signals
            decode_only = not any(copier.match(net)[0] == "register" for net in new_cone)
            for net in new_cone:
                kind, _ = copier.match(net)
                if kind is None or kind == "register":
                    cost = copier.cost(net)
                    if cost <= SIDE_COST_LIMIT:
                        sides.append((cost, net))
            # a signal of the new logic is one that is constant while the new registers hold one value in all
            # their bits, one of which (their reset value) gives the old function; one net for each value, either
            # polarity, cheapest first
            seen_values = set()
            unique = []
            for cost, net in sorted(sides):
                if not decode_only and not any(neutral[net] in (0, MASK) for neutral in neutral_signals):
                    continue
                value = new_signal[net]
                if value in seen_values or value ^ MASK in seen_values:
                    continue
                seen_values.add(value)
                unique.append(net)
            sides = unique[:SIDE_CANDIDATES]

            # two such signals that the new netlist merges into one gate with base values may be constant only
            # together (the halves of a multiplexer): their combination is a signal too; so is a new register with
            # the new decode that the new netlist combines it with (a read of the new register, say)
            combined = []

            def combine(pair, constant_in):
                operator, first, second = pair
                value = GATES[operator][1](new_signal[first], new_signal[second])
                levels = [GATES[operator][1](neutral[first], neutral[second]) for neutral in neutral_signals]
                if value in seen_values or value ^ MASK in seen_values or not entropy_ok(value):
                    return
                if constant_in(level in (0, MASK) for level in levels) and copier.cost(pair) <= SIDE_COST_LIMIT:
                    new_signal[pair] = value
                    for neutral, level in zip(neutral_signals, levels):
                        neutral[pair] = level
                    seen_values.add(value)
                    combined.append(pair)

            for register in [net for net in sides if copier.cost(net) == 0][:8]:
                inverse = ("not", register)
                new_signal[inverse] = new_signal[register] ^ MASK
                for neutral in neutral_signals:
                    neutral[inverse] = neutral[register] ^ MASK
                for partner in copier.register_free_partners(register):
                    for operator, first in (("and", register), ("or", register), ("and", inverse), ("or", inverse)):
                        combine((operator, first, partner), any)
            partial = sides[:2] + [net for net in sides[2:] if copier.cost(net) > 0][-6:]
            for first in range(len(partial)):
                for second in range(first + 1, len(partial)):
                    for operator in ("and", "or"):
                        combine((operator, partial[first], partial[second]), all)
            sides += combined
            if not sides:
                continue

            cone = fan_in(design, [target], library)
            context = (design, signal, sources, position, compiled, endpoint_keys, reference_value, ports,
                       new_endpoint_keys)
            best = search_gate(context, key, target, difference, cone, sides, copier, looped_by_side,
                               lambda side: sibling_nets(new, side, copier, every, library), every)
            if best is None:
                continue
            score, side, forcings, changed, mode = best
            # a place that another chosen in this round also gates waits for the next round; effects that meet
            # further down are judged again there
            forced = set()
            for net, loads, _ in forcings:
                forced.update(design.loads[net] if loads is None else loads)
            if claimed_nets & forced:
                continue
            claimed_nets |= forced
            for changed_net in changed:
                claimed_endpoints.update(endpoint_keys.get(changed_net, ()))
            chosen.append((side, forcings, score, mode))

        if not chosen:
            break
        for side, forcings, score, mode in chosen:
            side_ref = copier.resolve(side)
            for net, loads, kind in forcings:
                loads = list(design.loads[net]) if loads is None else loads
                source = side_ref
                if isinstance(kind, tuple):
                    # the old output while the signal is enabled, a base net while it is disabled
                    multiplexer, other = kind
                    if side not in inverted_sides:
                        inverse = patch.net(f"inverse of {side}")
                        patch.cells.append({"name": f"{patch.prefix}inv_{inverse[1]}", "master": "INVx1_ASAP7_75t_R",
                                            "from": "inverter", "pins": {"A": side_ref, "Y": inverse}})
                        inverted_sides[side] = inverse
                    enabled, disabled = ((inverted_sides[side], side_ref) if multiplexer == "mux_high"
                                         else (side_ref, inverted_sides[side]))
                    output = patch.net(f"{multiplexer} of {net} and {other} by {side}")
                    patch.cells.append({"name": f"{patch.prefix}mux_{output[1]}", "master": "AO22x1_ASAP7_75t_R",
                                        "from": multiplexer, "pins": {"A1": reference(net, patch.prefix), "A2": enabled,
                                                                      "B1": reference(other, patch.prefix),
                                                                      "B2": disabled, "Y": output}})
                    for load, load_pin in loads:
                        patch.reconnect.append({"inst": load, "pin": load_pin, "net": output})
                    gates.append({"net": net, "loads": None, "side": side, "kind": multiplexer, "other": other,
                                  "mode": mode, "endpoints_fixed": score[0]})
                    continue
                if kind.endswith("_not"):
                    if side not in inverted_sides:
                        inverse = patch.net(f"inverse of {side}")
                        patch.cells.append({"name": f"{patch.prefix}inv_{inverse[1]}", "master": "INVx1_ASAP7_75t_R",
                                            "from": "inverter", "pins": {"A": side_ref, "Y": inverse}})
                        inverted_sides[side] = inverse
                    source = inverted_sides[side]
                output = patch.net(f"{kind} of {net} and {side}")
                patch.cells.append({"name": f"{patch.prefix}gate_{output[1]}", "master": GATES[kind][0], "from": kind,
                                    "pins": {"A": reference(net, patch.prefix), "B": source, "Y": output}})
                for load, load_pin in loads:
                    patch.reconnect.append({"inst": load, "pin": load_pin, "net": output})
                gates.append({"net": net, "loads": None if mode == "net" else [list(load) for load in loads],
                              "side": side, "kind": kind, "mode": mode, "endpoints_fixed": score[0]})
        print(f"eco_patch: entry round {round_number}, {len(chosen)} places gated, "
              f"{len(differing)} endpoints differed before it")
    return gates


# directed entries: one line each, "or REGISTER = LITERAL & LITERAL ... [for VAR in LOW..HIGH]", where a literal is a
# register (by its name, base or new), an input port, or a bus of registers compared with a constant
# (NAME[HIGH:LOW] == VALUE), and ~ negates a register or port; {VAR} in the line takes each index of the range
ENTRY_LINE = re.compile(r"^or\s+(\S+)\s*=\s*(.+?)(?:\s+for\s+(\w+)\s+in\s+(\d+)\.\.(\d+))?$")
ENTRY_BUS = re.compile(r"^(\S+)\[(\d+):(\d+)\]\s*==\s*(0x[0-9a-fA-F]+|\d+)$")
ENTRY_AND = {2: "AND2x2_ASAP7_75t_R", 3: "AND3x1_ASAP7_75t_R", 4: "AND4x1_ASAP7_75t_R"}
ENTRY_NOR = {2: "NOR2x1_ASAP7_75t_R", 3: "NOR3x1_ASAP7_75t_R"}


def read_entries(path):
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            match = ENTRY_LINE.match(line)
            if not match:
                raise ValueError(f"{path}:{number}: can't read the entry: {line}")
            register, term, variable, low, high = match.groups()
            for index in (range(int(low), int(high) + 1) if variable else [None]):
                def fill(text):
                    return text.replace("{" + variable + "}", str(index)) if variable else text
                literals = [part.strip() for part in term.split("&")]
                entries.append({"line": number, "register": fill(register),
                                 "common": [text for text in literals if not variable or "{" + variable + "}" not in text],
                                 "own": [fill(text) for text in literals if variable and "{" + variable + "}" in text]})
    return entries


def apply_entries(patch, path, base_sources, new_sequential):
    """Each entry's register takes OR(its old input, AND(literals)); literals shared by the lines of one range are
    ANDed once."""
    library = patch.library
    by_register = {}
    for net, (key, function) in base_sources.items():
        if key[0] in ("reg", "port"):
            by_register.setdefault(key[1], []).append((net, function))
    new_by_register = {Design.register(name): name for name, kind in new_sequential.items() if kind == "reg"}

    def source(name, text):
        # a net that carries the register or port, and whether it carries its complement
        if name in by_register:
            net, function = sorted(by_register[name], key=lambda item: (item[1] or "").strip() == "IQN")[0]
            inverse = function is not None and function.strip() == "IQN"
            # an input port that reaches its loads through one buffer is taken behind it
            loads = patch.base.loads.get(net, [])
            if function is None and len(loads) == 1:
                load, pin = loads[0]
                master, pins = patch.base.instances[load]
                outputs = list(library[master]["outputs"])
                if len(outputs) == 1 and is_buffer(library[master], outputs[0]):
                    net = pins[outputs[0]]
            return reference(net, patch.prefix), inverse
        if name in new_by_register:
            instance = new_by_register[name]
            master = patch.new.instances[instance][0]
            (pin, function), = library[master]["outputs"].items()
            return patch.sequential_output(instance, pin), function.strip() == "IQN"
        raise ValueError(f"entries: {text}: {name} is neither a register nor an input port of the base, nor a new register")

    def literals(text):
        # (reference, carries the complement of the literal)
        bus = ENTRY_BUS.match(text)
        if bus:
            name, high, low, value = bus.group(1), int(bus.group(2)), int(bus.group(3)), int(bus.group(4), 0)
            if value >> (high - low + 1):
                raise ValueError(f"entries: {text}: the constant is wider than the bus")
            result = []
            for bit in range(low, high + 1):
                ref, inverse = source(f"{name}[{bit}]", text)
                result.append((ref, inverse ^ (not value >> (bit - low) & 1)))
            return result
        negate = text.startswith("~")
        name = text.lstrip("~").strip()
        ref, inverse = source(name, text)
        return [(ref, inverse ^ negate)]

    def gate(master, inputs, label):
        output = patch.net(label)
        pins = dict(zip("ABCD", inputs)) if len(inputs) > 1 or master.startswith("INV") else {"A": inputs[0]}
        pins["Y"] = output
        patch.cells.append({"name": f"{patch.prefix}entry_{output[1]}", "master": master, "from": label, "pins": pins})
        return output

    def positives(items, label):
        # every literal as a net that carries it: complements by NOR of up to three, or one inverter
        result = [ref for ref, inverse in items if not inverse]
        complements = [ref for ref, inverse in items if inverse]
        while complements:
            group, complements = complements[:3], complements[3:]
            if len(group) == 1:
                result.append(gate("INVx1_ASAP7_75t_R", group, label))
            else:
                result.append(gate(ENTRY_NOR[len(group)], group, label))
        return result

    def and_down(nets, label, keep):
        # AND trees until at most keep nets are left
        while len(nets) > keep:
            group = nets[:4] if len(nets) - keep >= 3 else nets[:len(nets) - keep + 1]
            nets = nets[len(group):] + [gate(ENTRY_AND[len(group)], group, label)]
        return nets

    applied = []
    common_nets = {}
    for entry in read_entries(path):
        label = f"entry line {entry['line']}"
        key = (entry["line"], tuple(entry["common"]))
        if key not in common_nets:
            items = [item for text in entry["common"] for item in literals(text)]
            common_nets[key] = and_down(positives(items, label), label, 1)
        cells_before = len(patch.cells)
        terms = common_nets[key] + positives([item for text in entry["own"] for item in literals(text)], label)
        terms = and_down(terms, label, 2)
        instance = register_instance(patch.base, entry["register"])
        old = patch.base.instances[instance][1]["D"]
        if len(terms) == 2:
            output = patch.net(label)
            patch.cells.append({"name": f"{patch.prefix}entry_{output[1]}", "master": "AO21x1_ASAP7_75t_R",
                                "from": label, "pins": {"A1": terms[0], "A2": terms[1],
                                                        "B": reference(old, patch.prefix), "Y": output}})
        else:
            output = gate("OR2x2_ASAP7_75t_R", [terms[0], reference(old, patch.prefix)], label)
        patch.reconnect.append({"inst": instance, "pin": "D", "net": output, "endpoint": ["reg", entry["register"]]})
        applied.append({"register": entry["register"], "line": entry["line"], "cells": len(patch.cells) - cells_before})
    shared = sum(1 for cell in patch.cells if cell["from"].startswith("entry line")) - sum(e["cells"] for e in applied)
    if applied:
        applied[0]["cells"] += shared
    return applied


def copy_cones(patch, design, copier, endpoints, new_endpoints):
    for key in endpoints:
        target = copier.resolve(new_endpoints[key])
        if key[0] == "reg":
            patch.reconnect.append({"inst": register_instance(design, key[1]), "pin": "D", "net": target,
                                    "endpoint": list(key)})
        elif key[0] == "icg":
            patch.reconnect.append({"inst": key[1], "pin": "ENA", "net": target, "endpoint": list(key)})
        elif key[0] == "macro":
            patch.reconnect.append({"inst": key[1], "pin": key[2], "net": target, "endpoint": list(key)})
        else:
            patch.reconnect.append({"port": key[1], "net": target, "endpoint": list(key)})
    patch.copied_endpoints = [list(key) for key in endpoints]


def add_sequential(patch, copier, new, new_sources, new_sequential, library):
    ports = dict(new.ports)
    patch.sequential = []
    for name in sorted(new_sequential):
        master, pins = new.instances[name]
        cell = library[master]
        entry = {"name": name, "master": master, "kind": new_sequential[name], "pins": {}}
        for pin, net in pins.items():
            if pin in cell["outputs"]:
                entry["pins"][pin] = patch.sequential_output(name, pin)
            elif pin == "CLK":
                source = new_sources.get(net)
                if ports.get(net) == "input":
                    entry["clock"] = {"tree": net}
                elif source is not None and source[0][0] == "clock" and source[0][1] in new_sequential:
                    entry["clock"] = {"net": patch.sequential_output(source[0][1], "GCLK")}
                elif source is not None and source[0][0] == "clock":
                    entry["clock"] = {"gate": source[0][1]}
                else:
                    raise ValueError(f"clock of {name} is neither a port nor a clock gate")
            else:
                entry["pins"][pin] = copier.resolve(net)
        patch.sequential.append(entry)


if __name__ == "__main__":
    sys.exit(main())
