include = ["signoff/pickaxe_mmu.limits.toml", "signoff/power_sources.toml", "signoff/pickaxe_mmu.shared.toml"]
design = "build/eco/$source.json"

# The change's tests run on the released RTL with -D source=released.
[vars]
source = "reset_order"

[files]
synth = "build/pickaxe_mmu/results/asap7/pickaxe_mmu/slots6_reset_order/1_2_yosys.v"
odb = "build/pickaxe_mmu/results/asap7/pickaxe_mmu/slots6_reset_order/6_final.odb"
gds = "build/pickaxe_mmu/results/asap7/pickaxe_mmu/slots6_reset_order/6_final.gds"

# the bump feed points of the changed layout, which keeps the released grid
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/eco/power_sources.toml"

# modes, with the change's constraints
[[mode]]
name = "func"
sdc = ["build/eco/reset_order/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/reset_order/constraints/shift.sdc"]

# the crossing that the change adds
[[crossing]]
scheme = "synchroniser"
from = ["presetn"]
to = ["u_control.presetn_first"]
stages = 3
reason = "the core watches the APB reset pin through three flops of its own and takes nothing from the APB side while it sees the pin low"

# The change starts from the released database. It adds three flops, two inverters and two OR
# gates in sites that filler and decap cells held, joins clk leaf nets, and routes only the nets
# that it touches. Left out of the frozen items are the netlist and logic, which the change alters
# by design, the clock tree, which gains the three flops as sinks, and the base layers and metal
# layers, where the new cells and their wires go.
[frozen]
start = "build/pickaxe_mmu/results/asap7/pickaxe_mmu/slots6/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# targets from the plan: the seven cells, no cell of the released block moved or removed, and the
# touched nets alone routed again
[[goal]]
figure = "cells_added"
max = 7

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 16
