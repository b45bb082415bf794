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

# Buffer the ports
buffer_ports -inputs -outputs

# Put repeaters on the long scan wires
# Every chain starts and ends at the east end of its flops, which for the
# western chains lies up to 4 mm from the scan ports on the east edge.
# Repair gave such a wire one strong buffer, and routed it missed the slew
# limit. A wire length limit on every net slowed the reset tree, so only
# the wires between the scan ports and the chains' ends get repeaters.
proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    list $x $y
}
proc repeat_wire {load offset} {
    global scan_repeat_step scan_repeater
    set net [$load getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        return 0
    }
    lassign [pin_place $driver] x1 y1
    lassign [pin_place $load] x2 y2
    set count [expr {int(([microns [expr {abs($x2 - $x1) + abs($y2 - $y1)}]]) / $scan_repeat_step)}]
    set target [sta_pin $load]
    for {set step $count} {$step >= 1} {incr step -1} {
        set fraction [expr {double($step) / ($count + 1)}]
        set x [microns [expr {round($x1 + ($x2 - $x1) * $fraction)}]]
        set y [expr {[microns [expr {round($y1 + ($y2 - $y1) * $fraction)}]] + $offset}]
        set repeater [insert_buffer -buffer_cell $scan_repeater -load_pins $target -location [list $x $y] \
            -buffer_name scan_repeater -net_name scan_repeat]
        set target [get_pins [get_full_name $repeater]/A]
    }
    return $count
}
proc path_loads {port_name} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port_name] getNet]
    set loads {}
    if {[[$block findBTerm $port_name] getIoType] eq "INPUT"} {
        while {1} {
            set load [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
            if {$load eq ""} break
            lappend loads $load
            set output [lindex [lmap iterm [[$load getInst] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
            if {![string match *__buf_* [[[$load getInst] getMaster] getName]] || $output eq "" || [$output getNet] eq "NULL"} break
            set net [$output getNet]
        }
    } else {
        while {1} {
            set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
            if {$driver eq "" || ![string match *__buf_* [[[$driver getInst] getMaster] getName]]} break
            set input [[$driver getInst] findITerm A]
            lappend loads $input
            set net [$input getNet]
        }
    }
    return $loads
}
# Each wire keeps a track of its own in height, since all of them run
# along the middle of the band and together overflowed its rows.
set scan_repeats 0
set slot 0
set slots [expr {2 * $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        set offset [expr {($slot - ($slots - 1) / 2.0) * $scan_repeat_spread}]
        foreach load [path_loads $port] {
            incr scan_repeats [repeat_wire $load $offset]
        }
        incr slot
    }
}
puts "$scan_repeats repeaters on the scan port wires"

# Build the core reset as a trunk with a buffer for each lane
# Repair alone strung the release of the core reset through one chain of
# about 34 buffers from the synchronizer at the east end to lane 0, 8.6 ns
# at the slow corner. The trunk runs west from the synchronizer at its
# height, and each lane's flops, and the rest together, hang on a buffer of
# their own at their centre, whose net repair then fans out.
set block [ord::get_db_block]
# The net is the one behind the scan bypass multiplexer that follows the
# synchronizer's second stage.
proc bypass_output {net} {
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set master [[[$load getInst] getMaster] getName]
        if {[string match *mux2* $master]} {
            return [[$load getInst] findITerm X]
        }
        if {[string match *__buf_* $master] || [string match *__clkbuf_* $master]} {
            set found [bypass_output [[[$load getInst] findITerm X] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}
set reset_net ""
foreach inst [$block getInsts] {
    if {[string match u_rst_core.second_n* [plain_name $inst]]} {
        set reset_driver [bypass_output [[$inst findITerm Q] getNet]]
        if {$reset_driver ne ""} {
            set reset_net [$reset_driver getNet]
        }
    }
}
if {$reset_net eq ""} {
    error "no scan bypass multiplexer behind u_rst_core.second_n"
}

# Take out the buffers that placement hung on the net
# Its tree holds clock buffers too. Left in, one of them went as a single
# load to the lane column nearest to it, and the flops of three lanes
# behind it hung from lane 2's buffer, 0.74 ns short of recovery at ss.
proc buffered_loads {net} {
    set buffers {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *__buf_* $master] || [string match *__clkbuf_* $master]} {
            lassign [buffered_loads [[$inst findITerm X] getNet]] more_buffers more_loads
            set buffers [concat $buffers [list $inst] $more_buffers]
            set loads [concat $loads $more_loads]
        } else {
            lappend loads $iterm
        }
    }
    list $buffers $loads
}
lassign [buffered_loads $reset_net] reset_buffers reset_loads
foreach iterm $reset_loads {
    $iterm disconnect
}
foreach inst $reset_buffers {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
}
puts "[llength $reset_buffers] buffers taken off the core reset, [llength $reset_loads] loads"

# Group the loads by the lane column nearest to them
# The demultiplexer's lane stages stand beside their lanes, so a load is
# grouped by where it stands, not by its name.
set lane_xs {}
foreach iterm $reset_loads {
    if {[regexp $lane_pattern [plain_name [$iterm getInst]] -> lane]} {
        dict lappend lane_xs $lane [lindex [pin_place $iterm] 0]
    }
}
set columns {}
dict for {lane xs} $lane_xs {
    dict set columns $lane [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
}
set reset_groups {}
foreach iterm $reset_loads {
    set x [lindex [pin_place $iterm] 0]
    set nearest ""
    dict for {lane column} $columns {
        if {$nearest eq "" || abs($x - $column) < $distance} {
            set nearest $lane
            set distance [expr {abs($x - $column)}]
        }
    }
    dict lappend reset_groups lane_$nearest $iterm
}
lassign [pin_place $reset_driver] driver_x trunk_y
set taps {}
dict for {group iterms} $reset_groups {
    set xs [lsort -integer [lmap iterm $iterms {lindex [pin_place $iterm] 0}]]
    set ys [lsort -integer [lmap iterm $iterms {lindex [pin_place $iterm] 1}]]
    set middle [expr {[llength $xs] / 2}]
    set x [lindex $xs $middle]
    set y [lindex $ys $middle]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $reset_buffer] reset_buffer_$group]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block reset_$group]
    [$buffer findITerm X] connect $net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    lappend taps [list $x $buffer]
    puts [format "reset group %-7s %5d flops, buffer at (%.0f %.0f)" $group [llength $iterms] [microns $x] [microns $y]]
}
set trunk_net $reset_net
set trunk_x $driver_x
set trunk_nets [list $reset_net]
set index 0
foreach tap [lsort -integer -decreasing -index 0 $taps] {
    lassign $tap x buffer
    while {$trunk_x - $x > [dbu $reset_trunk_step]} {
        set trunk_x [expr {$trunk_x - [dbu $reset_trunk_step]}]
        set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $reset_buffer] reset_trunk_buffer_$index]
        $repeater setLocation $trunk_x $trunk_y
        $repeater setPlacementStatus PLACED
        set net [odb::dbNet_create $block reset_trunk_$index]
        [$repeater findITerm A] connect $trunk_net
        [$repeater findITerm X] connect $net
        $repeater setDoNotTouch 1
        set trunk_net $net
        lappend trunk_nets $net
        incr index
    }
    [$buffer findITerm A] connect $trunk_net
    $buffer setDoNotTouch 1
}
foreach net $trunk_nets {
    $net setDoNotTouch 1
}
puts "reset trunk of $index buffers, [llength $taps] groups"
adopt_loose_cells
detailed_placement
estimate_parasitics -placement

# Buffer the high-fanout nets
# The fan-out limit applies to repair alone, so that scan_en and the
# synchronized resets get buffer trees instead of one long net.
set_max_fanout $max_fanout [current_design]
repair_design

# Mend setup before the clock tree
repair_timing -setup -setup_margin $setup_margin

report_design_area
save_stage repair
