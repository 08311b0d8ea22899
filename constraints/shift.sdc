set_units -time ps -capacitance fF

# the flow sets this after clock tree synthesis, and sign-off reads the file with it set
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# clocks, both from the tester at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# every scan flop takes its scan input, and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The arrays have only a typical view, and the sensor's three views carry the one set of figures
# that the requirements give, so the delay and check arcs of both carry twice the usual derate.
# A setup or hold check is harder when it grows, so both bounds of the check derate are above 1.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */td_sensor}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */td_sensor}]
set_timing_derate -early 1.10 -cell_check [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */td_sensor}]
set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */td_sensor}]

source /opt/signoff/sdc.tcl

proc port_budget {clock budget patterns} {
  set outside [at_mean_arrival $clock]
  set inputs [get_ports $patterns -filter "direction == input"]
  set outputs [get_ports $patterns -filter "direction == output"]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# clk: south ports and the eight core chains
port_budget clk 5000 {itlb_* dtlb_* hint_* l2_*}
port_budget clk 5000 {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
port_budget clk 5000 {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
port_budget clk 5000 {scan_en}

# pclk: APB and power-management ports and the APB chain
port_budget pclk 5000 {apb_* pm_*}
port_budget pclk 5000 {scan_in[8] scan_out[8]}

# The ready outputs fall straight from rst_n through one gate, so the raw pin is an asynchronous
# input here. The bound of one period counts the output budget in.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {itlb_req_ready dtlb_req_ready hint_req_ready}]
set_false_path -hold -from [get_ports rst_n] -to [get_ports {itlb_req_ready dtlb_req_ready hint_req_ready}]

# rst_n is asynchronous to clk and enters its two-flop reset synchronizer, which resolves it.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_core_reset.*/D]
set_false_path -hold -from [get_ports rst_n] -to [get_pins u_core_reset.*/D]

# apb_pready falls straight from presetn through one gate, as the ready outputs do from rst_n.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn] -to [get_ports apb_pready]
set_false_path -hold -from [get_ports presetn] -to [get_ports apb_pready]

# presetn is asynchronous to pclk and enters its two-flop reset synchronizer.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn] -to [get_pins u_apb_reset.*/D]
set_false_path -hold -from [get_ports presetn] -to [get_pins u_apb_reset.*/D]

# presetn also enters the core's reset synchronizer on clk.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn] -to [get_pins u_core_apb_reset.*/D]
set_false_path -hold -from [get_ports presetn] -to [get_pins u_core_apb_reset.*/D]

# The functional handshakes between clk and pclk stay asynchronous in this mode, and no chain
# crosses between them. Their paths keep the bound of one period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# The same handshakes from pclk to clk.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
