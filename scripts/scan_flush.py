#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import subprocess
import sys

CHAINS = 9
SETTLE = 256

parser = argparse.ArgumentParser(description="Shift a random pattern through every scan chain of the stitched netlist in Icarus.")
parser.add_argument("database", nargs="?", help="stitched database, written out as a netlist first")
parser.add_argument("--netlist", help="netlist to simulate instead of the database's")
parser.add_argument("--work", default="build/scan_flush")
arguments = parser.parse_args()
if not arguments.database and not arguments.netlist:
    parser.error("give a database or --netlist")

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
os.makedirs(arguments.work, exist_ok=True)

# netlist from the database
netlist = arguments.netlist
if not netlist:
    netlist = os.path.join(arguments.work, "stitched.v")
    script = os.path.join(arguments.work, "write_netlist.tcl")
    with open(script, "w") as file:
        file.write(f"read_db {os.path.abspath(arguments.database)}\nwrite_verilog {os.path.abspath(netlist)}\n")
    subprocess.run(["openroad", "-no_init", "-exit", script], check=True, stdout=subprocess.DEVNULL)
text = open(netlist).read()

# The kit models only its RVT cells. The LVT and SLVT cells have the same function, so their
# models are the RVT ones under the other names.
kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
library = "".join(open(path).read() for path in sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*_RVT_TT_*.v"))))
cells = os.path.join(arguments.work, "cells.v")
with open(cells, "w") as file:
    for flavour in ("R", "L", "SL"):
        file.write(library.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))

# taps and other cells without a model have no pins
defined = set(re.findall(r"^\s*module\s+(\w+)", library, re.M))
defined |= {name.replace("_ASAP7_75t_R", suffix) for name in defined for suffix in ("_ASAP7_75t_L", "_ASAP7_75t_SL")}
views = [os.path.join(root, "views", name) for name in ("fakeram_256x64_model.sv", "fakeram7_128x64_model.sv", "td_sensor_model.sv")]
for view in views:
    defined |= set(re.findall(r"^\s*module\s+(\w+)", open(view).read(), re.M))
empty = os.path.join(arguments.work, "empty_cells.v")
with open(empty, "w") as file:
    for master in sorted(set(re.findall(r"^\s*(\w+)\s+\S+\s*\(\s*\);", text, re.M)) - defined):
        file.write(f"module {master}; endmodule\n")

# top ports and flops
top = re.search(r"^module\s+(\w+)\s*\(", text, re.M).group(1)
body = text[text.index(f"module {top}"):]
ports = []
for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
    for name in names.split(","):
        ports.append((direction, width or "", name.strip()))
flops = len(re.findall(r"^\s*SDFH\w+\s+\S+\s*\(", text, re.M))

# random scan data, one column for each chain
cycles = flops // 8 + 64 + 2 * SETTLE
generator = random.Random(7)
pattern = ["".join(generator.choice("01") for _ in range(CHAINS)) for _ in range(cycles)]
with open(os.path.join(arguments.work, "pattern.txt"), "w") as file:
    file.write("\n".join(pattern) + "\n")

# testbench
lines = ["`timescale 1ns/10ps", "module scan_flush;"]
for direction, width, name in ports:
    lines.append(f"  {'reg' if direction == 'input' else 'wire'} {width} {name};")
lines.append(f"  reg [{CHAINS - 1}:0] pattern [0:{cycles - 1}];")
lines.append("  integer cycle, log;")
lines.append(f"  {top} dut ({', '.join(f'.{name}({name})' for _, _, name in ports)});")
lines.append("  initial begin")
for direction, width, name in ports:
    if direction == "input":
        lines.append(f"    {name} = 0;")
lines.append("    scan_en = 1;")
lines.append(f"    $readmemb(\"{os.path.abspath(os.path.join(arguments.work, 'pattern.txt'))}\", pattern);")
lines.append(f"    log = $fopen(\"{os.path.abspath(os.path.join(arguments.work, 'shifted.txt'))}\");")
lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
lines.append("      #2;")
lines.append("      $fdisplay(log, \"%b\", scan_out);")
lines.append("      scan_in = pattern[cycle];")
lines.append("      #3;")
lines.append("      clk = 1; pclk = 1;")
lines.append("      #5;")
lines.append("      clk = 0; pclk = 0;")
lines.append("    end")
lines.append("    $fclose(log);")
lines.append("    $finish;")
lines.append("  end")
lines.append("endmodule")
bench = os.path.join(arguments.work, "scan_flush.sv")
with open(bench, "w") as file:
    file.write("\n".join(lines) + "\n")

image = os.path.join(arguments.work, "scan_flush.vvp")
stimulus = os.path.join(root, "tb", "td_sensor_stimulus.sv")
subprocess.run(["iverilog", "-g2012", "-o", image, stimulus, *views, bench, netlist, cells, empty], check=True, stderr=subprocess.DEVNULL)
subprocess.run(["vvp", "-n", image], check=True, stdout=subprocess.DEVNULL)

# Each scan_out must repeat its scan_in exactly a chain's length later. Every SDFH stage
# inverts, so a chain of odd length returns the pattern inverted.
observed = [line.strip() for line in open(os.path.join(arguments.work, "shifted.txt"))]
failed = False
lengths = []
for chain in range(CHAINS):
    column = CHAINS - 1 - chain
    sent = "".join(row[column] for row in pattern)
    inverted = sent.translate(str.maketrans("01", "10"))
    seen = "".join(row[column] for row in observed)
    found = None
    for length in range(1, cycles - SETTLE):
        expected = inverted if length % 2 else sent
        if seen[length:] == expected[:cycles - length]:
            found = length
            break
    lengths.append(found)
    print(f"chain {chain}: " + (f"{found} flops" if found else "no shifted copy of the pattern on scan_out"))
    failed |= found is None

if not failed:
    core = lengths[:8]
    print(f"{sum(lengths)} flops on chains, {flops} scan flops in the netlist")
    if sum(lengths) != flops:
        print("FAIL: the chains do not hold every scan flop")
        failed = True
    if max(core) - min(core) > 2:
        print(f"FAIL: clk chains from {min(core)} to {max(core)} flops")
        failed = True

print("FAIL" if failed else "PASS")
sys.exit(1 if failed else 0)
