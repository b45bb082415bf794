# Isar-Demod flow timing report

source flow/route_common.tcl

set stage [setting FLOW_STAGE detail_place]
set mode [setting FLOW_MODE func]
set corner [setting FLOW_CORNER ss]
set reports [setting FLOW_REPORTS $flow_dir/reports]
file mkdir $reports

# Read the corner's cells and the SRAMs' typical view
# Each corner is timed in a session of its own, on wires extracted with
# that corner's rules, as sign-off times them.
switch $corner {
    ss {set cell_lib [lindex $slow_libs 0]; set ::extraction_extreme max}
    ff {set cell_lib $fast_cell_lib; set ::extraction_extreme min}
    default {error "FLOW_CORNER must be ss or ff, not $corner"}
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
foreach lib [concat [list $cell_lib] $sram_libs] {
    read_liberty $lib
}
read_db $flow_dir/$stage.odb
puts "timing $flow_dir/$stage.odb in $mode mode at the $corner corner"

# Read the mode's constraints
# Their messages go to a file of their own, so that a name that matches
# nothing is seen. Port delays follow the tree once the stage has one.
set ::clock_tree_built [expr {[setting FLOW_CLOCK_TREE 0] ? 1 : 0}]
sta::redirect_file_begin $reports/sdc_${mode}_$corner.txt
read_sdc [expr {$mode eq "shift" ? $shift_sdc : $func_sdc}]
sta::redirect_file_end
puts "wrote $reports/sdc_${mode}_$corner.txt"
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $routing_layers

# Estimate or extract the wires
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_wires $reports/${stage}_$corner.spef
} else {
    estimate_parasitics -placement
}

check_setup -verbose > $reports/check_setup_${mode}_$corner.txt

# Sum up the slack
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set lines [list "stage $stage" "mode $mode" "corner $corner" [format "setup_ns %.3f" $setup] [format "hold_ns %.3f" $hold]]
foreach {kind delay} {setup max hold min} {
    set paths {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
        if {[get_property $path slack] < 0} {
            lappend paths $path
        }
    }
    lappend lines "failing_$kind [llength $paths]"
    foreach path [lrange $paths 0 19] {
        lappend lines [format "  %.3f %s -> %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
set file [open $reports/slack_${mode}_$corner.txt w]
puts $file [join $lines \n]
close $file
puts "wrote $reports/slack_${mode}_$corner.txt"
