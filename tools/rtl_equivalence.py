import argparse
import glob
import os
import re
import subprocess
import sys

# eqcheck takes a netlist as its candidate and refused a second reference (exit 3, "candidate-unparsable ...:
# parameters on an instance"), so two RTL copies are compared in Yosys. Each box is cut out: its outputs become
# inputs shared by both copies and its inputs become outputs that must agree.

parser = argparse.ArgumentParser(description="equivalence of two RTL copies outside a black box")
parser.add_argument("--gold", required=True, help="folder of the reference copy, with rtl/, model/ and tb/cells/")
parser.add_argument("--gate", required=True, help="folder of the copy compared with it")
parser.add_argument("--gate-sed", help="sed script applied to the gate copy's RTL, for the bad inputs")
parser.add_argument("--top", default="hrm")
parser.add_argument("--box", default="hrm_sram")
parser.add_argument("--box-pin", action="append", default=[], metavar="PIN=NET",
                    help="a box pin that one copy lacks, taken there as the block's net NET")
parser.add_argument("--constant", action="append", default=[], metavar="INPUT=0|1")
parser.add_argument("--seq", type=int, default=4)
parser.add_argument("--work", required=True)
args = parser.parse_args()


def fail(message):
    print(f"RTL EQUIVALENCE FAIL: {message}")
    sys.exit(1)


def pairs(items, what):
    table = {}
    for item in items:
        if "=" not in item:
            fail(f"{what} {item} is not NAME=VALUE")
        name, value = item.split("=", 1)
        table[name] = value
    return table


def sources(root, sed, work):
    rtl = sorted(glob.glob(os.path.join(root, "rtl", "*.v")))
    cells = [os.path.join(root, "model", "fakeregfile_64x64.v"), os.path.join(root, "tb", "cells", "ICGx1_ASAP7_75t_R.v")]
    if not rtl:
        fail(f"no RTL in {root}/rtl")
    for name in cells:
        if not os.path.isfile(name):
            fail(f"{name} not found")
    if sed:
        if not os.path.isfile(sed):
            fail(f"{sed} not found")
        copy = os.path.join(work, "gate_sed")
        os.makedirs(copy, exist_ok=True)
        changed = 0
        for name in rtl:
            text = open(name).read()
            result = subprocess.run(["sed", "-f", sed, name], capture_output=True, text=True, check=True).stdout
            changed += result != text
            open(os.path.join(copy, os.path.basename(name)), "w").write(result)
        if changed == 0:
            fail(f"{sed} changes nothing in {root}/rtl")
        rtl = sorted(glob.glob(os.path.join(copy, "*.v")))
    return rtl + cells


def yosys(script, log):
    result = subprocess.run(["yosys", "-m", "slang", "-q", "-l", log, "-s", script], capture_output=True, text=True)
    if result.returncode != 0:
        tail = [line for line in open(log).read().splitlines() if line.strip()][-5:] if os.path.isfile(log) else []
        print("\n".join(tail))
        fail(f"yosys ended with {result.returncode}, see {log}")
    return open(log).read()


# each copy flat, its boxes turned into ports
def cut(name, files, work):
    netlist = os.path.join(work, f"{name}.il")
    script = os.path.join(work, f"{name}_cut.ys")
    log = os.path.join(work, f"{name}_cut.log")
    words = " ".join(files)
    open(script, "w").write(f"""read_slang --top {args.top} --blackboxed-module {args.box} {words}
hierarchy -top {args.top}
flatten
expose -evert {args.top}/t:{args.box}
write_rtlil {netlist}
""")
    text = yosys(script, log)
    ports = re.findall(rf"^New module port: {args.top}/(\S+) \({args.box}\)$", text, flags=re.M)
    if not ports:
        fail(f"no instance of {args.box} in the {name} copy")
    return netlist, ports


work = os.path.realpath(args.work)
os.makedirs(work, exist_ok=True)
box_pins = pairs(args.box_pin, "box pin")
constants = pairs(args.constant, "constant")
for name, value in constants.items():
    if value not in ("0", "1"):
        fail(f"constant {name}={value} is neither 0 nor 1")
gold, gold_ports = cut("gold", sources(args.gold, None, work), work)
gate, gate_ports = cut("gate", sources(args.gate, args.gate_sed, work), work)

# a pin that only one copy's box has is driven in the other by the net that --box-pin names
extra = {"gold": [], "gate": []}
for side, own, other in (("gold", gold_ports, gate_ports), ("gate", gate_ports, gold_ports)):
    for port in sorted(set(other) - set(own)):
        pin = port.rsplit(".", 1)[1]
        if pin not in box_pins:
            fail(f"box pin {port} is missing in the {side} copy and no --box-pin names it")
        extra[side].append((port, box_pins[pin]))


def prepare(side, netlist):
    lines = [f"read_rtlil {netlist}"]
    for port, net in extra[side]:
        lines += [f"add -output \\{port} 1", f"connect -set \\{port} {net}"]
    for name, value in constants.items():
        lines += [f"delete -port {args.top}/{name}", f"connect -set {name} 1'b{value}"]
    lines += [f"rename {args.top} {side}", f"design -stash {side}"]
    return lines


script = os.path.join(work, "prove.ys")
lines = prepare("gold", gold) + prepare("gate", gate)
lines += ["design -copy-from gold -as gold gold", "design -copy-from gate -as gate gate",
          "clk2fflogic", "opt_clean",
          "equiv_make gold gate equiv", "hierarchy -top equiv",
          "equiv_struct", "equiv_simple", f"equiv_induct -seq {args.seq}", "equiv_status"]
open(script, "w").write("\n".join(lines) + "\n")
log = os.path.join(work, "prove.log")
text = yosys(script, log)

status = re.search(r"Found (\d+) \$equiv cells in equiv:\s*\n\s*Of those cells (\d+) are proven and (\d+) are unproven",
                   text)
if not status:
    fail(f"no equiv_status summary in {log}")
found, proven, unproven = (int(value) for value in status.groups())
for port, net in extra["gold"] + extra["gate"]:
    print(f"box pin {port} taken as {net} where the box lacks it")
print(f"{len(gold_ports)} box pins cut in the gold copy, {len(gate_ports)} in the gate copy")
print(f"{found} equivalence points, {proven} proven, {unproven} unproven")
if unproven or not found:
    for line in re.findall(r"^\s*Unproven \$equiv.*$", text, flags=re.M)[:10]:
        print(line.strip())
    fail(f"{unproven} of {found} points unproven, see {log}")
print("RTL EQUIVALENCE PASS")
