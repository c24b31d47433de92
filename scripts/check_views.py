#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

CORNERS = ("slow", "fast")
MODES = ("func", "shift")
MODELS = tuple(f"{mode}_{corner}" for mode in MODES for corner in CORNERS)
TOLERANCE = 1.0
CLOCKS = ("clk", "axi_clk")
COLUMNS = ["pin", "direction", "side", "layer", "x_um", "y_um"]
SIDES = ("west", "east", "north", "south")
BLOCK_LAYERS = {f"M{level}" for level in range(1, 8)}
DIRECTIONS = {"input", "output", "inout"}


class Unparsed(Exception):
    pass


def bus_bits(name, first, last):
    step = 1 if last >= first else -1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


# LEF

def lef_tokens(text):
    text = re.sub(r"#[^\n]*", " ", text)
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


class LefReader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.at = 0

    def next(self):
        if self.at >= len(self.tokens):
            raise Unparsed("ends in the middle of a statement")
        token = self.tokens[self.at]
        self.at += 1
        return token

    def statement(self):
        words = []
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def until_end(self, name):
        while True:
            if self.next() == "END" and self.next() == name:
                return


def read_lef(path, top):
    reader = LefReader(lef_tokens(path.read_text()))
    macro = None
    while reader.at < len(reader.tokens):
        keyword = reader.next()
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"):
            reader.statement()
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
            reader.until_end(keyword)
        elif keyword == "MACRO":
            name = reader.next()
            body = read_macro(reader, name)
            if name == top:
                macro = body
        elif keyword == "END" and reader.next() == "LIBRARY":
            break
        else:
            raise Unparsed(f"unexpected {keyword} at token {reader.at}")
    if macro is None:
        raise Unparsed(f"has no MACRO {top}")
    return macro


def read_macro(reader, name):
    macro = {"size": None, "pins": {}, "obstructions": set()}
    while True:
        keyword = reader.next()
        if keyword == "END":
            if reader.next() != name:
                raise Unparsed(f"MACRO {name} ends with another name")
            return macro
        if keyword == "SIZE":
            words = reader.statement()
            if len(words) != 3 or words[1] != "BY":
                raise Unparsed(f"MACRO {name} has a SIZE without BY")
            macro["size"] = (float(words[0]), float(words[2]))
        elif keyword in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "LEQ"):
            reader.statement()
        elif keyword == "PIN":
            pin = reader.next()
            if pin in macro["pins"]:
                raise Unparsed(f"PIN {pin} comes twice")
            macro["pins"][pin] = read_pin(reader, pin)
        elif keyword == "OBS":
            for layer, _ in read_shapes(reader):
                macro["obstructions"].add(layer)
        elif keyword == "DENSITY":
            reader.until_end(keyword)
        else:
            raise Unparsed(f"unexpected {keyword} in MACRO {name}")


