# Isar-Demod placement repair

source flow/common.tcl

load_stage spares
load_timing

estimate_parasitics -placement

# Buffer the ports and the high-fanout nets
# The fan-out limit applies to repair alone, so that scan_en and the
# synchronized resets get buffer trees instead of one long net.
buffer_ports -inputs -outputs
set_max_fanout $max_fanout [current_design]
repair_design

# Mend setup before the clock tree
repair_timing -setup -setup_margin $setup_margin

report_design_area
save_stage repair
