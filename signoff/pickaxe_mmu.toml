include = "signoff/pickaxe_mmu.limits.toml"
design = "design.json"

[files]
synth = "build/pickaxe_mmu/results/asap7/pickaxe_mmu/slots6/1_2_yosys.v"
odb = "build/pickaxe_mmu/results/asap7/pickaxe_mmu/slots6/3_place.odb"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# macros
[[macro]]
name = "fakeram_256x64"
model = ["views/fakeram_256x64_model.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["views/fakeram7_128x64_model.sv"]

[[macro]]
name = "td_sensor"
lef = "views/td_sensor.lef"
lib = { slow = "views/td_sensor_ss.lib", typical = "views/td_sensor_tt.lib", fast = "views/td_sensor_ff.lib" }
model = ["views/td_sensor_model.sv"]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis, so the RTL ties scan_out low"
