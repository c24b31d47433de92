"""Functional patch of a routed netlist towards a new synthesis.

Both netlists are simulated with the same random values on their sources
(input ports, register outputs by register name, register file outputs).
An endpoint (register input, clock gate enable, register file input, output
port) whose value differs has changed. Its fan-in cone in the new netlist is
walked back until a net that simulates equal to a net of the base, and only
the gates passed on the way are added. The result is a JSON patch that
flow/eco.tcl applies to the routed database.

The simulation selects the patch; equivalence of the patched netlist with the
RTL proves it.
"""

import argparse
import fnmatch
import gzip
import json
import random
import re
import sys
from collections import defaultdict

import numpy

VECTORS = 8192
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
    # the vectors choose the patch, and eight sets that it has not seen check it; a vector on which the check finds
    # a difference joins the choosing set, and the patch is chosen again
    values = source_values(sorted(keys, key=str), args.seed)
    used_slots = 0
    for refinement in range(1, 5):
        counterexamples = []
        base_signal = simulate(base, base_sources, values)
        new_signal = simulate(new, new_sources, values)

        # the new registers at all zeros and at all ones, one of which gives the base's function for most changes
        added_sources = [key for key in keys - base_keys if key[0] == "reg"]
        neutral_signals = []
        for level in (0, MASK):
            held = dict(values)
            for key in added_sources:
                held[key] = level
            neutral_signals.append(simulate(new, new_sources, held))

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

        source_nets = set(base_sources)

        # rounds of replacement, each on the base as patched so far: first a gate at the latest net whose new function
        # is its old one combined with a signal of the new registers, then the nets where the change enters, until a
        # round mends no more endpoints
        patch = Patch(base, new, library, args.prefix, new_sequential)
        design, sources, signal = base, base_sources, base_signal
        forbidden = set()
        substitutions = {}
        neutral_index = defaultdict(list)
        for neutral in neutral_signals:
            for net, value in neutral.items():
                if new_signal[net] != value and entropy_ok(value):
                    neutral_index[value].append(net)
        # nets that an unchanged endpoint reads keep their structure, so that the paths of unchanged logic keep
        # their timing
        unchanged = [base_endpoints[key] for key in base_endpoints if key in new_endpoints and key not in changed_at_start]
        forbidden |= fan_in(base, unchanged, library)
        print(f"eco_patch: {len(forbidden)} base nets feed unchanged endpoints and stay as they are")
        previous_left = len(changed_at_start)
        for mode in ("entry",):
            for round_number in range(1, 9):
                equal_before = {key for key in base_endpoints if key in new_endpoints
                                and signal[endpoint_net(design, base_endpoints, key)] == new_signal[new_endpoints[key]]}
                differing = [endpoint_net(design, base_endpoints, key) for key in changed_at_start
                             if key not in equal_before]
                mark = patch.mark()
                for attempt in range(6):
                    added_now = replace_round(args, patch, design, signal, sources, new, library, new_sources,
                                              new_signal, neutral_signals, new_sequential, forbidden, mode,
                                              differing, neutral_index)
                    trial, trial_sources = patch.applied(base_sources)
                    trial_signal = simulate(trial, trial_sources, values)
                    harmed = [key for key in equal_before
                              if trial_signal[endpoint_net(trial, base_endpoints, key)] != new_signal[new_endpoints[key]]]
                    if not harmed:
                        break
                    blamed = fan_in(trial, [endpoint_net(trial, base_endpoints, key) for key in harmed], library)
                    guilty = {target for target, net in added_now.items() if net in blamed}
                    if not guilty:
                        raise SystemExit("eco_patch: endpoints disturbed that no replaced net feeds")
                    forbidden |= guilty
                    patch.restore(mark)
                else:
                    raise SystemExit("eco_patch: no replacement set left the mended endpoints alone")
                left = [key for key in changed_at_start
                        if trial_signal[endpoint_net(trial, base_endpoints, key)] != new_signal[new_endpoints[key]]]
                if not added_now or len(left) >= previous_left:
                    patch.restore(mark)
                    break
                substitutions.update(added_now)
                design, sources, signal = trial, trial_sources, trial_signal
                print(f"eco_patch: {mode} round {round_number}, {len(added_now)} nets replaced with "
                      f"{len(patch.cells) - mark[0]} gates after {attempt + 1} attempts, {len(left)} changed endpoints left")
                previous_left = len(left)
                if not left:
                    break

        # endpoints that the replacements did not mend get their cone from the new netlist
        replaced_cells = len(patch.cells)
        remaining = [key for key in changed_at_start
                     if signal[endpoint_net(design, base_endpoints, key)] != new_signal[new_endpoints[key]]]
        copy_cones(patch, design, signal, remaining, new, new_signal, new_sources, new_endpoints, new_sequential,
                   library, base_endpoints, source_nets)
        add_sequential(patch, design, signal, new, new_signal, new_sources, new_sequential, library, source_nets)

        # the patched base must now simulate equal to the new netlist at every endpoint, on the vectors that chose the
        # patch and on eight sets that it has not seen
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
        "replaced_nets": sorted(substitutions),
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
    print(f"eco_patch: {len(substitutions)} base nets replaced with {replaced_cells} gates, "
          f"{len(patch.cells) - replaced_cells} gates copied for the rest, {len(patch.sequential)} registers "
          f"and clock gates added, {len(patch.reconnect)} pins reconnected")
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
    for seed in range(args.seed, args.seed + 9):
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
    print(f"eco_patch: {len(mismatched)} endpoints differ on nine sets of vectors")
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
    print("eco_patch: PASS verify, the patched base equals the new netlist on nine sets of vectors")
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


