# Isar-Demod hysteresis ECO

source flow/route_common.tcl
source scripts/eco_edit.tcl

load_corners final
load_built_timing

set eco_dir [setting ECO_DIR build/eco]
set reports $eco_dir/reports
file mkdir $reports
set block [ord::get_db_block]

set lanes 6
set pair_bits 20
set margin_shift 9
set margin_bits 3
set added_limit 400
set moved_limit 0.01
set eco_setup_margin 0.3
set eco_routed_margin 0.1

# Note the start
# The counts at the end compare every cell but fill with this record.
set start [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $fill_cells} continue
    dict set start [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
}
set start_nets [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set start_nets [$net getName] 1
    }
}
puts "start: [dict size $start] cells besides fill, [dict size $start_nets] signal nets"

# Take out the fill
# The new cells need its sites, and the rows are filled again at the end.
set fill 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        odb::dbInst_destroy $inst
        incr fill
    }
}
puts "removed $fill fill cells"

# Open an incremental route
set_routing_layers -signal $routing_layers -clock $trunk_layers
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental -allow_congestion

# Time the base on its own wires
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/final_$corner.spef
}

# Find the registers of the compare
puts "[index_registers] registers by name"
set select_lanes {}
foreach name [dict keys $registers] {
    if {[regexp {^g_lane\[([0-9]+)\]\.u_lane\.u_select\.compare_pair\[0\]$} $name -> lane]} {
        lappend select_lanes $lane
    }
}
set select_lanes [lsort -integer $select_lanes]
if {[llength $select_lanes] != $lanes} {
    error "found compare_pair registers in lanes {$select_lanes}, expected $lanes lanes"
}
foreach lane $select_lanes {
    set unit "g_lane\[$lane\].u_lane.u_select"
    set pair($lane) {}
    for {set bit 0} {$bit < $pair_bits} {incr bit} {
        lappend pair($lane) [register $unit.compare_pair\[$bit\]]
    }
    if {[dict exists $registers $unit.compare_pair\[$pair_bits\]]} {
        error "lane $lane has more than $pair_bits compare_pair registers"
    }
    set takers($lane) [lmap name {move jump won} {register $unit.$name}]
    puts "  lane $lane: $pair_bits compare_pair registers, move, jump and won"
}

# Find the registers of HYP_CTRL and its access
set regs u_regs
foreach bit {0 1 2} {
    set leak($bit) [register $regs.leak\[$bit\]]
}
foreach bit {0 1 2 3 4 5 6 7 8 9} {
    set address($bit) [register $regs.addr_q\[$bit\]]
}
foreach bit {2 4 5} {
    set data($bit) [register $regs.data_q\[$bit\]]
}
foreach bit {4 5 6} {
    set response($bit) [register $regs.response_q\[$bit\]]
}
set pending [register $regs.pending_q]
set write [register $regs.write_q]
set main_low [register $regs.u_front.u_w.main_data_q\[5\]]
set main_strobe [register $regs.u_front.u_w.main_data_q\[6\]]
set spare_strobe [register $regs.u_front.u_w.spare_data_q\[6\]]
set strobe_port [port_net s_axil_wstrb\[0\]]
set data_port [port_net s_axil_wdata\[6\]]
foreach name [list $regs.margin\[0\] $regs.data_q\[6\] $regs.u_front.u_w.main_data_q\[7\]] {
    if {[dict exists $registers $name]} {
        error "$name is in the layout already"
    }
}
puts "  u_regs: leak\[2:0\], addr_q\[9:0\], data_q\[5:4,2\], response_q\[6:4\], pending_q, write_q,\
    the write entries' bit 5 and strobe, s_axil_wstrb\[0\] and s_axil_wdata\[6\]"

# Carry write data bit 6 through the skid buffer
# Its entries sit above the strobe's, so the strobe's logic is copied with
# write data bit 6 in place of the strobe.
puts "write data bit 6"
set main_high [add_register $regs.u_front.u_w.main_data_q\[7\]\$_DFFE_PP_ $main_strobe]
set spare_high [add_register $regs.u_front.u_w.spare_data_q\[7\]\$_DFFE_PP_ $spare_strobe]
set map [copy_cone [list [pin_net $main_strobe D] [pin_net $spare_strobe D]] [dict create \
    $strobe_port $data_port \
    [pin_net $main_strobe Q] [pin_net $main_high Q] \
    [pin_net $spare_strobe Q] [pin_net $spare_high Q]] $regs.u_front.u_w.eco_high]