def read_pin(reader, name):
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    while True:
        keyword = reader.next()
        if keyword == "END":
            if reader.next() != name:
                raise Unparsed(f"PIN {name} ends with another name")
            return pin
        if keyword == "PORT":
            pin["shapes"] += read_shapes(reader)
        elif keyword in ("DIRECTION", "USE"):
            words = reader.statement()
            pin[keyword.lower()] = words[0] if words else None
        elif keyword.startswith("ANTENNA") or keyword in ("SHAPE", "PROPERTY", "TAPERRULE", "MUSTJOIN", "NETEXPR",
                                                          "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            reader.statement()
        else:
            raise Unparsed(f"unexpected {keyword} in PIN {name}")


# shapes of a PORT or OBS block, as (layer, statement) pairs
def read_shapes(reader):
    shapes = []
    layer = None
    while True:
        keyword = reader.next()
        if keyword == "END":
            return shapes
        words = reader.statement()
        if keyword == "LAYER":
            layer = words[0]
        elif keyword in ("RECT", "POLYGON"):
            if layer is None:
                raise Unparsed(f"{keyword} before any LAYER")
            shapes.append((layer, words))
        elif keyword not in ("VIA", "WIDTH", "CLASS"):
            raise Unparsed(f"unexpected {keyword} among shapes")


def lef_pins(path, top, failures):
    macro = read_lef(path, top)
    if macro["size"] is None:
        raise Unparsed(f"MACRO {top} has no SIZE")
    signals = {}
    supplies = set()
    for name, pin in macro["pins"].items():
        layers = {layer for layer, _ in pin["shapes"]}
        if not layers:
            failures.append(f"FAIL shapes: {path.name} pin {name} has no shape")
        if pin["use"] in ("POWER", "GROUND"):
            supplies.add(pin["use"])
            continue
        signals[name] = (pin["direction"] or "").lower()
        if layers - BLOCK_LAYERS:
            failures.append(f"FAIL layers: {path.name} pin {name} lies on {' '.join(sorted(layers - BLOCK_LAYERS))}")
    for use in ("POWER", "GROUND"):
        if use not in supplies:
            failures.append(f"FAIL supply: {path.name} has no {use.lower()} pin")
    if macro["obstructions"] - BLOCK_LAYERS:
        layers = " ".join(sorted(macro["obstructions"] - BLOCK_LAYERS))
        failures.append(f"FAIL layers: {path.name} has obstructions on {layers}")
    return signals, macro["size"]


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(text):
    text = text.replace("\\\n", " ")
    tokens = []
    at = 0
    while at < len(text):
        match = LIBERTY_TOKEN.match(text, at)
        if not match:
            raise Unparsed(f"unreadable text at offset {at}")
        token = match.group()
        at = match.end()
        if token.isspace() or token.startswith("/*"):
            continue
        tokens.append(token)
    return tokens


def unquote(word):
    return word[1:-1] if word.startswith('"') and word.endswith('"') else word


# a group is (kind, arguments, attributes, subgroups)
def read_liberty_group(tokens, at, kind, arguments):
    attributes = {}
    groups = []
    while True:
        if at >= len(tokens):
            raise Unparsed(f"group {kind} is not closed")
        name = tokens[at]
        if name == "}":
            return (kind, arguments, attributes, groups), at + 1
        if at + 1 >= len(tokens):
            raise Unparsed(f"ends after {name}")
        if tokens[at + 1] == ":":
            end = at + 2
            while end < len(tokens) and tokens[end] not in (";", "{", "}"):
                end += 1
            if end >= len(tokens) or tokens[end] != ";":
                raise Unparsed(f"attribute {name} has no semicolon")
            attributes[name] = " ".join(unquote(word) for word in tokens[at + 2:end])
            at = end + 1
        elif tokens[at + 1] == "(":
            end = at + 2
            while end < len(tokens) and tokens[end] != ")":
                end += 1
            if end >= len(tokens):
                raise Unparsed(f"{name} has no closing parenthesis")
            words = [unquote(word) for word in tokens[at + 2:end] if word != ","]
            at = end + 1
            if at < len(tokens) and tokens[at] == "{":
                group, at = read_liberty_group(tokens, at + 1, name, words)
                groups.append(group)
            else:
                attributes[name] = words
                if at < len(tokens) and tokens[at] == ";":
                    at += 1
        else:
            raise Unparsed(f"unexpected {tokens[at + 1]} after {name}")


def read_liberty(path):
    tokens = liberty_tokens(path.read_text())
    if len(tokens) < 5 or tokens[0] != "library" or tokens[1] != "(" or tokens[3] != ")" or tokens[4] != "{":
        raise Unparsed("does not start with a library group")
    library, at = read_liberty_group(tokens, 5, "library", [unquote(tokens[2])])
    if at != len(tokens):
        raise Unparsed(f"has text after the library group: {tokens[at]}")
    return library


def liberty_cell(path, top):
    library = read_liberty(path)
    cells = [group for group in library[3] if group[0] == "cell" and group[1] == [top]]
    if len(cells) != 1:
        raise Unparsed(f"has {len(cells)} cells named {top}, one expected")
    return library, cells[0]


def liberty_pins(path, library, cell, failures):
    types = {group[1][0]: group[2] for group in library[3] + cell[3] if group[0] == "type"}
    pins = {}
    clocks = set()
    for kind, arguments, attributes, groups in cell[3]:
        if kind == "pin":
            direction = attributes.get("direction")
            pins[arguments[0]] = direction
            if attributes.get("clock") == "true":
                clocks.add(arguments[0])
        elif kind == "bus":
            name = arguments[0]
            bus_type = types.get(attributes.get("bus_type"))
            if bus_type is None or "bit_from" not in bus_type or "bit_to" not in bus_type:
                raise Unparsed(f"bus {name} has no type with bit_from and bit_to")
            bits = bus_bits(name, int(bus_type["bit_from"]), int(bus_type["bit_to"]))
            members = {group[1][0]: group[2] for group in groups if group[0] == "pin"}
            for member in members:
                if member not in bits:
                    raise Unparsed(f"bus {name} holds pin {member} outside its range")
            for bit in bits:
                pins[bit] = members.get(bit, {}).get("direction", attributes.get("direction"))
    for clock in CLOCKS:
        if clock not in clocks:
            failures.append(f"FAIL clocks: {path.name} has no clock pin {clock}")
    return pins


# Verilog

def netlist_ports(path, top):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise Unparsed(f"has no module {top}")
    header = [name.strip() for name in match.group(1).split(",") if name.strip()]
    for name in header:
        if not re.fullmatch(r"[A-Za-z_][\w$]*|\\\S+", name):
            raise Unparsed(f"module {top} has a port list entry that is no name: {name}")
    ports = {}
    declared = set()
    pattern = r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]*);"
    for direction, first, last, names in re.findall(pattern, match.group(2), re.M):
        for name in (name.strip() for name in names.split(",")):
            if not re.fullmatch(r"[A-Za-z_][\w$]*|\\\S+", name):
                raise Unparsed(f"module {top} declares a port that is no name: {name}")
            declared.add(name)
            bits = bus_bits(name, int(first), int(last)) if first else [name]
            for bit in bits:
                ports[bit] = direction
    if declared != set(header):
        difference = sorted(declared.symmetric_difference(header))
        raise Unparsed(f"module {top} lists and declares different ports: {' '.join(difference[:5])}")
    return ports


