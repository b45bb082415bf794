# Isar-Demod detailed placement

source flow/common.tcl

load_stage repair

# Keep tie cells a site apart from their neighbours
# conb_1 next to some cells breaks the kit's npc.2 spacing rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

adopt_loose_cells
detailed_placement
optimize_mirroring
check_placement -verbose

report_design_area
save_stage detail_place
write_def $flow_dir/placed.def
