#!/usr/bin/env python3
"""Routed length of each regular net of a DEF, and the growth between two DEFs by class.

    net_lengths.py BASE.def ECO.def [--classes CLASSES.txt] [--out TABLE.csv]

Length is the sum of the routed segments' lengths (vias and patches count nothing), in um. A net's wiring is
"changed" when its set of routed segments and vias differs; its pins are "changed" when its connections differ.
CLASSES.txt (from the ECO stage's change report) may name nets as "patch NAME" or "repair NAME"; every other
net is classed by what the two DEFs show: new, pins changed, clock, re-laid (wiring changed, pins not) or kept.
"""
import re
import sys
from collections import defaultdict


def read_nets(path):
    """name -> (connections, wiring, length in DEF units); fails on a line that it cannot read."""
    nets = {}
    units = None
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        raise SystemExit(f"net_lengths: no UNITS line in {path}")
    units = int(match.group(1))
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = text.find("\nEND NETS", start.end() if start else 0)
    if not start or end < 0:
        raise SystemExit(f"net_lengths: no NETS section in {path}")
    body = text[start.end():end]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("- "):
            raise SystemExit(f"net_lengths: unread statement in {path}: {statement[:80]}")
        head, _, routing = statement.partition("+ ROUTED")
        name = head.split()[1]
        connections = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0]))
        wiring = []
        length = 0
        for part in re.split(r"\bNEW\b", routing) if routing else []:
            part = part.strip()
            if not part:
                continue
            wiring.append(" ".join(part.split()))
            tokens = part.split()
            points = []
            i = 1
            while i < len(tokens):
                if tokens[i] == "(":
                    close = tokens.index(")", i)
                    points.append(tokens[i + 1:close])
                    i = close + 1
                elif tokens[i] == "RECT":
                    i += 6
                else:
                    i += 1
            last = None
            for point in points:
                x, y = point[0], point[1]
                if last is not None:
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    length += abs(x - last[0]) + abs(y - last[1])
                else:
                    x, y = int(x), int(y)
                last = (x, y)
        nets[name] = (connections, frozenset(wiring), length / units)
    return nets


def main(argv):
    args = [a for a in argv if not a.startswith("--")]
    options = dict(a.split("=", 1) for a in argv if a.startswith("--") and "=" in a)
    if len(args) != 2:
        raise SystemExit(__doc__)
    base = read_nets(args[0])
    eco = read_nets(args[1])
    named = {}
    if "--classes" in options:
        for line in open(options["--classes"]):
            kind, name = line.split()
            named[name] = kind
    totals = defaultdict(lambda: [0, 0.0, 0.0])
    rows = []
    for name in sorted(set(base) | set(eco)):
        before = base.get(name)
        after = eco.get(name)
        if after is None:
            kind = "removed"
        elif name in named:
            kind = named[name]
        elif before is None:
            kind = "new"
        elif name.startswith("clknet") or name in ("clk", "axi_clk"):
            kind = "clock" if before[1] != after[1] else "kept"
        elif before[0] != after[0]:
            kind = "pins changed"
        elif before[1] != after[1]:
            kind = "re-laid"
        else:
            kind = "kept"
        length_before = before[2] if before else 0.0
        length_after = after[2] if after else 0.0
        total = totals[kind]
        total[0] += 1
        total[1] += length_before
        total[2] += length_after
        rows.append((name, kind, length_before, length_after))
    if "--out" in options:
        with open(options["--out"], "w") as out:
            out.write("net,class,base_um,eco_um\n")
            for name, kind, b, a in rows:
                out.write(f"{name},{kind},{b:.3f},{a:.3f}\n")
    print(f"{'class':14s} {'nets':>7s} {'base um':>11s} {'eco um':>11s} {'growth um':>11s}")
    grand = [0, 0.0, 0.0]
    for kind in sorted(totals, key=lambda k: -(totals[k][2] - totals[k][1])):
        count, b, a = totals[kind]
        grand = [grand[0] + count, grand[1] + b, grand[2] + a]
        print(f"{kind:14s} {count:7d} {b:11.0f} {a:11.0f} {a - b:+11.0f}")
    print(f"{'all':14s} {grand[0]:7d} {grand[1]:11.0f} {grand[2]:11.0f} {grand[2] - grand[1]:+11.0f}")


if __name__ == "__main__":
    main(sys.argv[1:])