# pin list

def pin_list(path, size, failures):
    pins = {}
    with open(path, newline="") as table:
        rows = list(csv.reader(table))
    if not rows or rows[0] != COLUMNS:
        raise Unparsed(f"does not start with the header {','.join(COLUMNS)}")
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(COLUMNS):
            raise Unparsed(f"line {number} has {len(row)} fields")
        name, direction, side, layer, x, y = row
        try:
            x, y = float(x), float(y)
        except ValueError:
            raise Unparsed(f"line {number} has a position that is no number")
        if direction not in DIRECTIONS or side not in SIDES or not layer:
            raise Unparsed(f"line {number} is no pin line: {','.join(row)}")
        if name in pins:
            failures.append(f"FAIL pin list: {path.name} lists {name} twice")
        pins[name] = direction
        if size:
            gaps = {"west": x, "east": size[0] - x, "south": y, "north": size[1] - y}
            if min(gaps.values()) < 0 or gaps[side] != min(gaps.values()):
                failures.append(f"FAIL pin list: {path.name} puts {name} on the {side} side at {x} {y}")
    return pins


def small_views(views, top, failures):
    for mode in MODES:
        path = views / f"{top}_{mode}.sdc"
        text = path.read_text()
        for clock in CLOCKS:
            if not re.search(rf"^create_clock\s.*\[get_ports \{{?{clock}\}}?\]", text, re.M):
                failures.append(f"FAIL constraints: {path.name} creates no clock on {clock}")
        if re.search(r"^\s*source\s", text, re.M):
            failures.append(f"FAIL constraints: {path.name} sources another file")
    path = views / f"{top}.spef"
    with open(path) as spef:
        head = spef.read(4096)
    if not head.startswith("*SPEF") or not re.search(rf'^\*DESIGN\s+"?{re.escape(top)}"?\s*$', head, re.M):
        failures.append(f"FAIL parasitics: {path.name} is no SPEF of {top}")


