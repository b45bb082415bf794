# Isar-Demod clock tree

source flow/route_common.tcl

load_corners detail_place
load_timing

set block [ord::get_db_block]

proc place_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

# Chain clock buffers through the given points
# Returns the nets in order, the input net first.
proc buffer_chain {input points prefix} {
    global trunk_buffer
    set block [ord::get_db_block]
    set nets [list $input]
    set index 0
    foreach point $points {
        lassign $point x y
        set inst [place_cell $trunk_buffer ${prefix}_buffer_$index $x $y]
        set net [odb::dbNet_create $block ${prefix}_$index]
        $net setSigType CLOCK
        [$inst findITerm A] connect [lindex $nets end]
        [$inst findITerm X] connect $net
        lappend nets $net
        incr index
    }
    return $nets
}

proc points_between {x1 y1 x2 y2 count} {
    set points {}
    for {set step 1} {$step <= $count} {incr step} {
        set share [expr {double($step) / $count}]
        lappend points [list [expr {$x1 + ($x2 - $x1) * $share}] [expr {$y1 + ($y2 - $y1) * $share}]]
    }
    return $points
}

proc centroid {insts} {
    set xs [lsort -integer [lmap inst $insts {lindex [$inst getLocation] 0}]]
    set ys [lsort -integer [lmap inst $insts {lindex [$inst getLocation] 1}]]
    set middle [expr {[llength $xs] / 2}]
    list [microns [lindex $xs $middle]] [microns [lindex $ys $middle]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc lane_of {name} {
    global lane_pattern
    if {[regexp $lane_pattern $name -> lane]} {
        return $lane
    }
    return ""
}

# Find the lanes, their macros and the middle band
set die [$block getDieArea]
set die_middle [expr {[microns [$die yMax]] / 2}]
set centre_x [expr {[microns [$die xMax]] / 2}]
set south_top 0.0
set north_bottom 1e9
array set lane_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set lane [lane_of [plain_name $inst]]
    lappend lane_macros($lane) $inst
    if {[microns [$box yMax]] < $die_middle + 1 && [microns [$box yMin]] < $die_middle} {
        set south_top [expr {max($south_top, [microns [$box yMax]])}]
    } else {
        set north_bottom [expr {min($north_bottom, [microns [$box yMin]])}]
    }
}
set band_y [expr {($south_top + $north_bottom) / 2}]
set lanes [lsort -integer [array names lane_macros]]
foreach lane $lanes {
    set sum 0.0
    foreach inst $lane_macros($lane) {
        set box [$inst getBBox]
        set sum [expr {$sum + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    }
    set lane_x($lane) [expr {$sum / [llength $lane_macros($lane)]}]
    puts [format "lane %d column at x %.1f um, %.0f um from the centre" $lane $lane_x($lane) [expr {abs($lane_x($lane) - $centre_x)}]]
}
puts [format "band middle at y %.1f um" $band_y]

# Tell a net that a tie cell drives, through buffers
proc tied_net {net} {
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set master [[$driver getInst] getMaster]
        if {[string match *conb* [$master getName]]} {
            return 1
        }
        set input [[$driver getInst] findITerm A]
        if {[string match *buf* [$master getName]] && $input ne "NULL" && [$input getNet] ne "NULL"} {
            return [tied_net [$input getNet]]
        }
    }
    return 0
}

# Find the SRAM clock pins
# Each SRAM's clk0 is the only load of a clock gate of its own. A clock pin
# of the unused port is tied low and stays so.
set sram_clocks {}
foreach lane $lanes {
    foreach inst $lane_macros($lane) {
        foreach pin {clk0 clk1} {
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "[$inst getName]/$pin is open"
            }
            if {[tied_net $net]} {
                puts "[plain_name $inst]/$pin is tied, not clocked"
                continue
            }
            dict lappend sram_clocks $lane $iterm
        }
    }
}

# Find the lane gates and the bank gates beside them
# Every gate of a lane is driven by the ungated clock. The lane gate is the
# lane's u_gate; the others clock a bank of registers or one SRAM.
set clock_net [[$block findBTerm clk] getNet]
array set gates {}
array set bank_gates {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
    set name [plain_name $inst]
    set lane [lane_of $name]
    if {$lane eq ""} {
        error "clock gate $name belongs to no lane"
    }
    if {[string match *.u_lane.u_gate.u_cell $name]} {
        set gates($lane) $inst
    } else {
        lappend bank_gates($lane) $inst
    }
    $iterm disconnect
}
if {[llength [array names gates]] != [llength $lanes]} {
    error "found gates for lanes [lsort [array names gates]], expected $lanes"
}
set sram_gates {}
set sram_pin_of {}
foreach lane $lanes {
    foreach iterm [dict get $sram_clocks $lane] {
        set driver [net_driver [$iterm getNet]]
        if {$driver eq "NULL" || ![string match *sdlclkp* [[[$driver getInst] getMaster] getName]]} {
            error "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName] is not driven by a clock gate of its own"
        }
        lappend sram_gates [$driver getInst]
        dict set sram_pin_of [$driver getInst] $iterm
    }
    puts "lane $lane: [llength $bank_gates($lane)] bank gates beside the lane gate"
}

# Group the free-running core registers
# Lane registers go to their lane, the demultiplexer's centre stage and the
# control units to their own roots, and the rest to the nearest root. The
# demultiplexer's lane stages stand beside their lanes, across the die, and
# on a root of their own made that tree the latest.
proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
set groups {}
set loose {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set name [plain_name $inst]
    set lane [lane_of $name]
    if {$lane ne ""} {
        dict lappend groups lane_$lane $iterm
    } elseif {[matches_any $name $demux_patterns]} {
        dict lappend groups demux $iterm
    } elseif {[string match u_packer.* $name] || [string match u_regs.* $name]} {
        dict lappend groups control $iterm
    } else {
        lappend loose $iterm
    }
}
array set root_place {}
dict for {group iterms} $groups {
    set root_place($group) [centroid [lmap iterm $iterms {$iterm getInst}]]
}

# Place each gate in the band at its lane column, beside its lane's root
# The bank gates whose registers lie near the lane column stand in a block
# of four rows west of the lane gate, and their leaf trees start there. A
# bank further away than the feed reach, such as a phase history row in the
# channel beside the hypothesis SRAM, gets its gate beside its registers,
# and the gates there share a feed buffer of their own.
proc sink_place {gate} {
    set xs {}
    set ys {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend xs [microns $x]
        lappend ys [microns $y]
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set middle [expr {[llength $xs] / 2}]
    list [lindex $xs $middle] [lindex $ys $middle]
}
array set far_groups {}
foreach lane $lanes {
    $gates($lane) setLocation [dbu $lane_x($lane)] [dbu [expr {$band_y - 6.0}]]
    $gates($lane) setPlacementStatus PLACED
    set root_place(lane_$lane) [list [expr {$lane_x($lane) + 8.0}] [expr {$band_y - 6.0}]]
    set feed_x [expr {$lane_x($lane) - 30.0}]
    set feed_y [expr {$band_y - 6.0}]
    set near {}
    set far {}
    foreach gate $bank_gates($lane) {
        lassign [sink_place $gate] x y
        set place($gate) [list $x $y]
        if {abs($x - $feed_x) + abs($y - $feed_y) > $feed_reach} {
            lappend far $gate
        } else {
            lappend near $gate
        }
    }
    set index 0
    foreach gate $near {
        set x [expr {$lane_x($lane) - 12.0 - ($index / 4) * 10.0}]
        set y [expr {$band_y - 6.0 + ($index % 4 - 2) * $row_height}]
        $gate setLocation [dbu $x] [dbu $y]
        $gate setPlacementStatus PLACED
        incr index
    }
    set far_groups($lane) {}
    while {[llength $far]} {
        lassign $place([lindex $far 0]) x0 y0
        set gate_members {}
        set rest {}
        foreach gate $far {
            lassign $place($gate) x y
            if {abs($x - $x0) + abs($y - $y0) <= $feed_reach} {
                lappend gate_members $gate
            } else {
                lappend rest $gate
            }
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach gate $gate_members {
            lassign $place($gate) x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set group_x [expr {$sum_x / [llength $gate_members]}]
        set group_y [expr {$sum_y / [llength $gate_members]}]
        set index 0
        foreach gate $gate_members {
            set x [expr {$group_x + 10.0 + ($index / 4) * 10.0}]
            set y [expr {$group_y + ($index % 4 - 2) * $row_height}]
            $gate setLocation [dbu $x] [dbu $y]
            $gate setPlacementStatus PLACED
            incr index
        }
        lappend far_groups($lane) [list $group_x $group_y $gate_members]
        set far $rest
    }
    puts "lane $lane: [llength $near] bank gates beside the lane gate, [llength $far_groups($lane)] groups further away"
}
foreach iterm $loose {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set nearest 1e30
    foreach group [array names root_place] {
        lassign $root_place($group) rx ry
        set distance [expr {abs([microns $x] - $rx) + abs([microns $y] - $ry)}]
        if {$distance < $nearest} {
            set nearest $distance
            set best $group
        }
    }
    dict lappend groups $best $iterm
}

# Build the trunk from the east pin to the die centre
# The last trunk buffer drives the wire into the centre, where every branch
# starts with a buffer of its own.
set pin_x [microns [[[$block findBTerm clk] getBBox] xMin]]
set start_x [expr {$pin_x - 20.0}]
set stages [expr {int(ceil(($start_x - $centre_x) / $trunk_step))}]
set trunk_points [list [list $start_x $band_y]]
for {set stage 1} {$stage < $stages} {incr stage} {
    lappend trunk_points [list [expr {$start_x - ($start_x - $centre_x) * $stage / $stages}] $band_y]
}
set trunk_nets [buffer_chain $clock_net $trunk_points clock_trunk]
set centre_net [lindex $trunk_nets end]
puts "trunk of [llength $trunk_points] buffers, [format %.0f [expr {$start_x - $centre_x}]] um"

# Branch from the centre to each root
# Every branch has the same number of stages, so that the short ones differ
# from the long ones only by wire, and the longest sets the count. The last
# stage drives the wire to the gate and root without a buffer of its own.
set longest 0.0
foreach group [array names root_place] {
    lassign $root_place($group) x y
    set longest [expr {max($longest, abs($x - $centre_x) + abs($y - $band_y))}]
}
set branch_stages [expr {1 + int(ceil($longest / $branch_step))}]
puts [format "branches of %d stages, the longest %.0f um" $branch_stages $longest]

proc build_branch {from x y name} {
    global centre_x band_y branch_stages
    set points [concat [list [list $centre_x $band_y]] \
        [lrange [points_between $centre_x $band_y $x $y [expr {$branch_stages - 1}]] 0 end-1]]
    buffer_chain $from $points $name
}

set trunk_nets_all [lrange $trunk_nets 1 end]
set leaf_nets {}
array set root_net {}
foreach group [lsort [array names root_place]] {
    lassign $root_place($group) x y
    set branch [build_branch $centre_net $x $y clock_branch_$group]
    set trunk_nets_all [concat $trunk_nets_all [lrange $branch 1 end]]
    set end_net [lindex $branch end]
    set root [place_cell $trunk_buffer clock_root_buffer_$group [expr {$x + 4.0}] $y]
    set net [odb::dbNet_create $block clock_root_$group]
    $net setSigType CLOCK
    [$root findITerm A] connect $end_net
    [$root findITerm X] connect $net
    set root_net($group) $net
    lappend leaf_nets $net
    foreach iterm [dict get $groups $group] {
        $iterm disconnect
        $iterm connect $net
    }
    if {[regexp {^lane_([0-9]+)$} $group -> lane]} {
        [$gates($lane) findITerm CLK] connect $end_net
        lappend leaf_nets [[$gates($lane) findITerm GCLK] getNet]
        # The bank gates hang on a feed buffer of their own, which keeps
        # their pins off the branch end that clocks the lane gate.
        set feed [place_cell sky130_fd_sc_hd__clkbuf_16 clock_feed_buffer_$lane \
            [expr {$lane_x($lane) - 30.0}] [expr {$band_y - 6.0}]]
        set feed_net [odb::dbNet_create $block clock_feed_$lane]
        $feed_net setSigType CLOCK
        [$feed findITerm A] connect $end_net
        [$feed findITerm X] connect $feed_net
        set feed_head($lane) $feed
        foreach gate $bank_gates($lane) {
            [$gate findITerm CLK] connect $feed_net
            if {[lsearch -exact $sram_gates $gate] < 0} {
                lappend leaf_nets [[$gate findITerm GCLK] getNet]
            }
        }
        # The far groups of a lane near the centre take a hub buffer on the
        # branch end. Those of an outer lane take a branch of their own from
        # the centre, which ends among them: there the hub cost them half a
        # nanosecond, and the lane's branch end was already the latest. Only
        # the outer lanes get one, since every clkbuf_16 input at the centre
        # delays all lanes.
        if {[llength $far_groups($lane)]} {
            if {abs($lane_x($lane) - $centre_x) > $far_branch_reach} {
                set sum_x 0.0
                set sum_y 0.0
                foreach far_group $far_groups($lane) {
                    set sum_x [expr {$sum_x + [lindex $far_group 0]}]
                    set sum_y [expr {$sum_y + [lindex $far_group 1]}]
                }
                set count [llength $far_groups($lane)]
                set far_branch [build_branch $centre_net [expr {$sum_x / $count}] [expr {$sum_y / $count}] \
                    clock_branch_far_$lane]
                set trunk_nets_all [concat $trunk_nets_all [lrange $far_branch 1 end]]
                set hub_net [lindex $far_branch end]
            } else {
                set hub [place_cell sky130_fd_sc_hd__clkbuf_16 clock_hub_buffer_$lane \
                    [expr {$lane_x($lane) - 45.0}] [expr {$band_y - 6.0}]]
                set hub_net [odb::dbNet_create $block clock_hub_$lane]
                $hub_net setSigType CLOCK
                [$hub findITerm A] connect $end_net
                [$hub findITerm X] connect $hub_net
            }
        }
        set index 0
        foreach far_group $far_groups($lane) {
            lassign $far_group x y gate_members
            set buffer [place_cell sky130_fd_sc_hd__clkbuf_8 clock_feed_buffer_${lane}_$index $x $y]
            set net [odb::dbNet_create $block clock_feed_${lane}_$index]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $hub_net
            [$buffer findITerm X] connect $net
            foreach gate $gate_members {
                [$gate findITerm CLK] disconnect
                [$gate findITerm CLK] connect $net
            }
            incr index
        }
    }
    lassign $root_place($group) x y
    puts [format "root %-8s at (%.0f %.0f), %d registers" $group $x $y [llength [dict get $groups $group]]]
}

# Give axil_clk the same trunk, beside the core one
# Its branch follows the control branch, so that both clocks reach the
# register block through the same stages.
set axil_net [[$block findBTerm axil_clk] getNet]
set axil_sinks [$axil_net getITerms]
set axil_points [lmap point $trunk_points {list [lindex $point 0] [expr {[lindex $point 1] + $axil_offset}]}]
set axil_nets [buffer_chain $axil_net $axil_points axil_trunk]
lassign $root_place(control) control_x control_y
set axil_x [expr {$control_x + 12.0}]
set axil_y [expr {$control_y + $axil_offset}]
set points [concat [list [list $centre_x [expr {$band_y + $axil_offset}]]] \
    [lrange [points_between $centre_x [expr {$band_y + $axil_offset}] $axil_x $axil_y [expr {$branch_stages - 1}]] 0 end-1]]
set axil_branch [buffer_chain [lindex $axil_nets end] $points axil_branch]
set trunk_nets_all [concat $trunk_nets_all [lrange $axil_nets 1 end] [lrange $axil_branch 1 end]]
set root [place_cell $trunk_buffer axil_root_buffer $axil_x $axil_y]
set net [odb::dbNet_create $block axil_root]
$net setSigType CLOCK
[$root findITerm A] connect [lindex $axil_branch end]
[$root findITerm X] connect $net
set root_net(axil) $net
lappend leaf_nets $net
foreach iterm $axil_sinks {
    $iterm disconnect
    $iterm connect $net
}
puts [format "root axil     at (%.0f %.0f), %d registers" $axil_x $axil_y [llength $axil_sinks]]

# Route the trunk at double width and spacing
# The routing layers of the trunk and branches are set with the clock
# layers before global routing.
create_ndr -name clock_trunk -width {met3 *2 met4 *2} -spacing {met3 *2 met4 *2}
foreach net $trunk_nets_all {
    if {[string match *_trunk_* [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}

# Legalize the new cells
set_placement_padding -masters $tie_cell -left 1 -right 1
adopt_loose_cells
detailed_placement
global_connect

# Build the leaf trees below the roots and gates
# Options that only the layout tool knows, such as its slew aim, come from
# its make include.
clock_tree_synthesis -clk_nets [lmap net $leaf_nets {$net getName}] \
    -buf_list $leaf_buffers -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -sink_clustering_size $leaf_cluster -apply_ndr none {*}[setting CTS_EXTRA_ARGS ""]

adopt_loose_cells
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the nets of a tree that drive registers
proc leaf_nets {net} {
    set found {}
    set drives_register 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *clkbuf* $master] || [string match *__buf_* $master]} {
            set found [concat $found [leaf_nets [[$inst findITerm X] getNet]]]
        } else {
            set drives_register 1
        }
    }
    if {$drives_register} {
        lappend found $net
    }
    return $found
}

proc mean_latency {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [get_property [sta_pin $iterm] arrival_max_rise]}]
    }
    expr {$sum / [llength $iterms]}
}

# Buffer each SRAM clock pin beside the pin
# The SRAM's gate stands with the lane's other gates, and a pin further
# away than the reach gets a clock buffer of its own beside it. The wire
# from the gate then runs only in the cycles that the SRAM is selected.
foreach lane $lanes {
    foreach iterm [dict get $sram_clocks $lane] {
        set gate [[net_driver [$iterm getNet]] getInst]
        lassign [$iterm getAvgXY] found x y
        lassign [$gate getLocation] gx gy
        set distance [microns [expr {abs($gx - $x) + abs($gy - $y)}]]
        if {$distance > $sram_clock_reach} {
            set name [plain_name [$iterm getInst]]_[[$iterm getMTerm] getName]
            set name [string map {. _ [ _ ] _} $name]
            set buffer [place_cell sky130_fd_sc_hd__clkbuf_8 clock_sram_buffer_$name [microns $x] [microns $y]]
            set net [odb::dbNet_create $block clock_sram_$name]
            $net setSigType CLOCK
            [$buffer findITerm A] connect [$iterm getNet]
            $iterm disconnect
            [$buffer findITerm X] connect $net
            $iterm connect $net
        }
        puts [format "%s/%s %.0f um from its gate" [plain_name [$iterm getInst]] [[$iterm getMTerm] getName] $distance]
    }
}
adopt_loose_cells
detailed_placement
estimate_parasitics -placement

# Balance the groups of registers
# Each group is delayed until its mean arrival at the slow corner meets the
# latest group. A root group and a lane gate's group take their delay
# buffers at their entry. A bank gate's group takes them after the gate,
# ahead of its leaf tree, and an SRAM's after its gate at the pin, so that
# they run only when the gate is open. The SRAMs do not set the target.
array set entry {}
array set members {}
array set after_gate {}
foreach group [array names root_net] {
    set members($group) [tree_sinks $root_net($group)]
    if {$group eq "axil"} {
        set root_cell [$block findInst axil_root_buffer]
    } else {
        set root_cell [$block findInst clock_root_buffer_$group]
    }
    set entry($group) [$root_cell findITerm A]
}
foreach lane $lanes {
    set members(gated_$lane) [tree_sinks [[$gates($lane) findITerm GCLK] getNet]]
    set entry(gated_$lane) [$gates($lane) findITerm CLK]
    set index 0
    foreach gate $bank_gates($lane) {
        if {[lsearch -exact $sram_gates $gate] >= 0} {
            set group sram_${lane}_$index
            set sram_pin [dict get $sram_pin_of $gate]
            set gate_of($group) $gate
            set members($group) [list $sram_pin]
            set entry($group) $sram_pin
        } else {
            set group bank_${lane}_$index
            set members($group) [tree_sinks [[$gate findITerm GCLK] getNet]]
            set after_gate($group) $gate
            set gate_of($group) $gate
        }
        incr index
    }
}

proc group_means {} {
    global members
    set means {}
    foreach group [lsort [array names members]] {
        dict set means $group [mean_latency $members($group)]
    }
    return $means
}

# Give the pins of one delay step
# The loads of a bank gate's output change with every buffer, so they are
# read afresh.
proc entry_pins {group} {
    global entry after_gate
    if {[info exists after_gate($group)]} {
        set pins {}
        foreach iterm [[[$after_gate($group) findITerm GCLK] getNet] getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend pins [get_full_name [sta_pin $iterm]]
            }
        }
        return $pins
    }
    return [list [get_full_name [sta_pin $entry($group)]]]
}

