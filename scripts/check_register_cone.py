#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description="Prove that registers' next states are the same functions in two netlists.")
parser.add_argument("reference", help="netlist the registers are compared against, as synthesized")
parser.add_argument("implementation", help="netlist under check, as laid out")
parser.add_argument("registers", nargs="*", help="register names, the same in both netlists")
parser.add_argument("--points", help="a list of points left undecided, whose 'undecided registers' lines name more")
parser.add_argument("--work", default="build/register_cone")
parser.add_argument("--hold", action="append", default=["scan_en=0"], help="input held at a value, as NAME=0 or NAME=1")
arguments = parser.parse_args()
os.makedirs(arguments.work, exist_ok=True)

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
FLOP = re.compile(r"^(DFF|SDF)")


# Synthesis keeps the walkers as modules, and the layout is flat with a slash after the walker's
# instance name, so each netlist is flattened that way first, with the kit's cells and the macros
# as black boxes.
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def flatten(path, name):
    boxes = sorted(glob.glob(os.path.join(KIT, "lib", "NLDM", "asap7sc7p5t_*_TT_nldm_*.lib*")))
    boxes += [os.path.join(KIT, "lib", "NLDM", f"{macro}.lib") for macro in ("fakeram_256x64", "fakeram7_128x64")]
    boxes.append(os.path.join(ROOT, "views", "td_sensor_tt.lib"))
    flat = os.path.join(arguments.work, f"{name}.v")
    commands = [f"read_liberty -lib -ignore_miss_dir -overwrite {library}" for library in boxes]
    commands += [f"read_verilog -sv {os.path.abspath(path)}", "hierarchy -auto-top", "setattr -mod -unset keep_hierarchy", "flatten -separator /", "opt_clean -purge",
                 f"write_verilog -noattr {flat}"]
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"REGISTER CONE FAIL: yosys could not flatten {path}\n{result.stderr}")
    return flat


