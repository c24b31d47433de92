import argparse
import os
import re
import shutil
import subprocess
import sys

# eqcheck refuses a gatesyn reference as its candidate (exit 3, "candidate-unparsable ...: parameters on an
# instance"), so the gated wrapper is synthesized first. Its netlist is proved equal to the gated RTL, then to the
# ungated wrapper with the clock gates taken as enables. Both wrappers keep the register file model as RTL.

parser = argparse.ArgumentParser(description="proof that the gated register file wrapper acts as the ungated one")
parser.add_argument("--gold", required=True, help="folder of the ungated copy, with rtl/ and model/")
parser.add_argument("--gate", required=True, help="folder of the gated copy, with rtl/ and model/")
parser.add_argument("--gate-sed", help="sed script applied to the gated wrapper, for the bad input")
parser.add_argument("--platform", required=True, help="ASAP7 platform folder, for the cell libraries")
parser.add_argument("--constant", action="append", default=[], metavar="INPUT=0|1")
parser.add_argument("--threads", type=int, default=8)
parser.add_argument("--budget", type=int, default=600, help="wall seconds of each eqcheck run")
parser.add_argument("--work", required=True)
args = parser.parse_args()

top = "hrm_sram"
gate_cell = "ICGx1_ASAP7_75t_R"


def fail(message):
    print(f"WRAPPER PROOF FAIL: {message}")
    sys.exit(1)


def need(name):
    if not os.path.isfile(name):
        fail(f"{name} not found")
    return os.path.realpath(name)


def run(command, log, cwd=None):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd)
    return result.returncode


def tail(log, count=5):
    lines = [line for line in open(log).read().splitlines() if line.strip()]
    print("\n".join(lines[-count:]))


work = os.path.realpath(args.work)
shutil.rmtree(work, ignore_errors=True)
inputs = os.path.join(work, "in")
sources = os.path.join(work, "src")
for folder in (inputs, sources, os.path.join(work, "out")):
    os.makedirs(folder)

constants = {}
for item in args.constant:
    name, _, value = item.partition("=")
    if value not in ("0", "1"):
        fail(f"constant {item} is not INPUT=0 or INPUT=1")
    constants[name] = value

library_dir = os.path.join(args.platform, "lib", "NLDM")
libraries = [need(os.path.join(library_dir, name)) for name in (
    "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz", "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")]
lib_words = [word for name in libraries for word in ("--lib", name)]

gold_wrapper = need(os.path.join(args.gold, "rtl", "hrm_sram.v"))
gold_model = need(os.path.join(args.gold, "model", "fakeregfile_64x64.v"))
gate_wrapper = need(os.path.join(args.gate, "rtl", "hrm_sram.v"))
gate_files = [need(os.path.join(args.gate, "rtl", "hrm_clock_gate.v")),
              need(os.path.join(args.gate, "model", "fakeregfile_64x64.v"))]

# bad input
if args.gate_sed:
    changed = subprocess.run(["sed", "-f", need(args.gate_sed), gate_wrapper], capture_output=True, text=True,
                             check=True).stdout
    if changed == open(gate_wrapper).read():
        fail(f"{args.gate_sed} changes nothing in {gate_wrapper}")
    gate_wrapper = os.path.join(sources, "hrm_sram_gated.v")
    open(gate_wrapper, "w").write(changed)

# the ungated wrapper has no scan_en, so its copy takes one that nothing reads, as eqcheck pairs the top ports by name
text = open(gold_wrapper).read()
if re.search(r"\binput\s+scan_en\b", text):
    gold_copy = gold_wrapper
else:
    text, count = re.subn(r"^(\s*)input\s+clk\s*,", r"\g<0>\n\1input scan_en,", text, count=1, flags=re.M)
    if count != 1:
        fail(f"no 'input clk,' in {gold_wrapper} to put scan_en beside")
    gold_copy = os.path.join(sources, "hrm_sram_ungated.v")
    open(gold_copy, "w").write(text)

# references and the gated netlist
steps = [
    ("ungated_ref", ["gatesyn", "ref", "--top", top, *lib_words, "--findings", f"{inputs}/ungated.findings",
                     "-o", f"{inputs}/ungated.v", gold_copy, gold_model]),
    ("gated_ref", ["gatesyn", "ref", "--top", top, *lib_words, "--findings", f"{inputs}/gated.findings",
                   "-o", f"{inputs}/gated.v", gate_wrapper, *gate_files]),
    ("gated_synth", ["gatesyn", "--top", top, *lib_words, "--threads", str(args.threads), "--same-polarity",
                     "--stages", f"{inputs}/stages", "-o", f"{inputs}/gated_net.v", gate_wrapper, *gate_files]),
]
for name, command in steps:
    log = os.path.join(work, f"{name}.log")
    status = run(command, log)
    if status != 0:
        tail(log)
        fail(f"{name} ended with {status}, see {log}")

# the register file must be logic in every form, and both gates must survive synthesis
for name in ("ungated", "gated"):
    boxes = [line for line in open(f"{inputs}/{name}.v.boxes").read().splitlines()
             if line.strip() and not line.startswith("/*")]
    if boxes:
        fail(f"the {name} reference has black boxes: {', '.join(boxes)}")
netlist = open(f"{inputs}/gated_net.v").read()
gates = len(re.findall(rf"^\s*{gate_cell}\s", netlist, flags=re.M))
if gates != 2:
    fail(f"{gates} instances of {gate_cell} in the gated netlist, 2 expected")
if not re.search(r"^\s*DFF", netlist, flags=re.M):
    fail("no flip-flop in the gated netlist, so the register file was not synthesized")

quoted = ", ".join(f"'{name}'" for name in libraries)
constant_line = ""
if constants:
    constant_line = "constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}\n"


# golden_x: dont_care because the model reads x on a write to the address being read, in both wrappers alike
def job(name, golden, extra):
    text = f"""input_paths:
  - ['in/{golden}.v', 'in/{golden}.v.boxes']
  - ['in/gated_net.v', 'in/{golden}.v.boxes']
verilog_design1_top: '{top}'
verilog_design2_top: '{top}'
liberty_files: [{quoted}]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk']
{extra}{constant_line}hints: ['in/stages']
threads: {args.threads}
budget_wall_s: {args.budget}
report_json: 'out/{name}.json'
log_file: 'out/{name}.log'
"""
    open(os.path.join(work, f"{name}.yaml"), "w").write(text)


job("synthesis", "gated", "")
job("wrapper", "ungated", "clock_gates: as_enables\n")

# eqcheck refuses a path through a symbolic link, so it runs in the resolved folder
for name, what in (("synthesis", "gated netlist against the gated RTL"),
                   ("wrapper", "gated netlist against the ungated wrapper")):
    log = os.path.join(work, f"{name}.out")
    status = run(["eqcheck", "--config", f"{name}.yaml"], log, cwd=work)
    verdicts = re.findall(r"Verdict: (.*)$", open(log).read(), flags=re.M)
    if not verdicts:
        tail(log)
        fail(f"{what}: eqcheck ended with {status} and no verdict, see {log}")
    print(f"{what}: {verdicts[-1]}")
    if status != 0:
        for line in re.findall(r"diagnosis: .*$", open(log).read(), flags=re.M)[:5]:
            print(line)
        fail(f"{what}: exit {status}, see {log}")

shutil.rmtree(f"{inputs}/stages", ignore_errors=True)
print("WRAPPER PROOF PASS")