attach $main_high D [dict get $map [pin_net $main_strobe D]]
attach $spare_high D [dict get $map [pin_net $spare_strobe D]]
insert_in_chain $main_high $main_strobe
insert_in_chain $spare_high $spare_strobe

# Take it into the core domain beside bit 5
set data(6) [add_register $regs.data_q\[6\]\$_DFFE_PP_ $data(5)]
set map [copy_cone [list [pin_net $data(5) D]] [dict create \
    [pin_net $main_low Q] [pin_net $main_high Q] \
    [pin_net $data(5) Q] [pin_net $data(6) Q]] $regs.eco_data_6]
attach $data(6) D [dict get $map [pin_net $data(5) D]]
insert_in_chain $data(6) $data(5)

# Hold the margin in HYP_CTRL[6:4]
# Leak bit 2 is written by the same access and resets to 0, so each margin
# bit copies its logic with its own data bit.
puts "margin registers"
for {set bit 0} {$bit < $margin_bits} {incr bit} {
    set margin($bit) [add_register $regs.margin\[$bit\]\$_DFFE_PP_ $leak($bit)]
    set map [copy_cone [list [pin_net $leak(2) D]] [dict create \
        [pin_net $data(2) Q] [pin_net $data([expr {$bit + 4}]) Q] \
        [pin_net $leak(2) Q] [pin_net $margin($bit) Q]] $regs.eco_margin_$bit]
    attach $margin($bit) D [dict get $map [pin_net $leak(2) D]]
    insert_in_chain $margin($bit) $leak($bit)
}

# Read the margin back in HYP_CTRL[6:4]
# Those read data bits are zero at address 0x008 in the base, so the margin
# is ORed into the response register's data input while a read of that
# address is taken. Each OR stands by the gate that drove the data input,
# since the read path has little slack.
puts "margin read path"
set here [place_of $response(5)]
set page [add_gate nor4_1 $regs.eco_page $here [list A [pin_net $address(9) Q] B [pin_net $address(8) Q] \
    C [pin_net $address(7) Q] D [pin_net $address(6) Q]] Y]
set word [add_gate nor4_1 $regs.eco_word $here [list A [pin_net $address(5) Q] B [pin_net $address(4) Q] \
    C [pin_net $address(3) Q] D [pin_net $address(2) Q]] Y]
set hit [add_gate and4b_1 $regs.eco_hit $here [list A_N [pin_net $address(0) Q] B [pin_net $address(1) Q] \
    C $page D $word] X]
set read [add_gate and3b_1 $regs.eco_read $here [list A_N [pin_net $write Q] B [pin_net $pending Q] C $hit] X]
for {set bit 0} {$bit < $margin_bits} {incr bit} {
    set holder $response([expr {$bit + 4}])
    set data_net [pin_net $holder D]
    set merged [add_gate a21o_1 $regs.eco_read_$bit [driver_place $data_net] \
        [list A1 $read A2 [pin_net $margin($bit) Q] B1 $data_net] X]
    attach $holder D $merged
}