def read(path):
    text = open(path).read()
    top = re.search(r"^module\s+(\w+)\s*\(", text, re.M).group(1)
    body = text[text.index(f"module {top}("):]
    body = body[:body.index("endmodule")]
    inputs = set()
    for width, names in re.findall(r"^\s*input\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                inputs |= {f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)}
            else:
                inputs.add(name)
    cells = {}
    drivers = {}
    macros = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {pin: (net or "").strip() for pin, net in PIN.findall(pins)}
        cells[name.strip()] = (master, connections)
        for pin, net in connections.items():
            if not net:
                continue
            if "_ASAP7_75t_" not in master:
                macros[net] = f"{plain(name.strip())}/{pin}"
            elif pin in ("Y", "QN", "Q", "CON", "SN", "H", "L"):
                drivers[net] = (name.strip(), pin)
    return inputs, cells, drivers, macros


def plain(name):
    return name[1:] if name.startswith("\\") else name


def signal(name):
    return "s_" + re.sub(r"\W", "_", plain(name))


# The cone of the register's D pin, back to flop and macro outputs and the top's inputs. Those
# are the cone's inputs, named after the cell and its pin or after the port, so that both cones
# share them.
def cone(netlist, register_name):
    path, (inputs, cells, drivers, macros) = netlist
    register = next((name for name in cells if plain(name) == register_name
                     or plain(name).startswith(register_name + "$")), None)
    if register is None:
        raise LookupError(f"{register_name} is not in {path}")
    start = cells[register][1]["D"]
    boundary = {}
    kept = {}
    stack = [start]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in drivers:
            name, pin = drivers[net]
            master, connections = cells[name]
            if FLOP.match(master):
                boundary[net] = f"{plain(name)}/{pin}"
                continue
            kept[name] = (master, connections)
            for other, value in connections.items():
                if other not in ("Y", "CON", "SN", "H", "L") and value:
                    stack.append(value)
        elif plain(net) in inputs or net in inputs:
            boundary[net] = plain(net)
        elif net in macros:
            boundary[net] = macros[net]
        elif net in ("1'b0", "1'b1"):
            continue
        else:
            raise LookupError(f"net {net} in {path} has no driver")
    return start, boundary, kept


def write(module, start, boundary, kept, names, path):
    held = dict(item.split("=") for item in arguments.hold)
    lines = [f"module {module} ({', '.join(signal(name) for name in names)}, next_state);"]
    for name in names:
        lines.append(f"  input {signal(name)};")
    lines.append("  output next_state;")
    nets = set()
    for name, (master, connections) in kept.items():
        nets |= {value for value in connections.values() if value and value not in ("1'b0", "1'b1")}
    for net in sorted(nets):
        lines.append(f"  wire {signal(net)};")
    for net, name in boundary.items():
        value = held.get(name)
        lines.append(f"  assign {signal(net)} = {value if value is not None else signal(name)};")
    for index, (name, (master, connections)) in enumerate(sorted(kept.items())):
        pins = ", ".join(f".{pin}({value if value in ('1' + chr(39) + 'b0', '1' + chr(39) + 'b1') else signal(value)})"
                         for pin, value in connections.items() if value)
        lines.append(f"  {master} cell_{index} ({pins});")
    lines.append(f"  assign next_state = {signal(start)};")
    lines.append("endmodule")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


registers = list(arguments.registers)
if arguments.points:
    if not os.path.exists(arguments.points):
        sys.exit(f"REGISTER CONE FAIL: no list of points at {arguments.points}")
    for line in open(arguments.points):
        if line.startswith("undecided registers "):
            registers += line.split()[2:]
    if not registers:
        print(f"REGISTER CONE PASS: {arguments.points} leaves no register undecided")
        sys.exit(0)
if not registers:
    sys.exit("REGISTER CONE FAIL: no register named")

# The kit's Liberty gives each cell's function, and ABC proves each miter without a conflict limit.
libraries = sorted(glob.glob(os.path.join(KIT, "lib", "NLDM", "asap7sc7p5t_*_TT_nldm_*.lib*")))
libraries = [path for path in libraries if re.search(r"_(AO|OA|SIMPLE|INVBUF)_(RVT|LVT|SLVT)_", path)]
reference_netlist = read(flatten(arguments.reference, "reference_flat"))
implementation_netlist = read(flatten(arguments.implementation, "implementation_flat"))
failed = []
for index, register in enumerate(registers):
    work = os.path.join(arguments.work, f"register_{index}")
    os.makedirs(work, exist_ok=True)
    try:
        reference = cone((arguments.reference, reference_netlist), register)
        implementation = cone((arguments.implementation, implementation_netlist), register)
    except LookupError as error:
        print(f"{register}: {error}")
        failed.append(register)
        continue
    names = sorted(set(reference[1].values()) | set(implementation[1].values()))
    write("reference", *reference, names, os.path.join(work, "reference.v"))
    write("implementation", *implementation, names, os.path.join(work, "implementation.v"))
    with open(os.path.join(work, "miter.ys"), "w") as file:
        for library in libraries:
            file.write(f"read_liberty -ignore_miss_func -overwrite {library}\n")
        file.write("read_verilog reference.v implementation.v\n")
        file.write("hierarchy -check\nflatten\nproc\nopt_clean\n")
        file.write("miter -equiv -flatten reference implementation miter\n")
        file.write("hierarchy -top miter\nflatten\nopt -fast\ntechmap\nopt -fast\naigmap\nwrite_aiger -zinit miter.aig\n")
    yosys = subprocess.run(["yosys", "-q", "-s", "miter.ys"], cwd=work, capture_output=True, text=True)
    if yosys.returncode:
        print(f"{register}: yosys stopped\n{yosys.stderr}")
        failed.append(register)
        continue
    abc = subprocess.run(["yosys-abc", "-c", "read miter.aig; strash; iprove"], cwd=work,
                         capture_output=True, text=True, timeout=3600)
    with open(os.path.join(work, "abc.log"), "w") as file:
        file.write(abc.stdout + abc.stderr)

    # The miter's one output is high where the two next states differ, so UNSATISFIABLE proves
    # them equal. SATISFIABLE, or no answer at all, fails.
    answer = abc.stdout.strip().splitlines()[-1] if abc.stdout.strip() else "no answer from ABC"
    print(f"{register}: {len(reference[2])} and {len(implementation[2])} cells, {len(names)} cone inputs, {answer}")
    if not answer.startswith("UNSATISFIABLE"):
        failed.append(register)

if failed:
    print(f"REGISTER CONE FAIL: {len(failed)} of {len(registers)} registers")
    sys.exit(1)
print(f"REGISTER CONE PASS: {len(registers)} registers")