# timing of the models against the block

def numbers(words):
    try:
        return [float(value) for word in words for value in word.replace(",", " ").split()]
    except ValueError:
        raise Unparsed(f"has a table entry that is no number: {' '.join(words)[:40]}")


def cell_pins(cell):
    for group in cell[3]:
        if group[0] == "pin":
            yield group
        elif group[0] == "bus":
            yield from (member for member in group[3] if member[0] == "pin")


def interpolate(point, axis, values):
    if len(axis) == 1:
        return values[0]
    at = 1
    while at < len(axis) - 1 and point > axis[at]:
        at += 1
    low, high = axis[at - 1], axis[at]
    return values[at - 1] + (point - low) * (values[at] - values[at - 1]) / (high - low)


# the table's value at the named variables, extrapolated linearly beyond its indices as a timer does
def lookup(library, table, point):
    kind, arguments, attributes, _ = table
    if "values" not in attributes:
        raise Unparsed(f"table {kind} has no values")
    values = numbers(attributes["values"])
    if arguments == ["scalar"]:
        return values[0]
    templates = [group[2] for group in library[3] if group[0] == "lu_table_template" and group[1] == arguments]
    if len(templates) != 1:
        raise Unparsed(f"table {kind} uses the unknown template {' '.join(arguments)}")
    axes = []
    for number in ("1", "2", "3"):
        variable = templates[0].get(f"variable_{number}")
        if variable is None:
            break
        if variable not in point:
            raise Unparsed(f"table {kind} depends on {variable}")
        index = attributes.get(f"index_{number}", templates[0].get(f"index_{number}"))
        if not isinstance(index, list):
            raise Unparsed(f"table {kind} has no index_{number}")
        axes.append((point[variable], numbers(index)))
    if len(axes) == 1 and len(values) == len(axes[0][1]):
        return interpolate(axes[0][0], axes[0][1], values)
    if len(axes) == 2 and len(values) == len(axes[0][1]) * len(axes[1][1]):
        width = len(axes[1][1])
        column = [interpolate(axes[1][0], axes[1][1], values[row * width:(row + 1) * width])
                  for row in range(len(axes[0][1]))]
        return interpolate(axes[0][0], axes[0][1], column)
    raise Unparsed(f"table {kind} has {len(values)} values for its indices")


REPORT_LINE = re.compile(r"^\s*((?:-?\d+\.\d+\s+)*)(?:([v^])\s+)?([A-Za-z_\\].*?)\s*$")


# one path of report_checks -format full_clock_expanded -fields slew: its header and its lines as
# (numbers, edge, description), split at the data arrival time
def report_path(block):
    header = {}
    for field in ("Startpoint", "Endpoint"):
        match = re.search(rf"^{field}: (\S+)\s+\(([^)]*)\)", block, re.M)
        if not match:
            raise Unparsed(f"has a path without a readable {field.lower()}")
        header[field] = match.groups()
    match = re.search(r"^Path Type: (max|min)$", block, re.M)
    if not match:
        raise Unparsed(f"has a path to {header['Endpoint'][0]} without a path type")
    side = match.group(1)
    lines = block.split("\n")
    rulers = [number for number, line in enumerate(lines) if re.fullmatch(r"-{20,}", line.strip())]
    if not rulers:
        raise Unparsed(f"has a path to {header['Endpoint'][0]} without a table")
    entries = []
    for line in lines[rulers[0] + 1:]:
        if not line.strip() or re.fullmatch(r"-+", line.strip()):
            continue
        match = REPORT_LINE.match(line)
        if not match:
            raise Unparsed(f"has an unreadable line: {line.strip()}")
        figures, edge, description = match.groups()
        entries.append((numbers([figures]), edge, description))
        if description.startswith("slack"):
            break
    descriptions = [entry[2] for entry in entries]
    if "data arrival time" not in descriptions or "data required time" not in descriptions:
        raise Unparsed(f"has a path to {header['Endpoint'][0]} without arrival and required times")
    split = descriptions.index("data arrival time")
    return header, side, entries[:split + 1], entries[split + 1:]


