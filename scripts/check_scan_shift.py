#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

NAME = "check-scan-shift"
KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]
PORT = re.compile(r"^(scan_in|scan_out)\[(\d+)\]$")


def stop(message):
    print(f"{NAME}: FAIL: {message}")
    sys.exit(1)


# The chain report opens with "chains: N, ...", then gives each chain as a line
# "chain I clock C in scan_in[I] out scan_out[I] length L ..." followed by its flops, one an indented line.
def read_chains(path):
    chains = []
    declared = None
    flops = 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if line.startswith("chains:"):
            found = re.match(r"chains: (\d+),", line)
            if not found:
                stop(f"{path} line {number} not understood: {line}")
            declared = int(found[1])
        elif line.startswith("chain "):
            if len(fields) < 10 or fields[2::2][:4] != ["clock", "in", "out", "length"] or not fields[9].isdigit():
                stop(f"{path} line {number} not understood: {line}")
            scan_in, scan_out = PORT.match(fields[5]), PORT.match(fields[7])
            if not scan_in or scan_in[1] != "scan_in" or not scan_out or scan_out[1] != "scan_out":
                stop(f"{path} line {number}: ports must be scan_in[N] and scan_out[N]: {line}")
            if chains and flops != chains[-1][3]:
                stop(f"{path}: chain {len(chains) - 1} lists {flops} flops, its length is {chains[-1][3]}")
            chains.append((int(scan_in[2]), int(scan_out[2]), fields[3], int(fields[9])))
            flops = 0
        elif line.startswith(" ") and chains and len(fields) == 1:
            flops += 1
        else:
            stop(f"{path} line {number} not understood: {line}")
    if not chains:
        stop(f"{path} lists no chain")
    if flops != chains[-1][3]:
        stop(f"{path}: chain {len(chains) - 1} lists {flops} flops, its length is {chains[-1][3]}")
    if declared != len(chains):
        stop(f"{path} declares {declared} chains and lists {len(chains)}")
    return chains


def top_ports(netlist, top):
    text = Path(netlist).read_text(errors="replace")
    match = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        stop(f"{netlist} has no module {top}")
    ports = {}
    for direction, width, name in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\\?\S+?)\s*;",
                                             match[2], re.M):
        high = int(width.strip()[1:].split(":")[0]) if width else 0
        ports[name] = (direction, high + 1 if width else 0)
    if not ports:
        stop(f"{netlist}: no port declarations found in {top}")
    return ports, set(re.findall(r"_ASAP7_75t_([A-Z]+)\b", text))


