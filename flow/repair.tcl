# Isar-Demod placement repair

source flow/common.tcl

load_stage spares
load_timing

estimate_parasitics -placement

# Give every tied input its own tie cell beside it
# One tie cell for many SRAM inputs left met4 wires of 200 um into pins
# that have only a small gate area, which broke the antenna rule.
repair_tie_fanout -separation 1.0 $tie_cell/LO
repair_tie_fanout -separation 1.0 $tie_cell/HI

# Move each tie cell onto its load
ties_to_loads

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
