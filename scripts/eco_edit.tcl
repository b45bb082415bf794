# Isar-Demod ECO edit procedures

# Index the registers by their RTL names
# A register cell is named after its RTL register with the synthesis
# suffix ($_DFFE_PP_ and the like) behind it.
proc index_registers {} {
    global registers
    set registers [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(.*)\$_[A-Z0-9_]+$} [plain_name $inst] -> name]} {
            dict lappend registers $name $inst
        }
    }
    return [dict size $registers]
}

proc register {name} {
    global registers
    set count [expr {[dict exists $registers $name] ? [llength [dict get $registers $name]] : 0}]
    if {$count != 1} {
        error "register $name: found $count cells, expected 1"
    }
    lindex [dict get $registers $name] 0
}

proc pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        error "[plain_name $inst] has no pin $name"
    }
    return $iterm
}

proc pin_net {inst name} {
    set net [[pin $inst $name] getNet]
    if {$net eq "NULL"} {
        error "[plain_name $inst]/$name is open"
    }
    return $net
}

proc attach {inst name net} {
    set iterm [pin $inst $name]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no net on port $name"
    }
    $bterm getNet
}

proc place_of {inst} {
    $inst getLocation
}

proc driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [place_of [$iterm getInst]]
        }
    }
    error "net [$net getName] has no driver"
}

proc port_place {net} {
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centroid {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# Make new nets and cells
# Names follow the netlist's unit paths, escaped as the database keeps
# them (g_lane\[0\]). A new cell joins the given region, else the one it
# stands in or the nearest, because the legalizer keeps a cell of no
# region out of every region, which sends it to the edge of the one around
# its place.
set net_index 0

proc add_net {} {
    global net_index
    set net [odb::dbNet_create [ord::get_db_block] eco_net_[incr net_index]]
    if {$net eq "NULL"} {
        error "cannot make net eco_net_$net_index"
    }
    return $net
}

proc add_cell {master name location {region NULL}} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        set cell [[ord::get_db] findMaster sky130_fd_sc_hd__$master]
    }
    set inst [odb::dbInst_create [ord::get_db_block] $cell [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "cannot make cell $name"
    }
    lassign $location x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    if {$region ne "NULL"} {
        $region addInst $inst
    }
    join_region $inst
    return $inst
}

# Make a gate with its output on a new net, from a list of pins and nets
proc add_gate {master name location pins output} {
    set inst [add_cell $master $name $location]
    foreach {pin net} $pins {
        attach $inst $pin $net
    }
    set net [add_net]
    attach $inst $output $net
    return $net
}

proc join_region {inst} {
    if {[$inst getRegion] ne "NULL"} {
        return
    }
    lassign [$inst getLocation] x y
    set best ""
    set nearest 1e30
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            set dx [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x > [$box xMax] ? $x - [$box xMax] : 0)}]
            set dy [expr {$y < [$box yMin] ? [$box yMin] - $y : ($y > [$box yMax] ? $y - [$box yMax] : 0)}]
            if {$dx + $dy < $nearest} {
                set nearest [expr {$dx + $dy}]
                set best $region
            }
        }
    }
    if {$best ne ""} {
        $best addInst $inst
    }
}

# Walk the logic between registers, blocks and ports
proc is_logic {inst} {
    set master [$inst getMaster]
    expr {![$master isSequential] && ![$master isBlock]}
}

proc outputs {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc inputs {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc cone_back {nets} {
    set cells [dict create]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lreplace $nets end end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] || ![is_logic $inst] || [dict exists $cells $inst]} continue
            dict set cells $inst 1
            lappend nets {*}[inputs $inst]
        }
    }
    dict keys $cells
}

proc cone_forward {nets} {
    set cells [dict create]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lreplace $nets end end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![is_logic $inst] || [dict exists $cells $inst]} continue
            dict set cells $inst 1
            lappend nets {*}[outputs $inst]
        }
    }
    dict keys $cells
}

# Copy the logic between source nets and data pins for a new register
# The cells behind the data pins that a source feeds are copied, and the
# copies read the new sources in place of the old ones. Select, enable and
# reset nets stay shared. A copy fed by a port stands at the new port's
# pin. Returns the map from old nets to new ones.
proc copy_cone {d_nets sources prefix} {
    set ahead [dict create]
    foreach inst [cone_forward [dict keys $sources]] {
        dict set ahead $inst 1
    }
    set copies {}
    foreach inst [cone_back $d_nets] {
        if {[dict exists $ahead $inst]} {
            lappend copies $inst
        }
    }
    set map $sources
    foreach inst $copies {
        foreach net [outputs $inst] {
            dict set map $net [add_net]
        }
    }
    set index 0
    foreach inst $copies {
        set location [place_of $inst]
        foreach net [inputs $inst] {
            if {[dict exists $map $net] && [llength [[dict get $map $net] getBTerms]]} {
                set location [port_place [dict get $map $net]]
            }
        }
        set copy [add_cell [[$inst getMaster] getName] ${prefix}_[incr index] $location [$inst getRegion]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[dict exists $map $net]} {
                set net [dict get $map $net]
            }
            attach $copy [[$iterm getMTerm] getName] $net
        }
    }
    puts "  $prefix: copied [llength $copies] cells: [lmap inst $copies {[$inst getMaster] getName}]"
    return $map
}

