# The stock flow repairs setup only after the clock tree, so placed timing is repaired here, on
# placement parasitics, before the cells are legalized. The 20 ps margin is kept for the skew
# that the tree will bring.
estimate_parasitics -placement
repair_timing_helper -setup -setup_margin 20
report_tns
report_wns

# buffers from the repair join the supply nets
global_connect
