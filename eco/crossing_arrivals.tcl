source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
read_spef $::env(ECO_SPEF)

# Arrivals at the core's first synchronizer stages with the clocks propagated and no exception,
# so that a pclk launch counts its insertion delay. presetn counts from the pin's edge at 0. The
# third flop holds the core off if the APB side's reset values reach their first stages less than
# one clk period, less setup, after presetn reaches the change's first flop.
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock pclk [get_ports presetn]
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

proc arrival {from to} {
  set path [find_timing_paths -path_delay max -from $from -to $to -unconstrained]
  return [get_property [lindex [get_property $path points] end] arrival]
}

set presetn [arrival [get_ports presetn] [get_pins {u_control.presetn_first$_DFF_P_/D}]]
set acknowledge [arrival [get_pins {u_control.u_reload_crossing.acknowledge$_SDFF_PN0_/CLK}] \
  [get_pins {u_control.u_reload_crossing.u_acknowledge_sync.first$_SDFF_PN0_/D}]]
set request [arrival [get_pins {u_control.u_access_crossing.request$_SDFF_PN0_/CLK}] \
  [get_pins {u_control.u_access_crossing.u_request_sync.first$_SDFF_PN0_/D}]]
utl::info FLW 961 [format "%s corner: presetn at the change's first flop %.1f ps, APB acknowledge at its first stage %.1f ps, APB request at its first stage %.1f ps" \
  $::env(CORNERS) $presetn $acknowledge $request]
