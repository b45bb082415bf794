# Isar-Demod global routing

source flow/route_common.tcl

load_corners cts
load_built_timing

set block [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports

# Check that every SRAM input is tied or driven
# Port 1 is unused, and the RTL ties its inputs, so an open pin here means
# that a tie was lost on the way.
set open_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            lappend open_pins "[plain_name $inst]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_pins]} {
    error "[llength $open_pins] SRAM inputs are open: [lrange $open_pins 0 9]"
}
puts "every SRAM input is connected"

# Keep tie cells a site apart from their neighbours
set_placement_padding -masters $tie_cell -left 1 -right 1

# Keep the clock trunk, branches and upper tree levels on met3 and met4
set_routing_layers -signal $routing_layers -clock $trunk_layers

# Read the overflow from the router's final congestion table
# The router writes its congestion report only where it finds overflow, so
# its log is kept as well, and the total of that table decides.
proc overflow_count {log} {
    set file [open $log]
    set text [read $file]
    close $file
    puts $text
    set table [string first "Final congestion report" $text]
    if {$table < 0 || ![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+ / +\d+ / +(\d+)\s*$} \
            [string range $text $table end] -> count]} {
        error "no final congestion table in $log"
    }
    return $count
}

# Route with room reserved on the lower layers
# met1 carries the rails and most pin access, and met2 the pin escapes of
# the dense band, so they give up the largest share. Where a few tracks
# still overflow, the design is routed again with half, a quarter, an
# eighth and then none of the reservation, since detailed routing has
# finished every run in seconds without a violation. The few tracks moved between runs, around
# single gcells under the north centre SRAMs. Detailed routing never starts
# from an overflowing route: the stage is then saved for the congestion
# map, and the run ends with an error.
proc route_clean {label} {
    global layer_adjustments congestion_iterations reports overflow_retry
    set overflow 0
    foreach scale {1.0 0.5 0.25 0.125 0.0} {
        foreach {layer share} $layer_adjustments {
            set_global_routing_layer_adjustment $layer [expr {$share * $scale}]
        }
        file delete -force $reports/congestion.rpt
        sta::redirect_file_begin $reports/${label}_$scale.log
        global_route -congestion_iterations $congestion_iterations -congestion_report_file $reports/congestion.rpt \
            -allow_congestion -verbose
        sta::redirect_file_end
        set overflow [overflow_count $reports/${label}_$scale.log]
        puts "$label overflow: $overflow tracks with [expr {$scale * 100}]% of the reserved room"
        if {$overflow == 0 || $overflow > $overflow_retry} break
    }
    if {$overflow > 0} {
        save_stage route_global 1
        error "$label overflows by $overflow tracks, see $reports/congestion.rpt"
    }
}
route_clean global_route

# Repair antennas on the global routes
# The SRAM inputs carry the gate area of the run-time LEF copies, so long
# nets into them get diodes here as well.
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_antennas -report_file $reports/antenna_global.txt

# Buffer the SRAM read data at the pins
puts "[buffer_sram_reads] SRAM read data nets buffered at their pins"

# Repair timing on the global routes
estimate_parasitics -global_routing
corner_summary "global route"
repair_design

# Mend setup only where it fails
# A repair on a route that meets timing still upsized some 3,400 cells for
# slack, and the rerouted design overflowed again.
if {[sta::worst_slack_cmd max] < $clock_setup_margin} {
    repair_timing -setup -setup_margin $clock_setup_margin
}
repair_timing -hold -hold_margin $route_hold_margin
ties_to_loads
adopt_loose_cells
detailed_placement
check_placement

# Route again for the repaired cells
# An incremental route keeps what the repair moved under the old routes and
# left them overflowing, so the whole design is routed again.
route_clean global_route_repaired
estimate_parasitics -global_routing
corner_summary "global route, repaired"

report_checks -path_delay max -scene slow -group_path_count 20 -digits 3 > $reports/global_setup.txt
report_checks -path_delay min -scene fast -group_path_count 20 -digits 3 > $reports/global_hold.txt
report_design_area
save_stage route_global 1