# Make a scan register beside its anchor, on the anchor's clock leaf
proc add_register {name anchor} {
    set master [[$anchor getMaster] getName]
    if {![string match sky130_fd_sc_hd__sdf* $master]} {
        error "[plain_name $anchor] is a $master, not a scan flop"
    }
    set clock [pin_net $anchor CLK]
    set driver ""
    foreach iterm [$clock getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getMaster]
        }
    }
    if {$driver eq "" || ![string match *clkbuf* [$driver getName]]} {
        error "clock net [$clock getName] of [plain_name $anchor] has no leaf buffer"
    }
    # The new registers belong to the register block, whose clock passes
    # no gate. A gate up the anchor's tree would clock them only when some
    # bank loads.
    set net $clock
    while {$net ne "NULL"} {
        set upstream "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set cell [[$iterm getInst] getMaster]
            if {[string match *sdlclkp* [$cell getName]]} {
                error "clock of [plain_name $anchor] passes the gate [plain_name [$iterm getInst]]"
            }
            set input [[$iterm getInst] findITerm A]
            if {$input ne "NULL"} {
                set upstream [$input getNet]
            }
        }
        set net $upstream
    }
    set inst [add_cell $master $name [place_of $anchor] [$anchor getRegion]]
    attach $inst CLK $clock
    attach $inst Q [add_net]
    puts "  $name: $master on leaf [$clock getName]"
    return $inst
}

# Put a new register in a scan chain after its anchor
# It takes the scan input of the anchor's successor, through whatever
# buffers the chain has there, and the successor takes its output.
proc insert_in_chain {inst anchor} {
    set net [pin_net $anchor Q]
    set next ""
    set seen {}
    while {$next eq ""} {
        set buffers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                set next $load
                break
            }
            if {[is_logic $load] && [regexp {__(buf|clkbuf|dlygate|dlymetal)} [[$load getMaster] getName]]} {
                lappend buffers $load
            }
        }
        if {$next ne ""} break
        if {[llength $buffers] != 1 || $net in $seen} {
            error "no chain successor after [plain_name $anchor]"
        }
        lappend seen $net
        set net [pin_net [lindex $buffers 0] X]
    }
    attach $inst SCD [pin_net $next SCD]
    attach $next SCD [pin_net $inst Q]
    attach $inst SCE [pin_net $anchor SCE]
    puts "  [plain_name $inst] between [plain_name $anchor] and [plain_name $next]"
}

# Tell what a cell ahead of compare_pair reaches
# compare is the data input of a register that takes the compare (move,
# jump and won), hold the data input of a compare_pair register, and scan a
# scan input. Anything else stops the ECO.
proc reach_of {inst} {
    global reach compare_insts pair_insts
    if {[info exists reach($inst)]} {
        return $reach($inst)
    }
    set found {}
    foreach net [outputs $inst] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_logic $load]} {
                set found [concat $found [reach_of $load]]
            } elseif {$load in $compare_insts && $pin eq "D"} {
                lappend found compare
            } elseif {$pin eq "SCD"} {
                lappend found scan
            } elseif {$load in $pair_insts && $pin eq "D"} {
                lappend found hold
            } else {
                error "the compare cone reaches [plain_name $load]/$pin"
            }
        }
    }
    set reach($inst) [lsort -unique $found]
}

# Hold every cell and net of the start
# Its cells are held firm and its cells and nets untouchable, so that
# repair and the legalizer size, buffer and move only what the ECO added.
# release_start gives the start its own status back.
proc hold_start {} {
    global start start_nets held locked
    set held {}
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $start [$inst getName]]} continue
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend locked $inst
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[dict exists $start_nets [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
}

proc release_start {} {
    global held locked
    foreach object $held {
        $object setDoNotTouch 0
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set held {}
    set locked {}
}

proc new_cells {} {
    global start fill_cells
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $start [$inst getName]] && [[$inst getMaster] getName] ni $fill_cells} {
            lappend cells $inst
        }
    }
    return $cells
}

# Legalize the new cells alone
proc legalize {} {
    hold_start
    foreach inst [new_cells] {
        join_region $inst
    }
    detailed_placement
    release_start
}

# Write the scan chains as the stitching report does
# Each chain is followed from its scan output back to its scan input,
# through buffers and inverters, as the flush test does.
proc write_chains {file} {
    global scan_chains control_chain
    set block [ord::get_db_block]
    set report [open $file w]
    puts $report [format "%-6s %-9s %6s %10s  %s" chain domain flops wire_um last]
    for {set index 0} {$index < $scan_chains} {incr index} {
        set net [port_net "scan_out\[$index\]"]
        set flops 0
        set length 0
        set last "-"
        set place ""
        while {![llength [$net getBTerms]] || [[lindex [$net getBTerms] 0] getName] ne "scan_in\[$index\]"} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} {
                error "scan chain $index is broken at net [$net getName] after $flops flops"
            }
            if {![string match sky130_fd_sc_hd__sdf* [[$driver getMaster] getName]]} {
                set net [pin_net $driver A]
                continue
            }
            if {!$flops} {
                set last [$driver getName]
            }
            incr flops
            set next [$driver getLocation]
            if {$place ne ""} {
                incr length [expr {abs([lindex $next 0] - [lindex $place 0]) + abs([lindex $next 1] - [lindex $place 1])}]
            }
            set place $next
            set net [pin_net $driver SCD]
        }
        set domain [expr {$index == $control_chain ? "axil_clk" : "clk"}]
        puts $report [format "%-6d %-9s %6d %10.0f  %s" $index $domain $flops [microns $length] $last]
    }
    close $report
}
