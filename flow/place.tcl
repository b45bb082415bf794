# Isar-Demod global placement

source flow/common.tcl

load_stage scan_swap
load_timing

global_placement -timing_driven -density $place_density -overflow $place_overflow -random_seed $seed

report_design_area
save_stage place