def entry(entries, description, what):
    found = [item for item in entries if item[2] == description]
    if not found or not found[0][0]:
        raise Unparsed(f"has no {what} in a path")
    return found[0]


def clock_of(entries):
    match = re.fullmatch(r"clock (\S+) \(rise edge\)", entries[0][2]) if entries and entries[0][0] else None
    if not match:
        raise Unparsed("has a path that does not start at a rising clock edge")
    ports = [item for item in entries if item[2].endswith(" (in)")]
    if not ports or len(ports[0][0]) != 3:
        raise Unparsed(f"has a path without the slew at the port of clock {match.group(1)}")
    return ports[0][2][:-len(" (in)")], ports[0][0][0], entries[0][0][-1]


# the block's own figure of each path, under the names of the model's arc
def block_arcs(path):
    arcs = []
    blocks = [block for block in re.split(r"^(?=Startpoint: )", path.read_text(), flags=re.M) if block.strip()]
    if not blocks:
        raise Unparsed("holds no path")
    for block in blocks:
        header, side, launch, capture = report_path(block)
        start, start_kind = header["Startpoint"]
        end, end_kind = header["Endpoint"]
        arrival = entry(launch, "data arrival time", "data arrival time")[0][-1]
        if "output port" in end_kind:
            clock, clock_slew, edge_time = clock_of(launch)
            port = entry(launch, f"{end} (out)", f"port {end}")
            arcs.append({"pin": end, "kind": "delay", "side": side, "edge": port[1], "clock": clock,
                         "figure": arrival - edge_time, "input_net_transition": clock_slew})
        elif "input port" in start_kind:
            external = [number for number, item in enumerate(launch) if item[2] == "input external delay"]
            if not external:
                raise Unparsed(f"has no input external delay on the path from {start}")
            port = entry(launch[external[0]:], f"{start} (in)", f"port {start}")
            if len(port[0]) != 3:
                raise Unparsed(f"has no slew at port {start}")
            clock, clock_slew, edge_time = clock_of(capture)
            required = entry(capture, "data required time", "data required time")[0][-1]
            # the models leave the clock uncertainty to the top, which applies its own
            uncertainty = [item[0][0] for item in capture if item[2] in ("clock uncertainty", "inter-clock uncertainty")
                           and item[0]]
            clock_side = required - edge_time - (uncertainty[0] if uncertainty else 0.0)
            data_side = arrival - port[0][-1]
            figure = data_side - clock_side if side == "max" else clock_side - data_side
            arcs.append({"pin": start, "kind": "setup" if side == "max" else "hold", "side": side, "edge": port[1],
                         "clock": clock, "figure": figure, "related_pin_transition": clock_slew,
                         "constrained_pin_transition": port[0][0]})
        else:
            raise Unparsed(f"has a path from {start} to {end} that touches no port")
    return arcs


def port_loads(path):
    loads = {}
    pattern = r"^set_load\s+(?:-pin_load\s+)?(\S+)\s+\[get_ports (?:\{([^}]+)\}|([^\s\]]+))\]\s*$"
    for value, braced, bare in re.findall(pattern, path.read_text(), re.M):
        loads[braced or bare] = float(value)
    return loads


# an early delay is optimistic above the block's, every other figure below it
def early_side(arc):
    return arc["kind"] == "delay" and arc["side"] == "min"


