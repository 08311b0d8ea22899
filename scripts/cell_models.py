import os
import re
import sys
from pathlib import Path

# The kit models its RVT cells only. The LVT and SLVT cells share their function, so each model is written
# once for each threshold, and the primitives that every file repeats once in all.
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
FILES = ("SIMPLE_RVT_TT_201020", "AO_RVT_TT_201020", "OA_RVT_TT_201020", "INVBUF_RVT_TT_201020", "SEQ_RVT_TT_220101")

primitives = {}
cells = []
for name in FILES:
    text = (KIT / f"asap7sc7p5t_{name}.v").read_text()
    for match in re.finditer(r"^primitive (\w+).*?^endprimitive\n", text, re.M | re.S):
        primitives.setdefault(match[1], match[0])
    cells += re.findall(r"^`timescale[^\n]*\n`celldefine\nmodule .*?^endmodule\n`endcelldefine\n", text, re.M | re.S)

models = ["`timescale 1ns/10ps\n", *primitives.values()]
for threshold in ("R", "L", "SL"):
    models += [cell.replace("_ASAP7_75t_R", f"_ASAP7_75t_{threshold}") for cell in cells]
Path(sys.argv[1]).write_text("".join(models))
print(f"{sys.argv[1]}: {len(cells)} cells at three thresholds, {len(primitives)} primitives")
