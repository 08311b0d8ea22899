import argparse
import collections
import re
import sys

import klayout.db as db

MACROS = ("fakeram_256x64", "fakeram7_128x64", "td_sensor")

parser = argparse.ArgumentParser(description="Reads the block's GDS view back in KLayout.")
parser.add_argument("gds")
parser.add_argument("lef", help="the block's abstract, for its outline")
parser.add_argument("netlist", help="the block's netlist, for its macros")
arguments = parser.parse_args()

errors = []

layout = db.Layout()
layout.read(arguments.gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["pickaxe_mmu"]:
    sys.exit(f"FAIL: top cells {tops}, expected pickaxe_mmu alone")
top = layout.cell("pickaxe_mmu")

# outline against the abstract
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", open(arguments.lef).read(), re.M)
if not size:
    sys.exit(f"FAIL: no SIZE in {arguments.lef}")
width, height = float(size.group(1)), float(size.group(2))
box = top.dbbox()
if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.width() - width) > 1e-3 or abs(box.height() - height) > 1e-3:
    errors.append(f"extent {box} differs from the abstract's {width} x {height}")

# macros placed as in the netlist
netlist = open(arguments.netlist).read()
placed = collections.Counter(instance.cell.name for instance in top.each_inst())
for name in MACROS:
    expected = len(re.findall(rf"^\s*{name}\s", netlist, re.M))
    if expected == 0:
        errors.append(f"the netlist has no {name}")
    if placed[name] != expected:
        errors.append(f"{placed[name]} placements of {name}, the netlist has {expected}")

# every cell but the macros has its layout
empty = [cell.name for cell in layout.each_cell()
         if cell.name not in MACROS and cell.cell_index() != top.cell_index() and cell.bbox().empty()]
if empty:
    errors.append(f"{len(empty)} cells without layout, first {sorted(empty)[:5]}")

for error in errors:
    print(f"FAIL: {error}")
if errors:
    sys.exit(1)
print(f"gds: pickaxe_mmu {box.width():.3f} x {box.height():.3f} um, "
      + ", ".join(f"{placed[name]} {name}" for name in MACROS)
      + f", {sum(placed.values())} placements of {len(placed)} cells")