def replace_round(args, patch, design, signal, sources, new, library, new_sources, new_signal, neutral_signals,
                  new_sequential, forbidden, mode, differing, neutral_index):
    by_value, every = value_index(design, signal, sources, library, set(), all_roots=True)
    substitutions = {}
    order = topological(new, new_sources)

    def matched(net):
        value = new_signal[net]
        return entropy_ok(value) and value in by_value

    # nets downstream of a net replaced in this round carry the new function, so they no longer stand for the old
    disturbed = set()

    def forward(net):
        cone = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in cone:
                continue
            cone.add(current)
            for load, _ in design.loads.get(current, []):
                master, pins = design.instances[load]
                if library[master]["kind"] != "comb":
                    continue
                stack += [pins[pin] for pin in library[master]["outputs"] if pin in pins]
        return cone

    def available(net):
        source = new_sources.get(net)
        if source is not None and new.driver[net][0] in new_sequential:
            return patch.sequential_output(*new.driver[net])
        if matched(net) and by_value[new_signal[net]] not in disturbed:
            return reference(by_value[new_signal[net]], patch.prefix)
        return None

    # where the change enters: a gate whose output differs from every net of the design and, with the new
    # registers held, equals one. Its inputs exist, are new registers or come from a small cone of new logic, and
    # nothing upstream of it was replaced in this round. Every copy of the old function is replaced at all of its
    # loads, and its complement through an inverter.
    tainted = set()
    copies = {}

    def cost(net, budget):
        if available(net) is not None:
            return 0
        if net in tainted or net not in new.driver or new.driver[net][0] == "<port>" or net in new_sources:
            return budget + 1
        master, pins = new.instances[new.driver[net][0]]
        total = 1
        for input_pin in library[master]["inputs"]:
            total += cost(pins[input_pin], budget - total)
            if total > budget:
                return budget + 1
        return total

    def materialize(net):
        ref = available(net)
        if ref is not None:
            return ref
        if net in copies:
            return copies[net]
        name, pin = new.driver[net]
        master, pins = new.instances[name]
        output = patch.net(f"{name}/{pin}")
        copies[net] = output
        connections = {pin: output}
        for input_pin in library[master]["inputs"]:
            connections[input_pin] = materialize(pins[input_pin])
        patch.copy_gate(name, connections)
        return output

    def replaceable(target):
        if target in forbidden or target in substitutions or target in sources or target in disturbed:
            return False
        if target.startswith(patch.prefix):
            return False
        return all(not load.startswith(patch.prefix) for load, _ in design.loads.get(target, []))

    if mode == "late":
        late_round(patch, design, signal, sources, new, library, new_signal, differing, neutral_index, order,
                   matched, cost, materialize, replaceable, forward, disturbed, substitutions)
        return substitutions

    for name in order:
        master, pins = new.instances[name]
        cell = library[master]
        inputs = [pins[input_pin] for input_pin in cell["inputs"]]
        for pin in cell["outputs"]:
            net = pins.get(pin)
            if net is None or matched(net):
                continue
            if any(input_net in tainted for input_net in inputs):
                tainted.add(net)
                continue
            if sum(cost(input_net, 24) for input_net in inputs) > 24:
                continue
            for neutral in neutral_signals:
                value = neutral[net]
                if not entropy_ok(value):
                    continue
                targets = [(target, False) for target in sorted(every.get(value, ()))]
                targets += [(target, True) for target in sorted(every.get(value ^ MASK, ()))]
                if not targets or not all(replaceable(target) for target, _ in targets):
                    continue
                # an input taken from downstream of a replaced net would close a loop
                cones = [forward(target) for target, _ in targets]
                saved, saved_copies = patch.mark(), dict(copies)
                connections = {input_pin: materialize(pins[input_pin]) for input_pin in cell["inputs"]}
                used = list(connections.values()) + [ref for added in patch.cells[saved[0]:]
                                                     for ref in added["pins"].values()]
                if any(ref[1] in cone for ref in used for cone in cones):
                    patch.restore(saved)
                    copies.clear()
                    copies.update(saved_copies)
                    continue
                output = patch.net(f"{name}/{pin}")
                connections[pin] = output
                patch.copy_gate(name, connections)
                tainted.add(net)
                inverse = None
                for target, inverted in targets:
                    driven = output
                    if inverted:
                        if inverse is None:
                            inverse = patch.net(f"inverse of {name}/{pin}")
                            patch.cells.append({"name": f"{patch.prefix}inv_{inverse[1]}",
                                                "master": "INVx1_ASAP7_75t_R", "from": "inverter",
                                                "pins": {"A": output, "Y": inverse}})
                        driven = inverse
                    substitutions[target] = driven[1]
                    for load, load_pin in design.loads[target]:
                        patch.reconnect.append({"inst": load, "pin": load_pin, "net": driven})
                for cone in cones:
                    disturbed.update(cone)
                break
    return substitutions