def model_value(library, cell, arc, loads):
    pins = [pin for pin in cell_pins(cell) if pin[1] == [arc["pin"]]]
    if len(pins) != 1:
        raise Unparsed(f"has no pin {arc['pin']}")
    _, _, attributes, groups = pins[0]
    timing_type = {"delay": "rising_edge", "setup": "setup_rising", "hold": "hold_rising"}[arc["kind"]]
    # the writer marks the early clock-to-output groups with an sdf_cond
    found = [group for group in groups if group[0] == "timing" and group[2].get("related_pin") == arc["clock"]
             and group[2].get("timing_type") == timing_type and ("sdf_cond" in group[2]) == early_side(arc)]
    if len(found) != 1:
        raise Unparsed(f"has {len(found)} {timing_type} arcs from {arc['clock']} to {arc['pin']}, one expected")
    edge = "rise" if arc["edge"] == "^" else "fall"
    table_name = f"cell_{edge}" if arc["kind"] == "delay" else f"{edge}_constraint"
    tables = [group for group in found[0][3] if group[0] == table_name]
    if len(tables) != 1:
        raise Unparsed(f"has no {table_name} table from {arc['clock']} to {arc['pin']}")
    variables = ("input_net_transition", "related_pin_transition", "constrained_pin_transition")
    point = {name: arc[name] for name in variables if name in arc}
    if arc["kind"] == "delay":
        if arc["pin"] not in loads:
            raise Unparsed(f"gives no set_load for {arc['pin']}")
        # the timer adds the model pin's own capacitance to the load on the port
        point["total_output_net_capacitance"] = loads[arc["pin"]] + float(attributes.get("capacitance", "0"))
    return lookup(library, tables[0], point)


def timing_models(views, top, timing, models, failures):
    for model in MODELS:
        name = f"{top}_{model}.lib"
        report = timing / f"{model}.rpt"
        if name not in models:
            continue
        library, cell = models[name]
        try:
            if library[2].get("time_unit") != "1ps" or library[2].get("capacitive_load_unit") != ["1", "fF"]:
                raise Unparsed("does not count in ps and fF")
            loads = port_loads(views / f"{top}_{model.split('_')[0]}.sdc")
            if not report.is_file():
                raise Unparsed(f"has no report {report} of the block's own timing")
            arcs = block_arcs(report)
            kinds = {arc["kind"] for arc in arcs}
            if kinds != {"delay", "setup", "hold"}:
                raise Unparsed(f"{report.name} lacks {' and '.join(sorted({'delay', 'setup', 'hold'} - kinds))} paths")
            for arc in arcs:
                value = model_value(library, cell, arc, loads)
                label = {"delay": f"{'late' if arc['side'] == 'max' else 'early'} delay",
                         "setup": "setup", "hold": "hold"}[arc["kind"]]
                edge = "rise" if arc["edge"] == "^" else "fall"
                relation = "from" if arc["kind"] == "delay" else "against"
                text = (f"{name} {arc['pin']} {edge} {relation} {arc['clock']}, {label} {value:.2f} ps,"
                        f" block {arc['figure']:.2f} ps")
                optimistic = value > arc["figure"] + TOLERANCE if early_side(arc) else value < arc["figure"] - TOLERANCE
                if optimistic:
                    failures.append(f"FAIL timing: {text}")
                else:
                    print(f"check_views: {text}")
        except (Unparsed, ValueError, IndexError, KeyError) as error:
            failures.append(f"FAIL unparsed: {name} against {report.name}: {error}")


def compare(reference, name, pins, failures):
    missing = sorted(set(reference) - set(pins))
    extra = sorted(set(pins) - set(reference))
    if missing:
        failures.append(f"FAIL pins: {name} lacks {len(missing)} port(s) of the netlist: {' '.join(missing[:8])}")
    if extra:
        failures.append(f"FAIL pins: {name} has {len(extra)} pin(s) that the netlist lacks: {' '.join(extra[:8])}")
    wrong = sorted(pin for pin in set(reference) & set(pins) if pins[pin] != reference[pin])
    if wrong:
        failures.append(f"FAIL direction: {name} differs from the netlist on {' '.join(wrong[:8])}")


