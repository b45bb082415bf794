# Isar-Demod detailed routing

source flow/route_common.tcl

load_corners route_global
load_built_timing

set reports $flow_dir/reports
file mkdir $reports
set_thread_count $route_threads

# Route on met1 to met4
# The router cures antennas as it goes, the SRAM inputs included, since
# the run-time LEF copies give them a gate area. Its report at the end
# holds the markers that are left.
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -droute_end_iter $route_iterations \
    -or_seed $route_seed -output_drc $reports/route_drc_check.rpt -verbose 1

set violations [marker_count $reports/route_drc_check.rpt]
set antennas [check_antennas -report_file $reports/antenna_route.txt]
puts "router violations $violations, antenna violations $antennas"

save_stage route 1

# Time the routed layout with extracted wires
# Extraction drops the router's patches, so the stage is saved ahead of it.
extract_parasitics -ext_model_file $extraction_rules
corner_summary "detailed route"
report_checks -path_delay max -scene slow -group_path_count 20 -digits 3 > $reports/route_setup.txt
report_checks -path_delay min -scene fast -group_path_count 20 -digits 3 > $reports/route_hold.txt
report_design_area

if {$violations > 0 || $antennas > 0} {
    error "routing left $violations violations and $antennas antenna violations"
}
