import os
import re
import shutil
import subprocess
import sys


def libraries():
    platform = os.environ["PLATFORM_DIR"]
    files = []
    for vt in os.environ["VT_LIST"].split():
        files.append(f"{platform}/lib/NLDM/asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz")
        for group in ("SIMPLE", "AO", "OA"):
            files.append(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{vt}_SS_nldm_211120.lib.gz")
        files.append(f"{platform}/lib/NLDM/asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib")
    for macro in os.environ["MACROS"].split():
        files.append(f"{platform}/lib/NLDM/{macro}.lib")
    return [os.path.realpath(name) for name in files]


def without_port(source, target, port):
    # the scan outputs exist only in the netlist, so they become plain wires there
    text = open(source).read()
    head = re.search(r"module\s+\w+\s*\(", text)
    end = text.index(");", head.end())
    ports = re.sub(rf",\s*\\?{port}\b|\b{port}\s*,", "", text[head.end():end], count=1)
    text = text[:head.end()] + ports + text[end:]
    text, count = re.subn(rf"^(\s*)output\s+(\[[^\]]*\]\s*)?{port}\s*;", rf"\1wire \2{port};", text, flags=re.M)
    if count != 1:
        sys.exit(f"equivalence: no output {port} in {source}")
    open(target, "w").write(text)


def main():
    netlist, work = sys.argv[1], os.path.realpath(sys.argv[2])
    top = os.environ["DESIGN_NAME"]
    stages = os.path.realpath(os.path.join(os.environ["SYNTH_DIR"], "stages"))
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    os.makedirs(os.path.join(work, "out"))

    lib_words = [word for name in libraries() for word in ("--lib", name)]
    rtl = [os.path.realpath(name) for name in os.environ["RTL_FILES"].split()]
    subprocess.run(["gatesyn", "ref", "--top", top, *lib_words, "--remove-port", "scan_out",
                    "--findings", f"{inputs}/findings.txt", "-o", f"{inputs}/ref.v", *rtl], check=True)
    without_port(netlist, f"{inputs}/net.v", "scan_out")
    shutil.copytree(stages, f"{inputs}/stages")

    quoted = ", ".join(f"'{name}'" for name in libraries())
    job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '{top}'
verilog_design2_top: '{top}'
liberty_files: [{quoted}]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'axi_clk']
control_rule: off
constants: {{scan_en: 0}}
hints: ['in/stages']
threads: {os.environ.get("NUM_CORES", "4")}
budget_wall_s: 3600
report_json: 'out/report.json'
log_file: 'out/eqcheck.log'
"""
    open(os.path.join(work, "job.yaml"), "w").write(job)
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    print(f"equivalence: eqcheck ended with {result.returncode}; 0 alone is a proof")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
