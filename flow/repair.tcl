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

# Buffer the ports and the high-fanout nets
# The fan-out limit applies to repair alone, so that scan_en and the
# synchronized resets get buffer trees instead of one long net.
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
set_max_fanout $max_fanout [current_design]
repair_design

# Mend setup before the clock tree
repair_timing -setup -setup_margin $setup_margin

report_design_area
save_stage repair
