#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

WINDOW = 256
PERIOD_NS = 10


def fail(message):
    print(f"scan_sim: FAIL, {message}")
    sys.exit(1)


def read_chains(path):
    chains = {}
    with open(path) as report:
        header = report.readline().split()
        if header[:3] != ["chain", "clock", "length"]:
            fail(f"{path} does not start with the chain table")
        for number, line in enumerate(report, 2):
            words = line.split()
            if not words:
                continue
            if len(words) < 3 or not words[0].isdigit() or not words[2].isdigit():
                fail(f"{path}:{number} is no chain line: {line.strip()}")
            chains[int(words[0])] = (words[1], int(words[2]))
    if not chains:
        fail(f"{path} lists no chain")
    return chains


def read_netlist(path, top):
    text = Path(path).read_text()
    match = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"{path} has no module {top}")
    body = match.group(2)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    cells = {}
    spare_flops = 0
    for master, name in re.findall(r"^\s*([A-Za-z]\w*_ASAP7_75t_\w+)\s+(\S+)\s*\(", body, re.M):
        cells[master] = cells.get(master, 0) + 1
        spare_flops += name.startswith("spare_") and master.startswith("SDFH")
    return ports, cells, spare_flops


def kit_models(platform, flavours, work):
    # the kit's combinational models for every flavour, without the table primitives, which the simulator can't read
    files = []
    for source in sorted(Path(platform, "verilog", "stdcell").glob("asap7sc7p5t_*_RVT_TT_*.v")):
        if "_SEQ_" in source.name:
            continue
        text = re.sub(r"^`ifdef _udp_def_\w+\s*`else.*?`endif\s*$", "", source.read_text(), flags=re.S | re.M)
        if re.search(r"^\s*primitive\b", text, re.M):
            fail(f"{source} keeps a primitive after the sequential ones were taken out")
        for flavour in flavours:
            target = work / source.name.replace("_RVT_", f"_{flavour}_")
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour[:-2]}", text))
            files.append(target)
    return files