# Add the margin to the compare copy of each lane
# Bits [19:9] of compare_pair get the margin through a three-bit
# carry-lookahead adder and an incrementer whose carry is precomputed from
# the pair bits. The margin comes from across the die, and half and full
# adders in a ripple chain missed the cycle by 0.9 ns. The compare cells
# then read the sum. A cell that also feeds the hold path of compare_pair
# is copied for the compare, and scan paths keep Q.
puts "margin adders"
set margin_nets [lmap bit {0 1 2} {pin_net $margin($bit) Q}]
foreach lane $select_lanes {
    set unit "g_lane\[$lane\].u_lane.u_select"
    set high_q [lmap inst [lrange $pair($lane) $margin_shift end] {pin_net $inst Q}]
    set here [centroid [lrange $pair($lane) $margin_shift end]]

    # Sort the cells ahead of the high bits by what they reach
    set cone [cone_forward $high_q]
    array unset reach
    set compare_insts $takers($lane)
    set pair_insts $pair($lane)
    set compare {}
    set shared {}
    foreach inst $cone {
        set found [reach_of $inst]
        if {$found eq "compare"} {
            lappend compare $inst
        } elseif {"compare" in $found} {
            lappend shared $inst
        }
    }
    if {![llength $compare]} {
        error "lane $lane: no compare cell found ahead of compare_pair"
    }

    # Build the adder
    set bar [dict create]
    set carry ""
    for {set bit 0} {$bit < $margin_bits} {incr bit} {
        set p [lindex $high_q $bit]
        set m [lindex $margin_nets $bit]
        set generate [add_gate and2_1 $unit.eco_generate_$bit $here [list A $p B $m] X]
        set half [add_gate xor2_1 $unit.eco_half_$bit $here [list A $p B $m] X]
        if {$carry eq ""} {
            dict set bar $p $half
            set carry $generate
            continue
        }
        dict set bar $p [add_gate xor2_1 $unit.eco_add_$bit $here [list A $half B $carry] X]
        set propagate [add_gate or2_1 $unit.eco_propagate_$bit $here [list A $p B $m] X]
        set carry [add_gate a21o_1 $unit.eco_carry_$bit $here [list A1 $propagate A2 $carry B1 $generate] X]
    }
    set ones ""
    for {set bit $margin_bits} {$bit < [llength $high_q]} {incr bit} {
        set p [lindex $high_q $bit]
        if {$ones eq ""} {
            dict set bar $p [add_gate xor2_1 $unit.eco_add_$bit $here [list A $p B $carry] X]
            set ones [lindex $high_q $bit]
            continue
        }
        set step [add_gate and2_1 $unit.eco_step_$bit $here [list A $carry B $ones] X]
        dict set bar $p [add_gate xor2_1 $unit.eco_add_$bit $here [list A $p B $step] X]
        if {$bit < [llength $high_q] - 1} {
            set ones [add_gate and2_1 $unit.eco_ones_$bit $here [list A $ones B $p] X]
        }
    }

    # Copy the shared cells for the compare
    set index 0
    foreach inst $shared {
        set copy_of($inst) [add_cell [[$inst getMaster] getName] $unit.eco_compare_[incr index] [place_of $inst] \
            [$inst getRegion]]
        foreach net [outputs $inst] {
            dict set bar $net [add_net]
        }
    }
    foreach inst $shared {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[dict exists $bar $net]} {
                set net [dict get $bar $net]
            }
            attach $copy_of($inst) [[$iterm getMTerm] getName] $net
        }
    }

    # Move the compare's inputs to the sum
    set moved_pins 0
    foreach inst [concat $compare $compare_insts] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {$inst in $compare_insts && [[$iterm getMTerm] getName] ne "D"} continue
            if {[dict exists $bar [$iterm getNet]]} {
                attach $inst [[$iterm getMTerm] getName] [dict get $bar [$iterm getNet]]
                incr moved_pins
            }
        }
    }
    puts [format "  lane %d: %d cells ahead of compare_pair\[19:9\], %d compare only, %d shared and copied,\
        %d pins moved to the sum" $lane [llength $cone] [llength $compare] [llength $shared] $moved_pins]
}
set placed [new_cells]
foreach inst $placed {
    set target([$inst getName]) [$inst getLocation]
}
puts "[llength $placed] cells added by hand"

# Buffer the new nets
hold_start
estimate_parasitics -placement
repair_design
release_start
legalize
puts "[llength [new_cells]] cells added after buffering"

# Repair the new paths
# The margin's paths cross the die and are repaired on estimated wires,
# with a margin for the extracted ones.
hold_start
estimate_parasitics -placement
repair_timing -setup -setup_margin $eco_setup_margin
release_start
legalize
check_placement
puts "[llength [new_cells]] cells added after timing repair"

# Report the cells that landed far from where they were put
# Repair may rebuild a cone of the new logic, so the cells are looked up
# again by name.
set far {}
foreach name [array names target] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign $target($name) x y
    lassign [$inst getLocation] new_x new_y
    set distance [microns [expr {abs($new_x - $x) + abs($new_y - $y)}]]
    if {$distance > 20.0} {
        lappend far [format "%s %.0f um" [plain_name $inst] $distance]
    }
}
puts "[llength $far] cells placed over 20 um from their targets: [join [lrange $far 0 9] {, }]"

