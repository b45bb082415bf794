# Isar-Demod scan stitching

source flow/common.tcl

load_stage place

set db [ord::get_db]
set block [ord::get_db_block]

# Trace each clock pin back to its port through buffers and clock gates
proc clock_port {net} {
    global clock_of
    set name [$net getName]
    if {[info exists clock_of($name)]} {
        return $clock_of($name)
    }
    set port ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set port [$bterm getName]
        }
    }
    if {$port eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            foreach pin {CLK A} {
                set input [$driver findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    set port [clock_port [$input getNet]]
                    break
                }
            }
        }
    }
    set clock_of($name) $port
    return $port
}

# Tell the first stage of a synchronizer by its data input
# A reset synchronizer's first stage loads a constant, or the asynchronous
# reset pin itself, through buffers at most.
proc data_source {net {depth 0}} {
    foreach bterm [$net getBTerms] {
        return [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match *__conb_* $master]} {
            return [list tie $master]
        }
        set input [$driver findITerm A]
        if {$depth < 20 && [regexp {__(buf|clkbuf|inv|clkinv|dlygate)} $master] && $input ne "NULL" && [$input getNet] ne "NULL"} {
            return [data_source [$input getNet] [expr {$depth + 1}]]
        }
        return [list cell $master]
    }
    return {none {}}
}

proc is_first_stage {inst} {
    global asynchronous_ports
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    lassign [data_source $net] kind name
    expr {$kind eq "tie" || ($kind eq "port" && $name in $asynchronous_ports)}
}

proc centre {inst} {
    box_centre [$inst getBBox]
}

proc box_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Collect the scan flops by clock domain
set domains {clk {} axil_clk {}}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $port]} {
        error "scan flop [$inst getName] is clocked from '$port', which no chain serves"
    }
    dict lappend domains $port $inst
}

