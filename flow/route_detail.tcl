# Isar-Demod detailed routing

source flow/route_common.tcl

load_corners route_global
load_built_timing

set reports $flow_dir/reports

# Keep tie cells a site apart from their neighbours
# conb_1 next to some cells breaks the kit's npc.2 spacing rule, and this
# stage legalizes repair buffers, hold buffers and diodes.
set_placement_padding -masters $tie_cell -left 1 -right 1
file mkdir $reports
set_thread_count $route_threads

# Route on met1 to met4
# The router cures antennas as it goes, the SRAM inputs included, since
# the run-time LEF copies give them a gate area. Its report at the end
# holds the markers that are left.
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -droute_end_iter $route_iterations \
    -or_seed $route_seed -output_drc $reports/route_drc_check.rpt -verbose 1

# Trim the clock balance on extracted wires
# The tree was balanced on estimated wires, which made the long trunk to
# the outer lanes about 0.2 ns slower than extracted and gave the inner
# groups too many delay buffers. Each group that now arrives later than the
# target below loses as many of its buffers as it is late, less a guard
# that keeps the latest register off the insertion limit, and the changed
# clock nets are routed again.
extract_wires $flow_dir/route_untrimmed.spef
set block [ord::get_db_block]
array set delay_buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^clock_delay_buffer_(.+)_[0-9]+$} [$inst getName] -> group]} {
        lappend delay_buffers($group) $inst
    }
}
proc register_sinks {net} {
    set sinks {}
    foreach iterm [tree_sinks $net] {
        set inst [$iterm getInst]
        if {[string match *sdlclkp* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            set sinks [concat $sinks [register_sinks [[$inst findITerm GCLK] getNet]]]
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}
# An SRAM group's only sink is the macro's clock pin.
proc macro_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend sinks $iterm
        } elseif {[string match *clkbuf* [[$inst getMaster] getName]]} {
            set sinks [concat $sinks [macro_sinks [[$inst findITerm X] getNet]]]
        }
    }
    return $sinks
}
proc group_mean {insts} {
    set net [[[lindex $insts 0] findITerm X] getNet]
    set sinks [register_sinks $net]
    if {![llength $sinks]} {
        set sinks [macro_sinks $net]
    }
    if {![llength $sinks]} {
        error "delay buffer [[lindex $insts 0] getName] clocks nothing"
    }
    set sum 0.0
    foreach iterm $sinks {
        set sum [expr {$sum + [get_property [sta_pin $iterm] arrival_max_rise]}]
    }
    expr {$sum / [llength $sinks]}
}
set lanes_with_gates {}
foreach inst [$block getInsts] {
    if {[regexp {^g_lane\[([0-9]+)\]\.u_lane\.u_gate\.u_cell$} [plain_name $inst] -> lane]} {
        lappend lanes_with_gates $lane
        set lane_gate($lane) $inst
    }
}
# A group's buffers can take it no earlier than its arrival less their
# delay, and the target is the latest such arrival over all groups. A
# group without delay buffers sets it at its own arrival.
set target 0.0
foreach lane $lanes_with_gates {
    if {[info exists delay_buffers(gated_$lane)]} {
        set insts $delay_buffers(gated_$lane)
        set floor [expr {[group_mean $insts] - [llength $insts] * $delay_buffer_step}]
    } else {
        set sinks [tree_sinks [[$lane_gate($lane) findITerm GCLK] getNet]]
        set sum 0.0
        foreach iterm $sinks {
            set sum [expr {$sum + [get_property [sta_pin $iterm] arrival_max_rise]}]
        }
        set floor [expr {$sum / [llength $sinks]}]
    }
    set target [expr {max($target, $floor)}]
}
if {$target == 0.0} {
    error "no lane's gated group sets the trim target"
}
puts [format "clock trim target %.3f ns" $target]
set removed {}
foreach group [lsort [array names delay_buffers]] {
    set insts $delay_buffers($group)
    set mean [group_mean $insts]
    set count [expr {min([llength $insts], int(floor(($mean - $target + $trim_guard) / $delay_buffer_step + 0.4)))}]

    # Keep a lane gate within its budget
    # An inner lane's buffers sit ahead of its gate, so where the balance
    # holds the gate past its budget, the group loses buffers until the
    # gate is within it again, with a guard for the second route.
    set gate_trim_guard 0.03
    if {[regexp {^gated_([0-9]+)$} $group -> lane] && [info exists lane_gate($lane)]} {
        set arrival [get_property [sta_pin [$lane_gate($lane) findITerm CLK]] arrival_max_rise]
        set over [expr {int(ceil(($arrival - $gate_budget + $gate_trim_guard) / $delay_buffer_step))}]
        set count [expr {min([llength $insts], max($count, $over))}]
    }
    puts [format "%-10s %2d delay buffers, mean %.3f ns, %d to remove" $group [llength $insts] $mean [expr {max(0, $count)}]]
    if {$count > 0} {
        set removed [concat $removed [lrange $insts 0 [expr {$count - 1}]]]
    }
}
if {[llength $removed]} {
    set nets {}
    foreach inst $removed {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                lappend nets [$iterm getNet]
            }
        }
        $inst setDoNotTouch 0
    }
    global_route -start_incremental
    remove_buffers {*}[lmap inst $removed {$inst getName}]
    foreach net [lsort -unique $nets] {
        if {![catch {$net getName}] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -droute_end_iter $route_iterations \
        -or_seed $route_seed -output_drc $reports/route_drc_check.rpt -verbose 1
    puts "removed [llength $removed] clock delay buffers and routed their nets again"
}

# Mend slew, capacitance, setup and hold on extracted wires
# The estimates before routing came out short of the extracted wires: SRAM
# read data pins reached 50 fF against their 27.6 fF limit and one scan
# input 1.74 ns of slew. Repair buffers them on the routed layout, and the
# changed nets are routed again. It runs once more after antenna repair,
# whose diodes and reroutes add load.
proc routed_repair {label} {
    global flow_dir routed_cap_margin routed_slew_margin routed_hold_margin routed_setup_margin route_iterations \
        route_seed reports
    extract_wires $flow_dir/route_$label.spef
    corner_summary "before $label repair"
    global_route -start_incremental
    repair_design -cap_margin $routed_cap_margin -slew_margin $routed_slew_margin
    if {[worst_slack max slow] < $routed_setup_margin} {
        repair_timing -setup -setup_margin $routed_setup_margin
    }
    repair_timing -hold -hold_margin $routed_hold_margin
    adopt_loose_cells
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -droute_end_iter $route_iterations \
        -or_seed $route_seed -output_drc $reports/route_drc_check.rpt -verbose 1
}
routed_repair first

# Repair antennas on the routed wires
# Diodes go in wherever a net comes within the margin of its limit, and
# the changed nets are routed again.
proc diode_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::diode_cell} {
            incr count
        }
    }
    return $count
}
set diodes [diode_count]
repair_antennas $diode_cell -ratio_margin $routed_antenna_margin
set added [expr {[diode_count] - $diodes}]
puts "$added diodes added on the routed wires"
if {$added > 0} {
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -droute_end_iter $route_iterations \
        -or_seed $route_seed -output_drc $reports/route_drc_check.rpt -verbose 1
}

routed_repair second

set violations [marker_count $reports/route_drc_check.rpt]
set antennas [check_antennas -report_file $reports/antenna_route.txt]
puts "router violations $violations, antenna violations $antennas"

save_stage route 1

# Time the routed layout with extracted wires
# Extraction drops the router's patches, so the stage is saved ahead of it.
extract_wires $flow_dir/route.spef
corner_summary "detailed route"
report_checks -path_delay max -scene slow -group_path_count 20 -digits 3 > $reports/route_setup.txt
report_checks -path_delay min -scene fast -group_path_count 20 -digits 3 > $reports/route_hold.txt
report_design_area

if {$violations > 0 || $antennas > 0} {
    error "routing left $violations violations and $antennas antenna violations"
}
