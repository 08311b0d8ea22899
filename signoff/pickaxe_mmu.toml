include = ["signoff/pickaxe_mmu.limits.toml", "signoff/power_sources.toml", "signoff/pickaxe_mmu.shared.toml"]
design = "$design"

# The power-on tests run on release 1.1's RTL with -D design=build/released_1_1.json.
[vars]
design = "design.json"

[files]
synth = "build/pickaxe_mmu/results/asap7/pickaxe_mmu/slots6/1_2_yosys.v"
odb = "build/pickaxe_mmu/results/asap7/pickaxe_mmu/slots6/6_final.odb"
gds = "build/pickaxe_mmu/results/asap7/pickaxe_mmu/slots6/6_final.gds"

# the bump feed points follow the final layout
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/power_sources.toml"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