# Order the flops along a snake of columns
# Columns run north-south and alternate in direction, so that consecutive
# flops of a chain are neighbours and each chain covers one compact area.
proc snake {insts column} {
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set index [expr {int($x / $column)}]
        set along [expr {$index % 2 == 0 ? $y : -$y}]
        lappend keyed [list $index $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

# Cut the core domain into its chains
set column [dbu $scan_column]
set core_flops [snake [dict get $domains clk] $column]
set control_flops [snake [dict get $domains axil_clk] $column]
set core_chains [expr {$scan_chains - 1}]
set chains {}
set per_chain [expr {int(ceil(double([llength $core_flops]) / $core_chains))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend chains [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
}
lappend chains $control_flops

# Turn each chain into a loop from its ports
# The scan ports sit on the east edge, so each chain runs west through the
# upper half of its flops and back east through the lower half. Its first
# and last flops then stand at its east end, nearest the ports, and no
# chain ends in the middle of the die with a long wire to its scan output.
proc column_order {insts column direction upward_end} {
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set step [expr {$direction * int($x / $column)}]
        lappend keyed [list $step $y $inst]
    }
    set steps [lsort -integer -unique [lmap entry $keyed {lindex $entry 0}]]
    set last [expr {[llength $steps] - 1}]
    set ordered {}
    foreach entry $keyed {
        lassign $entry step y inst
        set rank [lsearch -exact -integer $steps $step]
        set from_end [expr {$upward_end eq "first" ? $rank : $last - $rank}]
        lappend ordered [list $rank [expr {$from_end % 2 == 0 ? $y : -$y}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] {lindex $entry 2}
}
set looped {}
foreach flops $chains {
    set heights [lsort -integer [lmap inst $flops {lindex [centre $inst] 1}]]
    set middle [lindex $heights [expr {[llength $heights] / 2}]]
    set upper {}
    set lower {}
    foreach inst $flops {
        if {[lindex [centre $inst] 1] >= $middle} {
            lappend upper $inst
        } else {
            lappend lower $inst
        }
    }
    # Start the way out upward from the middle and end the way back
    # upward towards it, each at the east end.
    set out [column_order $upper $column -1 first]
    set back [column_order $lower $column 1 last]
    lappend looped [concat $out $back]
}
set chains $looped

# Keep every chain from ending on a synchronizer's first stage
# A chain that ends there would send a possibly metastable value to its
# scan output, so the last flop is swapped with the nearest earlier one
# that is not a first stage.
set index 0
foreach flops $chains {
    set last [expr {[llength $flops] - 1}]
    if {$last >= 0 && [is_first_stage [lindex $flops $last]]} {
        for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
            if {![is_first_stage [lindex $flops $other]]} break
        }
        if {$other < 0} {
            error "chain $index holds only synchronizer first stages"
        }
        set moved [lindex $flops $other]
        lset flops $other [lindex $flops $last]
        lset flops $last $moved
        lset chains $index $flops
    }
    incr index
}

# Find or make the net of a port
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Give the scan output a driver from the chain's last flop
# The RTL ties scan_out low behind a buffer. The buffer stays as the port's
# driver and its input moves from the tie to the last flop.
proc drive_scan_out {port_name source_net} {
    set block [ord::get_db_block]
    set net [port_net $port_name]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "" && [[$driver getMaster] getName] in {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2}} {
        set input [$driver findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect $source_net
        remove_dangling $old
        return
    }
    if {$driver ne ""} {
        set output [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        $output disconnect
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] scan_out_buffer_$port_name]
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm X] connect $net
}

# Remove a tie cell and its net once nothing reads them
proc remove_dangling {net} {
    if {$net eq "NULL"} {
        return
    }
    set readers 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr readers
        }
    }
    if {$readers > 0 || [llength [$net getBTerms]] > 0} {
        return
    }
    foreach driver $drivers {
        if {[string match *__conb_* [[$driver getMaster] getName]]} {
            set others 0
            foreach iterm [$driver getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                    incr others
                }
            }
            if {!$others} {
                odb::dbInst_destroy $driver
            }
        }
    }
    odb::dbNet_destroy $net
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# End each far chain on a flop near its scan output
# A chain whose column lies far west would end on a wire of up to 4.2 mm to
# its scan output, which func mode times at half a clock period from a lane
# whose clock arrives late. Such a chain takes, as its last flop, the flop
# of the last core chain that lies nearest its scan output. The long wire
# then runs between two flops of the chain, where only shift mode times it.
set donor [expr {$core_chains - 1}]
set reach [dbu $scan_end_reach]
for {set index 0} {$index < $donor} {incr index} {
    set flops [lindex $chains $index]
    set out_place [box_centre [[$block findBTerm "scan_out\[$index\]"] getBBox]]
    if {[distance [centre [lindex $flops end]] $out_place] <= $reach} continue
    set spare [lindex $chains $donor]
    set best -1
    set nearest 0
    set position 0
    foreach inst $spare {
        set away [distance [centre $inst] $out_place]
        if {![is_first_stage $inst] && ($best < 0 || $away < $nearest)} {
            set best $position
            set nearest $away
        }
        incr position
    }
    if {$best < 0} {
        error "chain $donor has no flop to end chain $index"
    }
    lappend flops [lindex $spare $best]
    lset chains $index $flops
    lset chains $donor [lreplace $spare $best $best]
    puts "chain $index ends on [[lindex $flops end] getName] of chain $donor"
}

# Stitch the chains
set report [open $flow_dir/scan_chains.txt w]
puts $report [format "%-6s %-9s %6s %10s %8s %8s %8s  %s" chain domain flops wire_um in_um out_um least_um last]
set index 0
foreach flops $chains {
    set domain [expr {$index == $control_chain ? "axil_clk" : "clk"}]
    set previous [port_net "scan_in\[$index\]"]
    set length 0
    set place [box_centre [[$block findBTerm "scan_in\[$index\]"] getBBox]]
    foreach inst $flops {
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm Q] connect $previous
        }
        set next [centre $inst]
        incr length [expr {abs([lindex $next 0] - [lindex $place 0]) + abs([lindex $next 1] - [lindex $place 1])}]
        set place $next
    }
    drive_scan_out "scan_out\[$index\]" $previous

    # Note how far the ends lie from their ports
    set in_place [box_centre [[$block findBTerm "scan_in\[$index\]"] getBBox]]
    set out_place [box_centre [[$block findBTerm "scan_out\[$index\]"] getBBox]]
    set in_wire [distance $in_place [centre [lindex $flops 0]]]
    set out_wire [distance [centre [lindex $flops end]] $out_place]
    set least [tcl::mathfunc::min {*}[lmap inst $flops {distance [centre $inst] $out_place}]]
    puts $report [format "%-6d %-9s %6d %10.0f %8.0f %8.0f %8.0f  %s" $index $domain [llength $flops] [microns $length] \
        [microns $in_wire] [microns $out_wire] [microns $least] \
        [expr {[llength $flops] ? [[lindex $flops end] getName] : "-"}]]
    if {[llength $flops] > $scan_chain_limit} {
        puts "warning: chain $index holds [llength $flops] flops, over the limit of $scan_chain_limit"
    }
    incr index
}
close $report
global_connect

save_stage scan_stitch
