# Trial of the DR39 fix through spare multiplexers

source flow/route_common.tcl

load_stage final
load_built_timing
set block [ord::get_db_block]

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc lane_cell {lane name} {
    find_inst "g_lane\[$lane\].u_lane.u_ctrl.$name"
}

# The abort term of each lane is the A1 input of this gate, on frames_done
set abort_gate _0823_

proc report_lane {lane tag} {
    set gate [get_cells [[lane_cell $lane $::abort_gate] getName]]
    set path [find_timing_paths -through [get_pins -of_objects $gate -filter "direction == output"] \
        -path_delay max -group_path_count 1]
    set slew 0
    foreach pin [get_pins -of_objects $gate] {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    puts [format "%-6s lane %d  slack %.3f ns  end %s  slew at the gate %.3f ns" $tag $lane \
        [get_property $path slack] [get_full_name [get_property $path endpoint]] $slew]
}

# Estimate every net from placement, before and after, so that the two compare
estimate_parasitics -placement
foreach lane {0 1 2 3 4 5} {
    report_lane $lane before
}

# Pick the copy of a register's output nearest a spare
# A buffer that repair put on the register's net carries the same value with
# a stronger drive, so the long wire to the spare loads the register less.
proc nearest_copy {register spare} {
    set net [[$register findITerm Q] getNet]
    set best $net
    set best_distance [distance $register $spare]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {__(clk)?buf_[0-9]+$} $master]} {
            continue
        }
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && [distance $inst $spare] < $best_distance} {
            set best $output
            set best_distance [distance $inst $spare]
        }
    }
    return $best
}

proc distance {from to} {
    set a [$from getLocation]
    set b [$to getLocation]
    expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / 1000.0}
}

# Rank the spare multiplexers by distance from each lane's abort gate
set spare_muxes {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match *__mux2_* [[$inst getMaster] getName]]} {
        lappend spare_muxes $inst
    }
}
foreach lane {0 1 2 3 4 5} {
    set gate [lane_cell $lane $abort_gate]
    set ranked {}
    foreach mux $spare_muxes {
        lappend ranked [list [distance $mux $gate] [$mux getName]]
    }
    set ranked [lsort -real -index 0 $ranked]
    puts [format "rank lane %d  %d spare multiplexers, nearest: %s" $lane [llength $ranked] \
        [join [lmap entry [lrange $ranked 0 3] {format "%s %.0f um" [lindex $entry 1] [lindex $entry 0]}] ", "]]
}

# Gate frames_done with payload_begin in one spare multiplexer a lane
# A1 goes to the cluster's low tie, so X is frames_done except in the cycle
# after a begin. The spares carry dont_touch from their
# placement, which is taken off here only.
set spares [setting SPARES "spare_select_1_12 spare_select_2_12 spare_control_12 spare_select_3_12 spare_select_4_13 spare_select_5_12"]
foreach lane {0 1 2 3 4 5} spare $spares {
    set mux [find_inst $spare]
    $mux setDoNotTouch 0
    set gate [lane_cell $lane $abort_gate]
    set done_net [[[lane_cell $lane {frames_done$_DFFE_PN0P_}] findITerm Q] getNet]
    set input [$gate findITerm A1]
    if {[[$input getNet] getName] ne [$done_net getName]} {
        error "lane $lane: A1 of $abort_gate is not on frames_done"
    }
    set low_net [$block findNet [regsub {_[0-9]+$} $spare _low]]
    if {$low_net eq "NULL"} {
        error "lane $lane: no low tie net beside $spare"
    }
    $input disconnect
    set held [odb::dbNet_create $block frames_done_held_$lane]
    $input connect $held
    [$mux findITerm X] connect $held
    set done_net [nearest_copy [lane_cell $lane {frames_done$_DFFE_PN0P_}] $mux]
    set begin_net [nearest_copy [lane_cell $lane {payload_begin$_DFF_PN0_}] $mux]
    foreach {pin net} [list A0 $done_net S $begin_net A1 $low_net] {
        [$mux findITerm $pin] disconnect
        [$mux findITerm $pin] connect $net
    }
    set location [$mux getLocation]
    puts [format "lane %d  %s at (%.1f, %.1f), %.0f um from the gate, A0 on %s, S on %s" $lane $spare \
        [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}] \
        [distance $mux $gate] [$done_net getName] [$begin_net getName]]
}

estimate_parasitics -placement
foreach lane {0 1 2 3 4 5} {
    report_lane $lane after
}
foreach spare $spares {
    report_checks -through [get_pins -of_objects [get_cells $spare] -filter "direction == output"] \
        -path_delay max -fields {slew cap} -digits 3
}
report_check_types -max_slew -max_capacitance -violators