def own_models(cells, work):
    # scan flip-flops, clock gates and physical cells
    lines = []
    for master in sorted(cells):
        if re.match(r"SDFH\w*_ASAP7", master):
            lines += [f"module {master} (output reg QN, input D, SE, SI, CLK);",
                      "    always @(posedge CLK) QN <= ~(SE ? SI : D);", "endmodule"]
        elif re.match(r"ICG\w*_ASAP7", master):
            # the enable is latched while the clock is low
            lines += [f"module {master} (output GCLK, input ENA, SE, CLK);", "    reg enabled;",
                      "    always_latch if (!CLK) enabled = ENA | SE;", "    assign GCLK = CLK & enabled;", "endmodule"]
        elif re.match(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7", master):
            lines += [f"module {master} ();", "endmodule"]
        elif re.match(r"(DFF|DHL|DLL|SDFL)\w*_ASAP7", master):
            fail(f"the netlist holds {cells[master]} {master}, which the shift test has no model for")
    target = work / "sequential.v"
    target.write_text("\n".join(lines) + "\n")
    return target


def bench(top, ports, chains, work):
    scan_width = len(chains)
    length = max(length for clock, length in chains.values())
    cycles = length + WINDOW
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in ("scan_in", "scan_out", "scan_en") or direction == "output":
            connections.append(f".{name}({name})")
        elif name in ("clk", "axi_clk"):
            connections.append(f".{name}(clock)")
        else:
            connections.append(f".{name}('0)")
    outputs = [f"    wire {width} {name};" for name, (direction, width) in sorted(ports.items())
               if direction == "output" and name != "scan_out"]
    lengths = ", ".join(str(chains[index][1]) for index in range(scan_width))
    text = f"""`timescale 1ns/1ps
module scan_tb;
    localparam int CHAINS = {scan_width};
    localparam int CYCLES = {cycles};
    localparam int WINDOW = {WINDOW};
    localparam int LENGTH [CHAINS] = '{{{lengths}}};
    reg clock = 0;
    reg scan_en = 1;
    reg [CHAINS-1:0] scan_in = 0;
    wire [CHAINS-1:0] scan_out;
{chr(10).join(outputs)}
    reg [CHAINS-1:0] sent [CYCLES];
    reg [CHAINS-1:0] seen [CYCLES];

    {top} dut ({", ".join(connections)});

    // both clocks shift together, as in mode shift
    always #{PERIOD_NS / 2} clock = ~clock;

    initial begin
        int errors [CHAINS];
        int inverted [CHAINS];
        int failed = 0;
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge clock);
            seen[cycle] = scan_out;
            scan_in = CHAINS'($urandom);
            sent[cycle] = scan_in;
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            errors[chain] = 0;
            inverted[chain] = LENGTH[chain] % 2;
            for (int cycle = CYCLES - WINDOW; cycle < CYCLES; cycle++)
                if (seen[cycle][chain] !== (sent[cycle - LENGTH[chain]][chain] ^ inverted[chain][0]))
                    errors[chain]++;
            if (errors[chain] == 0 && inverted[chain])
                $display("PASS chain %0d: %0d flip-flops, %0d bits out inverted", chain, LENGTH[chain], WINDOW);
            else if (errors[chain] == 0)
                $display("PASS chain %0d: %0d flip-flops, %0d bits out as sent", chain, LENGTH[chain], WINDOW);
            else begin
                $display("FAIL chain %0d: %0d flip-flops, %0d of %0d bits wrong", chain, LENGTH[chain], errors[chain], WINDOW);
                failed++;
            end
        end
        $display("%0d passed, %0d failed", CHAINS - failed, failed);
        if (failed)
            $fatal(1, "scan shift failed");
        $finish;
    end
endmodule
"""
    target = work / "scan_tb.sv"
    target.write_text(text)
    return target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain table of the stitch step")
    parser.add_argument("--top", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--flavours", required=True)
    parser.add_argument("--models", default="", help="models of the macros")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    command = shlex.split(os.environ.get("SCAN_SIM_CMD", ""))
    if not command:
        fail("SCAN_SIM_CMD names no simulator")
    for path in [arguments.netlist, arguments.chains] + arguments.models.split():
        if not Path(path).is_file():
            fail(f"{path} is missing")
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    chains = read_chains(arguments.chains)
    ports, cells, spare_flops = read_netlist(arguments.netlist, arguments.top)
    if "scan_in" not in ports or "scan_out" not in ports or "scan_en" not in ports:
        fail(f"{arguments.netlist} has no scan_in, scan_out or scan_en port")
    width = ports["scan_in"][1]
    if sorted(chains) != list(range(int(re.match(r"\[(\d+):", width).group(1)) + 1 if width else 1)):
        fail(f"the chain table lists chains {sorted(chains)}, the netlist has scan_in{width}")
    # spare flip-flops (spare_*) are tied low and on no chain
    flops = sum(count for master, count in cells.items() if master.startswith("SDFH")) - spare_flops
    chained = sum(length for clock, length in chains.values())
    if flops != chained:
        fail(f"the netlist holds {flops} scan flip-flops besides {spare_flops} spares, the chains {chained}")
    print(f"scan_sim: {len(chains)} chains, {chained} flip-flops, {WINDOW} bits compared on each, "
          f"{spare_flops} spare flip-flops left out")

    flavours = sorted({master.rsplit("_", 1)[1] + "VT" for master in cells})
    flavours = [flavour for flavour in arguments.flavours.split() if flavour in flavours]
    sources = kit_models(arguments.platform, flavours, work) + [own_models(cells, work)]
    sources += [Path(path).resolve() for path in arguments.models.split()]
    sources += [Path(arguments.netlist).resolve(), bench(arguments.top, ports, chains, work)]

    build = command + ["--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique",
                       "--x-assign", "unique", "--top-module", "scan_tb", "-Mdir", str(work / "obj"), "-o", "scan_tb"]
    build += [str(source) for source in sources]
    log = work / "build.log"
    try:
        with open(log, "w") as output:
            result = subprocess.run(build, stdout=output, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the build ran over {arguments.timeout} s, see {log}")
    except FileNotFoundError:
        fail(f"no simulator {command[0]}")
    if result.returncode:
        fail(f"the build failed ({result.returncode}), see {log}")

    run = [str(work / "obj" / "scan_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"]
    try:
        result = subprocess.run(run, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the shift ran over {arguments.timeout} s")
    (work / "run.log").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    verdicts = [line for line in lines if re.match(r"(PASS|FAIL) chain \d+:", line)]
    print("\n".join(verdicts))
    summary = [line for line in lines if re.fullmatch(r"\d+ passed, \d+ failed", line)]
    if summary:
        print(summary[-1])
    if result.returncode or len(verdicts) != len(chains) or not summary:
        fail(f"the shift ended with {result.returncode} and {len(verdicts)} chain verdicts, see {work / 'run.log'}")
    print("scan_sim: PASS")


if __name__ == "__main__":
    main()