GATES = {
    "and": ("AND2x2_ASAP7_75t_R", lambda x, side: x & side),
    "or": ("OR2x2_ASAP7_75t_R", lambda x, side: x | side),
    "and_not": ("AND2x2_ASAP7_75t_R", lambda x, side: x & (side ^ MASK)),
    "or_not": ("OR2x2_ASAP7_75t_R", lambda x, side: x | (side ^ MASK)),
}


def late_round(patch, design, signal, sources, new, library, new_signal, differing, neutral_index, order, matched,
               cost, materialize, replaceable, forward, disturbed, substitutions):
    # side signals: nets of the new netlist that follow from the new registers through a small cone
    side = {}
    for name in order:
        master, pins = new.instances[name]
        for pin in library[master]["outputs"]:
            net = pins.get(pin)
            if net is None or matched(net) or not entropy_ok(new_signal[net]):
                continue
            if cost(net, 8) <= 8:
                side.setdefault(new_signal[net], net)
    sides = sorted(side.items(), key=lambda item: item[1])

    # base nets from the endpoints back, nearest first: the latest net whose new function is its old one combined
    # with a side signal takes one gate
    seen = set()
    queue = list(differing)
    while queue:
        net = queue.pop(0)
        if net in seen:
            continue
        seen.add(net)
        driver = design.driver.get(net)
        if driver is None or driver[0] == "<port>" or net in sources:
            continue
        master, pins = design.instances[driver[0]]
        if library[master]["kind"] != "comb":
            continue
        found = None
        if replaceable(net) and signal[net] in neutral_index:
            for candidate in neutral_index[signal[net]]:
                wanted = new_signal[candidate]
                for value, side_net in sides:
                    for kind, (gate, function) in GATES.items():
                        if function(signal[net], value) == wanted:
                            found = (kind, side_net)
                            break
                    if found:
                        break
                if found:
                    break
        if found:
            kind, side_net = found
            cone = forward(net)
            side_ref = materialize(side_net)
            if kind.endswith("_not"):
                inverse = patch.net(f"inverse of {side_net}")
                patch.cells.append({"name": f"{patch.prefix}inv_{inverse[1]}", "master": "INVx1_ASAP7_75t_R",
                                    "from": "inverter", "pins": {"A": side_ref, "Y": inverse}})
                side_ref = inverse
            output = patch.net(f"{kind} of {net} and {side_net}")
            gate = GATES[kind][0]
            patch.cells.append({"name": f"{patch.prefix}{kind}_{output[1]}", "master": gate, "from": kind,
                                "pins": {"A": reference(net, patch.prefix), "B": side_ref, "Y": output}})
            substitutions[net] = output[1]
            for load, load_pin in design.loads[net]:
                patch.reconnect.append({"inst": load, "pin": load_pin, "net": output})
            disturbed.update(cone)
            continue
        queue += [pins[pin] for pin in library[master]["inputs"] if pin in pins]