def spare_list(views, top, size, failures):
    # the spare build's list of spare cells against its netlist: every spare listed once, with its cell, group and a
    # place inside the block
    cells = dict((name, cell) for cell, name in
                 re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(", (views / f"{top}.v").read_text(), re.M))
    spares = {name: cell for name, cell in cells.items() if name.startswith("spare_")}
    path = views / f"{top}_spares.csv"
    if not path.is_file():
        if spares:
            failures.append(f"FAIL spares: {top}.v holds {len(spares)} spare cells and {path.name} is missing")
        return 0
    with open(path) as listing:
        rows = list(csv.DictReader(listing))
    listed = {}
    for row in rows:
        name = row.get("instance", "")
        place = (row.get("x_um"), row.get("y_um"))
        if not re.fullmatch(r"spare_(\d+)_\w+", name) or name in listed:
            failures.append(f"FAIL spares: {path.name} lists {name!r} twice or under no spare name")
            continue
        listed[name] = row
        if spares.get(name) != row.get("cell"):
            failures.append(f"FAIL spares: {name} is {row.get('cell')} in {path.name} and {spares.get(name)} in {top}.v")
        if row.get("group") != name.split("_")[1]:
            failures.append(f"FAIL spares: {name} is in group {row.get('group')} in {path.name}")
        try:
            inside = size is not None and 0 <= float(place[0]) <= size[0] and 0 <= float(place[1]) <= size[1]
        except (TypeError, ValueError):
            inside = False
        if not inside:
            failures.append(f"FAIL spares: {name} at {place} lies outside the block")
    unlisted = sorted(set(spares) - set(listed))
    if unlisted:
        failures.append(f"FAIL spares: {top}.v has {len(unlisted)} spare cell(s) that {path.name} lacks: "
                        f"{' '.join(unlisted[:4])}")
    return len(listed)


def main():
    parser = argparse.ArgumentParser(description="Checks that the hand-off views of a block agree on its pins, and "
                                     "that its timing models are not optimistic against its own timing.")
    parser.add_argument("views", type=Path)
    parser.add_argument("--top", default="hrm")
    parser.add_argument("--timing", type=Path, required=True, help="folder of the block's own timing reports")
    arguments = parser.parse_args()
    views, top = arguments.views, arguments.top

    files = [f"{top}.lef", f"{top}.v", f"{top}.spef", f"{top}_pins.csv"]
    files += [f"{top}_{model}.lib" for model in MODELS] + [f"{top}_{mode}.sdc" for mode in MODES]
    missing = [name for name in files if not (views / name).is_file() or (views / name).stat().st_size == 0]
    for name in missing:
        print(f"FAIL missing: {views / name}")
    if missing:
        sys.exit(1)

    failures = []
    readers = [(f"{top}.v", lambda path: netlist_ports(path, top)),
               (f"{top}.lef", lambda path: lef_pins(path, top, failures))]
    models = {}

    def model_pins(path):
        models[path.name] = liberty_cell(path, top)
        return liberty_pins(path, *models[path.name], failures)

    readers += [(f"{top}_{model}.lib", model_pins) for model in MODELS]
    found = {}
    for name, reader in readers:
        try:
            found[name] = reader(views / name)
        except (Unparsed, ValueError, IndexError) as error:
            failures.append(f"FAIL unparsed: {name} {error}")

    size = None
    if f"{top}.lef" in found:
        found[f"{top}.lef"], size = found[f"{top}.lef"]
    try:
        found[f"{top}_pins.csv"] = pin_list(views / f"{top}_pins.csv", size, failures)
    except Unparsed as error:
        failures.append(f"FAIL unparsed: {top}_pins.csv {error}")
    small_views(views, top, failures)
    timing_models(views, top, arguments.timing, models, failures)
    spares = spare_list(views, top, size, failures)

    reference = found.get(f"{top}.v")
    if reference is not None:
        if not reference:
            failures.append(f"FAIL pins: {top}.v has no ports")
        for name, pins in found.items():
            if name != f"{top}.v":
                compare(reference, name, pins, failures)

    for failure in failures:
        print(failure)
    if failures:
        sys.exit(1)
    print(f"check_views: {len(reference)} pins agree in the abstract, the {len(MODELS)} timing models, the netlist"
          " and the pin list")
    print(f"check_views: no timing model is optimistic against the block's own timing by more than {TOLERANCE} ps")
    if spares:
        print(f"check_views: {spares} spare cells listed as the netlist holds them")
    print("check_views: passed")


if __name__ == "__main__":
    main()
