#!/usr/bin/env python3
"""The ECO's repair cells classed by the paths that they mend, from release 1.0's routed DEF and the ECO's.

    repair_classes.py BASE.def ECO.def
    repair_classes.py --layout DEF      every repair cell of one layout, such as release 1.0's or the grade's

A repair cell is a cell of the ECO's DEF that is neither in the base nor a patch cell (named eco_*) nor a new
register nor fill; its kind comes from its name: hold (hold buffers), rebuffer (setup), load_slew (slew and capacitance).
With --layout, every cell named as repair is counted, and drivers and pins are registers, logic, register files
or ports. Each chain of repair cells is followed back to the cell that drives it and on to the pins that it reaches. A chain
is classed by that driver (a patch cell, a new register, a base cell, a port, a register file) and by each pin it
reaches: a flip-flop's D (functional), SI (scan) or SE pin, a register file's pin, a patch cell or a port, with the
clock of the flip-flop that the pin belongs to. Cells are counted in the class of the chain they belong to.
"""
import re
import sys
from collections import Counter, defaultdict

OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
REPAIR = (("hold", "hold"), ("rebuffer", "setup"), ("load_slew", "slew"), ("split", "setup"), ("clone", "setup"))


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    start = text.index("\nCOMPONENTS")
    end = text.index("\nEND COMPONENTS")
    masters = dict(re.findall(r"-\s+(\S+)\s+(\S+)", text[start:end]))
    start = text.index("\nNETS")
    end = text.index("\nEND NETS")
    pins = defaultdict(list)
    for statement in text[start:end].split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        head = statement.split("+")[0]
        name = head.split()[1]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            pins[name].append((inst, pin))
    return masters, pins


def main(base_path, eco_path):
    base_masters = read_def(base_path)[0] if base_path else None
    masters, nets = read_def(eco_path)
    driver = {}
    loads = defaultdict(list)
    input_net = {}
    output_net = {}
    pin_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                driver.setdefault(net, ("PORT", pin))
                continue
            pin_net[(inst, pin)] = net
            if pin in OUTPUTS or (masters.get(inst, "").startswith("fakeregfile") and pin.startswith("rd_out")):
                driver[net] = (inst, pin)
                output_net[inst] = net
            else:
                loads[net].append((inst, pin))
                input_net.setdefault(inst, net)

    def repair_kind(inst):
        if masters.get(inst, "").startswith(("FILLER", "TAPCELL", "DECAP")):
            return None
        if base_masters is not None and (inst in base_masters or inst.startswith("eco_") or "pfc_enable" in inst):
            return None
        for prefix, kind in REPAIR:
            if inst.startswith(prefix):
                return kind
        return "other" if base_masters is not None else None

    def cell_class(inst):
        if inst == "PORT":
            return "port"
        master = masters.get(inst, "")
        if master.startswith("fakeregfile"):
            return "register file"
        if base_masters is None:
            return "register" if master.startswith(("SDFH", "DFF")) else "logic"
        if "pfc_enable" in inst:
            return "new register"
        if inst.startswith("eco_"):
            return "patch cell"
        if master.startswith(("SDFH", "DFF")):
            return "base register"
        return "base logic"

    def clock_of(inst):
        net = pin_net.get((inst, "CLK"), "")
        if net.endswith("axi_clk") or "axi_clk" in net:
            return "axi_clk"
        if net:
            return "clk"
        return "-"

    def sink_class(inst, pin):
        if inst == "PIN":
            return "port"
        kind = cell_class(inst)
        if kind in ("base register", "new register", "register"):
            role = {"D": "D", "SI": "SI (scan)", "SE": "SE"}.get(pin, pin)
            return f"{kind} {role} on {clock_of(inst)}"
        return kind

    chains = 0
    cells = Counter()
    chain_count = Counter()
    seen = set()
    for inst in sorted(masters):
        kind = repair_kind(inst)
        if kind is None or inst in seen:
            continue
        # the head of this chain: follow the input back through repair cells
        head = inst
        while True:
            source = driver.get(input_net.get(head, ""), ("PORT", "?"))
            if source[0] != "PORT" and repair_kind(source[0]) is not None:
                head = source[0]
            else:
                break
        if head in seen:
            continue
        # every repair cell below the head, and the pins that the chain reaches
        members = []
        sinks = []
        stack = [head]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            members.append(current)
            for load, pin in loads.get(output_net.get(current, ""), []):
                if repair_kind(load) is not None:
                    stack.append(load)
                else:
                    sinks.append((load, pin))
        chains += 1
        driven_by = cell_class(driver.get(input_net.get(head, ""), ("PORT", "?"))[0])
        reached = sorted({sink_class(load, pin) for load, pin in sinks}) or ["nothing"]
        for member in members:
            key = (repair_kind(member), driven_by, " + ".join(reached))
            cells[key] += 1
        chain_count[(repair_kind(head), driven_by, " + ".join(reached))] += 1
    total = Counter()
    for (kind, _, _), count in cells.items():
        total[kind] += count
    print(f"repair cells: {sum(total.values())} in {chains} chains: "
          + ", ".join(f"{kind} {count}" for kind, count in total.most_common()))
    print(f"{'kind':6s} {'cells':>6s} {'chains':>6s}  driven by -> reaches")
    for key, count in sorted(cells.items(), key=lambda item: (-item[1], item[0])):
        kind, driven_by, reached = key
        print(f"{kind:6s} {count:6d} {chain_count[key]:6d}  {driven_by} -> {reached}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    if sys.argv[1] == "--layout":
        main(None, sys.argv[2])
    else:
        main(sys.argv[1], sys.argv[2])