set means [group_means]
foreach lane $lanes {
    set gate_in [get_property [sta_pin [$gates($lane) findITerm CLK]] arrival_max_rise]
    set gate_out [get_property [sta_pin [$gates($lane) findITerm GCLK]] arrival_max_rise]
    puts [format "lane %d gate clock at %.3f ns, gate %.3f ns, registers %.3f ns below the gate" $lane $gate_in [expr {$gate_out - $gate_in}] [expr {[dict get $means gated_$lane] - $gate_in}]]
}
dict for {group mean} $means {
    puts [format "before balancing %-11s %5d registers, mean %.3f ns" $group [llength $members($group)] $mean]
}
set target 0.0
dict for {group mean} $means {
    if {![string match sram_* $group]} {
        set target [expr {max($target, $mean)}]
    }
}
puts [format "balance target %.3f ns" $target]

# Delay each lane's feed until its latest bank group meets the target
# The bank groups of a lane are all early by about the same time, so most
# of their delay is shared ahead of their gates.
array set lane_groups {}
array set feed_done {}
foreach group [array names members] {
    if {[regexp {^(bank|sram)_([0-9]+)_} $group -> kind lane]} {
        set feed_net [[$feed_head($lane) findITerm X] getNet]
        if {[[[$gate_of($group) findITerm CLK] getNet] getName] eq [$feed_net getName]} {
            lappend lane_groups($lane) $group
        }
    }
}
foreach lane $lanes {
    if {![info exists lane_groups($lane)]} {
        set feed_done($lane) 1
    }
}
set feed_step 0.2
for {set round 0} {$round < 16} {incr round} {
    set inserted 0
    foreach lane $lanes {
        if {[info exists feed_done($lane)]} continue
        set latest [tcl::mathfunc::max {*}[lmap group $lane_groups($lane) {dict get $means $group}]]
        if {$target - $latest < max($balance_tolerance, 0.6 * $feed_step)} {
            set feed_done($lane) 1
            continue
        }
        set name clock_delay_buffer_feed_${lane}_$round
        insert_buffer -buffer_cell $delay_buffer -load_pins [get_full_name [sta_pin [$feed_head($lane) findITerm A]]] \
            -buffer_name $name -net_name clock_delay_feed_${lane}_$round
        set feed_head($lane) [[net_driver [[$feed_head($lane) findITerm A] getNet]] getInst]
        incr inserted
    }
    if {!$inserted} break
    estimate_parasitics -placement
    set means [group_means]
    puts "feed round $round: $inserted delay buffers"
}

