# Isar-Demod fill and final layout

source flow/route_common.tcl

load_corners route
load_built_timing

set reports $flow_dir/reports
file mkdir $reports

# Fill the rows
# Fill cells carry only the rails, so they go in after routing without
# touching the signal wires.
filler_placement $fill_cells
global_connect
check_placement
check_power_grid -net VPWR
check_power_grid -net VGND

# Check the finished layout
drt::check_drc -output_file $reports/final_drc.rpt
set violations [marker_count $reports/final_drc.rpt]
set antennas [check_antennas -report_file $reports/antenna_final.txt]
puts "final router violations $violations, antenna violations $antennas"

save_stage final 1

# Report timing at both corners
extract_wires $flow_dir/final.spef
corner_summary "final"
report_checks -path_delay max -scene slow -group_path_count 20 -digits 3 > $reports/final_setup.txt
report_checks -path_delay min -scene fast -group_path_count 20 -digits 3 > $reports/final_hold.txt
report_design_area > $reports/final_area.txt

if {$violations > 0 || $antennas > 0} {
    error "the final layout has $violations router violations and $antennas antenna violations"
}