# Flop outputs get 20 ps, so that a clock edge reaching a flop through zero-delay buffers and
# clock gates a few events late still samples the previous flop's old value.
def write_models(kit, folder, flavours):
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    for flavour in sorted(flavours):
        for model in KIT_MODELS:
            text = (kit / model).read_text(errors="replace").replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
            if "SEQ" in model:
                text, count = re.subn(r"(module\s+(?:DFF|SDF)\w+.*?)buf \((QN?),", r"\1buf #(0.02) (\2,", text,
                                      flags=re.S)
                if count < len(re.findall(r"module\s+(?:DFF|SDF)\w+", text)):
                    stop(f"{model}: not every flop model has the output buffer that gets the delay")
            target = folder / model.replace("_RVT_", f"_{flavour}VT_").replace("empty", f"empty_{flavour}")
            target.write_text(text)
            files.append(target)
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top", default="tisza_mae")
    parser.add_argument("--out", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    args = parser.parse_args()

    for path in [args.netlist, args.chains, *args.models]:
        if not Path(path).is_file():
            stop(f"{path} is missing")
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    if not kit.is_dir():
        stop(f"no cell models in {kit}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    chains = read_chains(args.chains)
    ports, flavours = top_ports(args.netlist, args.top)
    clocks = sorted({clock for _, _, clock, _ in chains})

    # scan ports as buses, or as single bits named like bus bits
    scan_bits = {"scan_in": set(), "scan_out": set()}
    for name, (_, bits) in ports.items():
        single = PORT.match(name.lstrip("\\"))
        if name in scan_bits:
            scan_bits[name].update(range(max(bits, 1)))
        elif single:
            scan_bits[single[1]].add(int(single[2]))
    for port in ["scan_en", *clocks]:
        if port not in ports:
            stop(f"{args.top} has no port {port}")
    if not scan_bits["scan_in"] or scan_bits["scan_in"] != scan_bits["scan_out"]:
        stop(f"{args.top} has no matching scan_in and scan_out ports")
    width = max(scan_bits["scan_in"]) + 1
    for scan_in, scan_out, _, _ in chains:
        if scan_in not in scan_bits["scan_in"] or scan_out not in scan_bits["scan_out"]:
            stop(f"{args.top} has no port scan_in[{scan_in}] or scan_out[{scan_out}]")

    # chain table and the instance, for the bench to include
    lines = [f"localparam int CHAINS = {len(chains)};",
             f"localparam int SCAN_WIDTH = {width};",
             f"localparam int LONGEST = {max(length for *_, length in chains)};"]
    for name, column, kind in [("in_bit", 0, "int"), ("out_bit", 1, "int"), ("chain_clock", 2, "string"),
                               ("chain_length", 3, "int")]:
        lines.append(f"function automatic {kind} {name}(input int chain);")
        lines.append("  case (chain)")
        for index, chain in enumerate(chains):
            value = f'"{chain[column]}"' if kind == "string" else chain[column]
            lines.append(f"    {index}: return {value};")
        lines.append("    default: return " + ('""' if kind == "string" else "-1") + ";")
        lines.append("  endcase")
        lines.append("endfunction")
    (out / "scan_chains.svh").write_text("\n".join(lines) + "\n")

    connections = []
    for name, (direction, bits) in ports.items():
        single = PORT.match(name.lstrip("\\"))
        if name in scan_bits:
            value = "scan_in_drive" if name == "scan_in" else "scan_out_seen"
        elif single:
            value = f"{'scan_in_drive' if single[1] == 'scan_in' else 'scan_out_seen'}[{single[2]}]"
            name += " "
        elif name in clocks:
            value = "shift_clk"
        elif name == "scan_en":
            value = "1'b1"
        elif direction == "input":
            value = f"{max(bits, 1)}'d0"
        else:
            value = ""
        connections.append(f"  .{name}({value})")
    (out / "scan_dut.svh").write_text(f"{args.top} dut (\n" + ",\n".join(connections) + "\n);\n")

    models = write_models(kit, out / "cells", flavours)
    bench = Path("tests/scan/scan_shift_tb.sv")
    build = ["iverilog", "-g2012", "-gsupported-assertions", "-o", str(out / "scan_shift.vvp"), "-I", str(out),
             "-s", "scan_shift_tb", str(bench), args.netlist, *args.models, *map(str, models)]
    result = subprocess.run(build, capture_output=True, text=True)
    (out / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
        stop(f"iverilog could not build the bench: {errors[0] if errors else 'see ' + str(out / 'build.log')}")

    result = subprocess.run(["vvp", "-n", str(out / "scan_shift.vvp")], capture_output=True, text=True)
    (out / "run.log").write_text(result.stdout + result.stderr)
    report = [line for line in result.stdout.splitlines() if line.startswith("scan-shift")]
    print("\n".join(report))
    if result.returncode or not report or report[-1] != "scan-shift: pass":
        last = report[-1] if report else f"the simulation gave no result, see {out / 'run.log'}"
        stop(last.removeprefix("scan-shift: ").removeprefix("FAIL: "))
    print(f"{NAME}: pass, {len(chains)} chains on {', '.join(clocks)}")


if __name__ == "__main__":
    main()
