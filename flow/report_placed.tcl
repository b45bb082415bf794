# Isar-Demod placed timing

source flow/common.tcl

load_stage detail_place
set reports $flow_dir/timing
file mkdir $reports

set units {
    demux   u_demux.*
    packer  u_packer.*
    regs    u_regs.*
    buffer  g_lane*.u_lane.u_buffer.*
    interp  g_lane*.u_lane.u_interp.*
    phase   g_lane*.u_lane.u_phase.*
    search  g_lane*.u_lane.u_search.*
    select  g_lane*.u_lane.u_select.*
    ctrl    g_lane*.u_lane.u_ctrl.*
    gate    g_lane*.u_lane.u_gate.*
    top     *
}

proc unit_of {pin} {
    global units
    set name [string map {\\ {}} [get_full_name $pin]]
    if {[string first / $name] < 0} {
        return port
    }
    set owner [string range $name 0 [string last / $name]-1]
    foreach {unit pattern} $units {
        if {[string match $pattern $owner]} {
            return $unit
        }
    }
    return top
}

set mode [setting FLOW_MODE func]
load_timing [expr {$mode eq "shift" ? $shift_sdc : $func_sdc}]
estimate_parasitics -placement

report_checks -path_delay max -group_path_count $report_paths -fields {slew cap fanout} -digits 3 \
    > $reports/${mode}_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/${mode}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $reports/${mode}_electrical.txt

# Sort the failing and nearly failing endpoints by unit
set by_unit {}
set failing 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $unit_slack] {
    if {[get_property $path slack] < 0} {
        incr failing
    }
    set slack [get_property $path slack]
    set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
    if {![dict exists $by_unit $key]} {
        dict set by_unit $key [list $slack 0 [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    dict set by_unit $key [lreplace [dict get $by_unit $key] 1 1 [expr {[lindex [dict get $by_unit $key] 1] + 1}]]
}
set table [open $reports/${mode}_units.txt w]
puts $table [format "%-22s %9s %8s  %s" "from -> to" worst_ns ends "worst path"]
foreach {key value} [lsort -stride 2 -real -index {1 0} $by_unit] {
    lassign $value slack count start end
    puts $table [format "%-22s %9.3f %8d  %s -> %s" $key $slack $count $start $end]
}
close $table

set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set summary [open $reports/${mode}_summary.txt w]
puts $summary [format "%-6s %9s %11s %9s %9s" mode wns_ns tns_ns hold_ns failing]
puts $summary [format "%-6s %9.3f %11.3f %9.3f %9d" $mode $wns $tns $hold $failing]
close $summary
report_design_area > $reports/area.txt