# Add one buffer a round to every group that is still early
# A round estimates the wires once for all groups.
array set step {}
array set done {}
set added 0
for {set round 0} {$round < 24} {incr round} {
    set inserted 0
    foreach group [lsort [array names members]] {
        if {[info exists done($group)]} continue
        if {![info exists step($group)]} {
            set step($group) 0.2
        }
        set gap [expr {$target - [dict get $means $group]}]
        if {$gap < max($balance_tolerance, 0.6 * $step($group))} {
            set done($group) 1
            continue
        }
        insert_buffer -buffer_cell $delay_buffer -load_pins [entry_pins $group] \
            -buffer_name clock_delay_buffer_${group}_$round -net_name clock_delay_${group}_$round
        incr inserted
    }
    if {!$inserted} break
    estimate_parasitics -placement
    set previous $means
    set means [group_means]
    foreach group [array names members] {
        if {![info exists done($group)]} {
            set step($group) [expr {max(0.05, [dict get $means $group] - [dict get $previous $group])}]
        }
    }
    incr added $inserted
    puts "round $round: $inserted delay buffers"
}
puts "$added delay buffers added"

# Keep repair off the trunk and branches
foreach net $trunk_nets_all {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getInst] setDoNotTouch 1
        }
    }
}
dict for {group mean} [group_means] {
    puts [format "after balancing  %-9s %5d registers, mean %.3f ns" $group [llength $members($group)] $mean]
}

adopt_loose_cells
detailed_placement

# Read the constraints again against the built tree
load_built_timing
estimate_parasitics -placement
corner_summary "after the tree"

# Repair setup at the slow corner, then hold at both
repair_design
repair_timing -setup -setup_margin $clock_setup_margin
repair_timing -hold -hold_margin $hold_margin
adopt_loose_cells
detailed_placement
estimate_parasitics -placement
corner_summary "after repair"

# Report the tree
set reports $flow_dir/reports
file mkdir $reports
report_clock_latency -clock clk -scene slow > $reports/cts_latency_clk.txt
report_clock_latency -clock axil_clk -scene slow > $reports/cts_latency_axil_clk.txt
report_clock_skew -clock clk -scene slow > $reports/cts_skew.txt
report_checks -path_delay max -scene slow -group_path_count 20 -digits 3 > $reports/cts_setup.txt
report_checks -path_delay min -scene fast -group_path_count 20 -digits 3 > $reports/cts_hold.txt
report_design_area

save_stage cts 1