# Route the changed nets
global_route -end_incremental
estimate_parasitics -global_routing
corner_summary "eco, global route"
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -droute_end_iter $route_iterations \
    -or_seed $route_seed -output_drc $reports/eco_drc_check.rpt -verbose 1

# Repair the new paths on extracted wires
# The new paths come out slower extracted than estimated, and missed setup
# by up to 0.1 ns on the mended base. Only the new cells and nets may
# change here.
extract_wires $eco_dir/routed.spef
corner_summary "eco, routed"
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $eco_routed_margin} {
    global_route -start_incremental
    hold_start
    repair_timing -setup -setup_margin $eco_routed_margin
    release_start
    legalize
    global_route -end_incremental
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -droute_end_iter $route_iterations \
        -or_seed $route_seed -output_drc $reports/eco_drc_check.rpt -verbose 1
    puts "[llength [new_cells]] cells added after repair on extracted wires"
}

# Repair antennas on the rerouted wires
# Rerouted long nets can break the rule again. The cells of the base are
# held in place while diodes go in, and the changed nets are routed again.
set base_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend base_cells $inst
    }
}
set before [llength [new_cells]]
repair_antennas $diode_cell -ratio_margin $routed_antenna_margin
foreach inst $base_cells {
    $inst setPlacementStatus PLACED
}
set diodes [expr {[llength [new_cells]] - $before}]
puts "$diodes cells added by antenna repair"
if {$diodes > 0} {
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -droute_end_iter $route_iterations \
        -or_seed $route_seed -output_drc $reports/eco_drc_check.rpt -verbose 1
}

# Fill the rows and check the layout
filler_placement $fill_cells
global_connect
check_placement
check_power_grid -net VPWR
check_power_grid -net VGND
drt::check_drc -output_file $reports/final_drc.rpt
set violations [marker_count $reports/final_drc.rpt]
set antennas [check_antennas -report_file $reports/antenna_final.txt]
puts "final router violations $violations, antenna violations $antennas"

# Count the change against the start
set count_added 0
set count_resized 0
set count_moved 0
set changed {}
set present 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $fill_cells} continue
    set name [$inst getName]
    if {![dict exists $start $name]} {
        incr count_added
        continue
    }
    incr present
    lassign [dict get $start $name] old_master x y orient
    lassign [$inst getLocation] new_x new_y
    if {$old_master ne $master} {
        incr count_resized
        lappend changed "[plain_name $inst] resized from $old_master to $master"
    }
    if {[list $x $y $orient] ne [list $new_x $new_y [$inst getOrient]]} {
        incr count_moved
        lappend changed [format "%s moved by %.2f um" [plain_name $inst] [microns [expr {abs($new_x - $x) + abs($new_y - $y)}]]]
    }
}
foreach line [lrange $changed 0 19] {
    puts "  $line"
}
set count_removed [expr {[dict size $start] - $present}]
set moved_allowed [expr {int($moved_limit * [dict size $start])}]
puts [format "instances added %d, resized %d (together %d of %d allowed), moved %d of %d allowed, removed %d" \
    $count_added $count_resized [expr {$count_added + $count_resized}] $added_limit $count_moved $moved_allowed \
    $count_removed]

# Save the layout and its scan chains
write_chains $eco_dir/scan_chains.txt
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
puts "saved $eco_dir/final.odb and the scan chains in $eco_dir/scan_chains.txt"

# Report timing at both corners
extract_wires $eco_dir/final.spef
corner_summary "eco final"
report_checks -path_delay max -scene slow -group_path_count 20 -digits 3 > $reports/final_setup.txt
report_checks -path_delay min -scene fast -group_path_count 20 -digits 3 > $reports/final_hold.txt
report_checks -path_delay max -scene slow -from [get_pins u_regs.margin*/CLK] -group_path_count 6 -digits 3 \
    > $reports/margin_setup.txt

set failures {}
if {$count_added + $count_resized > $added_limit} {
    lappend failures "[expr {$count_added + $count_resized}] instances added or resized"
}
if {$count_moved > $moved_allowed || $count_removed > 0} {
    lappend failures "$count_moved instances moved and $count_removed removed"
}
if {$violations > 0 || $antennas > 0} {
    lappend failures "$violations router violations and $antennas antenna violations"
}
if {[llength $failures]} {
    error "the ECO layout fails: [join $failures {, }]"
}
