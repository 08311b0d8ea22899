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

# The specification budgets the scan ports for the shift mode only. In the functional mode nothing
# outside samples or drives them, and the constraints give them half a clk period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis, so the RTL ties scan_out low"

# Synthesis recodes the initialization state machine and rebuilds its busy flag, which equals
# "state not ready", from the new state bits.
[[retimed]]
registers = ["u_translate.u_init.busy"]
reason = "synthesis recodes the initialization state machine and derives busy from its recoded state bits"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first"]
reason = "the core reset pin is asynchronous and enters its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.first"]
reason = "the APB reset pin is asynchronous and enters its two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["presetn"]
to = ["u_core_apb_reset.first"]
reason = "the core watches the APB reset pin through a two-flop reset synchronizer on clk and takes nothing from the APB side while it sees the pin low"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_reset.second"]
to = ["u_control.u_apb_reset_sync.first"]
reason = "the APB side's synchronized reset enters the core through two flops, and the core takes nothing from the APB side until it has ended"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_access_crossing.request", "u_control.u_access_crossing.acknowledge", "u_control.u_access_crossing.discarded", "u_control.u_reload_crossing.request", "u_control.u_reload_crossing.acknowledge"]
reason = "four-phase request and acknowledge of the register and reload crossings, and the register crossing's mark of a discarded answer, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_access_crossing.request_index", "u_control.u_access_crossing.request_write", "u_control.u_access_crossing.request_data", "u_control.u_access_crossing.request_base", "u_control.u_access_crossing.request_refill"]
reason = "an APB access, purge or refill loaded as its request rises and held while the request is up, taken by the core after the synchronized request and never while the core sees presetn low, which it does before the APB reset clears them"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_access_crossing.response"]
reason = "the core's answer, loaded as the acknowledge rises and changed only by the next answer or by a core reset after the acknowledge has fallen, taken by the APB side after the synchronized acknowledge, and a core reset under the acknowledge marks the answer discarded through its own synchronizer instead of clearing it"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_reload_crossing.reload_base", "u_control.u_reload_crossing.reload_check", "u_control.u_reload_crossing.reload_valid"]
reason = "a snapshot of the APB copy of the configuration, loaded before the reload acknowledge rises and held while it is up, taken by the core after the synchronized acknowledge and never while the core sees presetn low, which it does before the APB reset clears it"

# outputs fixed by the protocol
[[allow]]
what = "constant_output"
names = ["l2_req_addr[0]", "l2_req_addr[1]", "l2_req_addr[2]", "l2_req_addr[52]", "l2_req_addr[53]", "l2_req_addr[54]", "l2_req_addr[55]", "l2_req_addr[56]", "l2_req_addr[57]", "l2_req_addr[58]", "l2_req_addr[59]", "l2_req_addr[60]", "l2_req_addr[61]", "l2_req_addr[62]", "l2_req_addr[63]", "l2_req_addr_par[7]"]
reason = "table entries are 8-byte aligned and real addresses have 52 bits, so these address bits, and the parity of the top byte, are zero by the L2 protocol"
