"""Power at the workload by class, from a sign-off run's folder, for the run records.

usage: power_classes.py OUT [OUT...]   (OUT: build/signoff/NAME, after a run with the power check)

The register files' own power is split into their clock pins (each clock pin's toggle rate in the workload times its
energy an edge in their Liberty), their other pins, and their leakage; the estimate is the configuration's
power.macro_mw for each. Clock tree, sequential and combinational are the sign-off's own figures. Leakage is split
into the register files' and the cells'.
"""
import json
import re
import sys

MACRO = "fakeregfile_64x64"
CLOCK_PINS = ("rclk", "wclk")


def pin_energy(liberty, pin):
    # mean of the rise and fall energy of the pin's internal power, first table entry
    text = open(liberty).read()
    block = re.search(r"pin\s*\(\s*%s\s*\)\s*\{(.*?)\n    \}" % pin, text, re.S)
    if not block:
        sys.exit(f"power_classes: no pin {pin} in {liberty}")
    values = [float(re.search(r'values\s*\(\s*"([-0-9.e]+)', part).group(1))
              for part in re.findall(r"(?:rise|fall)_power\s*\([^)]*\)\s*\{.*?\}", block.group(1), re.S)]
    if len(values) != 2:
        sys.exit(f"power_classes: {pin} in {liberty} has {len(values)} energy tables, not 2")
    return sum(values) / 2 * 1e-12


def activity(path):
    rates = {}
    for line in open(path):
        found = re.match(r'set "::so::activity\((.*)\)" \{([-0-9.e+]+) ', line)
        if found:
            rates[found.group(1).replace("\\", "")] = float(found.group(2))
    return rates


def classes(out):
    figures = json.load(open(f"{out}/report.json"))["figures"]
    energy = {pin: pin_energy(f"{out}/power/macro0.lib", pin) for pin in CLOCK_PINS}
    rates = activity(f"{out}/activity/activity.tcl")
    clock_pins = own = leakage = 0.0
    count = 0
    for line in open(f"{out}/power/instances.tsv"):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6 or fields[1] != MACRO:
            continue
        count += 1
        own += float(fields[2]) + float(fields[3])
        leakage += float(fields[4])
        for pin in CLOCK_PINS:
            name = f"{fields[0]}.{pin}"
            if name not in rates:
                sys.exit(f"power_classes: no activity for {name}")
            clock_pins += rates[name] * energy[pin]
    if not count:
        sys.exit(f"power_classes: no {MACRO} in {out}/power/instances.tsv")
    mw = 1e3
    macro = figures["macro_power_mw"]
    estimate = macro - (own + leakage) * mw
    table = [
        ("register file clock pins", clock_pins * mw),
        ("register file other pins", (own - clock_pins) * mw),
        ("register file leakage", leakage * mw),
        ("register file estimate", estimate),
        ("clock tree", figures["clock_power_mw"]),
        ("sequential", figures["sequential_power_mw"]),
        ("combinational", figures["combinational_power_mw"]),
    ]
    total = sum(value for _, value in table)
    if abs(total - figures["power_mw"]) > 0.01:
        sys.exit(f"power_classes: classes add up to {total:.3f} mW, the sign-off's power is {figures['power_mw']:.3f}")
    table.append(("all", figures["power_mw"]))
    table.append(("leakage, register files", leakage * mw))
    table.append(("leakage, cells", figures["leakage_power_mw"] - leakage * mw))
    return table


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    columns = [classes(out) for out in sys.argv[1:]]
    print("%-26s" % "mW" + "".join(" %12s" % out.rstrip("/").split("/")[-1] for out in sys.argv[1:]))
    for row, (name, _) in enumerate(columns[0]):
        print("%-26s" % name + "".join(" %12.2f" % column[row][1] for column in columns))


if __name__ == "__main__":
    main()