def copy_cones(patch, design, signal, endpoints, new, new_signal, new_sources, new_endpoints, new_sequential,
               library, base_endpoints, source_nets):
    by_value = value_index(design, signal, {}, library, source_nets)
    resolved = {}
    inverted = {}

    def resolve(net):
        if net in resolved:
            return resolved[net]
        value = new_signal[net]
        driver = new.driver[net]
        source = new_sources.get(net)
        if source is not None and driver[0] in new_sequential:
            result = patch.sequential_output(*driver)
        elif entropy_ok(value) and value in by_value:
            result = reference(by_value[value], patch.prefix)
        elif entropy_ok(value) and value ^ MASK in by_value:
            other = by_value[value ^ MASK]
            if other not in inverted:
                output = patch.net(f"inverse of {other}")
                patch.cells.append({"name": f"{patch.prefix}inv{len(inverted)}", "master": "INVx1_ASAP7_75t_R",
                                    "from": "inverter", "pins": {"A": reference(other, patch.prefix), "Y": output}})
                inverted[other] = output
            result = inverted[other]
        elif source is not None:
            raise ValueError(f"source {source[0]} of the new netlist has no net in the base")
        else:
            name, pin = driver
            master, pins = new.instances[name]
            output = patch.net(f"{name}/{pin}")
            resolved[net] = output
            connections = {pin: output}
            for input_pin in library[master]["inputs"]:
                connections[input_pin] = resolve(pins[input_pin])
            patch.copy_gate(name, connections)
            return output
        resolved[net] = result
        return result

    patch.resolve = resolve
    for key in endpoints:
        target = resolve(new_endpoints[key])
        if key[0] == "reg":
            patch.reconnect.append({"inst": register_instance(design, key[1]), "pin": "D", "net": target,
                                    "endpoint": list(key)})
        elif key[0] == "icg":
            patch.reconnect.append({"inst": key[1], "pin": "ENA", "net": target, "endpoint": list(key)})
        elif key[0] == "macro":
            patch.reconnect.append({"inst": key[1], "pin": key[2], "net": target, "endpoint": list(key)})
        else:
            patch.reconnect.append({"port": key[1], "net": target, "endpoint": list(key)})


def add_sequential(patch, design, signal, new, new_signal, new_sources, new_sequential, library, source_nets):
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
                entry["pins"][pin] = patch.resolve(net)
        patch.sequential.append(entry)


if __name__ == "__main__":
    sys.exit(main())
