# Isar-Demod flow procedures

source flow/config.tcl

set_thread_count $threads

proc read_platform {} {
    global tech_lef cell_lef sram_lefs slow_libs
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs {
        read_lef $lef
    }
    foreach lib $slow_libs {
        read_liberty $lib
    }
}

proc load_stage {stage} {
    global flow_dir
    read_platform
    read_db $flow_dir/$stage.odb
}

# Wire values for the estimates: the kit's layer figures, with signal wires
# taken as met2 and met3, which carry most of the long nets here.
proc set_wire_values {} {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    set_wire_rc -signal -layers {met2 met3}
    # Clock wires get half the resistance of met3 and met4. Only the trunk
    # runs there at double width, and the branches run at normal width, but
    # at full resistance the tree was balanced against a trunk 0.2 ns slower
    # than its extracted wires. The trim after detailed routing corrects
    # the balance on extracted wires.
    set_wire_rc -clock -resistance 0.78e-4 -capacitance 1.82e-4
}

proc load_timing {{sdc ""}} {
    global func_sdc dont_use
    if {$sdc eq ""} {
        set sdc $func_sdc
    }
    read_sdc $sdc
    set_wire_values
    set_dont_use $dont_use
    set_routing_layers -signal $::routing_layers
}

# Extract the routed wires of each corner
# Each corner takes the kit's rules at its own extreme: maximum resistance
# and capacitance at the slow corner, minimum at the fast one, as the
# sign-off extracts them. The wires pass to timing through SPEF files,
# which later reports also read.
proc extract_wires {spef} {
    set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
    if {![info exists ::corner_names]} {
        # A session of one corner, the slow one unless it says otherwise
        set extreme [expr {[info exists ::extraction_extreme] ? $::extraction_extreme : "max"}]
        extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$extreme.calibre
        write_spef $spef
        read_spef $spef
        return
    }
    foreach {corner extreme} {slow max fast min} {
        extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$extreme.calibre
        set file [file rootname $spef]_$corner.spef
        write_spef $file
        read_spef -corner $corner $file
    }
}

# Move each tie cell onto its only load
# Repair leaves ties and their loads hundreds of microns apart, and the
# long met4 wire into a small gate breaks the antenna rule. Legalization
# afterwards puts each tie beside its load.
proc ties_to_loads {} {
    global tie_cell
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $tie_cell} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set loads {}
            foreach other [[$iterm getNet] getITerms] {
                if {![$other isOutputSignal] && ![string match *diode* [[[$other getInst] getMaster] getName]]} {
                    lappend loads $other
                }
            }
            if {[llength $loads] != 1} continue
            lassign [[lindex $loads 0] getAvgXY] found x y
            if {$found} {
                # A new tie joins the region of the tie that it splits, which
                # would pull it back there, so it leaves every region.
                set region [$inst getRegion]
                if {$region ne "NULL"} {
                    $region removeInst $inst
                }
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                incr moved
            }
        }
    }
    puts "$moved tie cells moved onto their loads"
}

proc save_stage {stage {def 0}} {
    global flow_dir
    write_db $flow_dir/$stage.odb
    if {$def} {
        write_def $flow_dir/$stage.def
    }
    puts "saved $flow_dir/$stage.odb"
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}

# The database keeps the netlist's escapes (g_lane\[0\]), which patterns must not see
proc sta_pin {iterm} {
    get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

# The spare site of a region: a square at the middle of its first box
proc spare_box {region} {
    global spare_site
    set box [lindex [$region getBoundaries] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set half [expr {[dbu $spare_site] / 2}]
    list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
}

proc spare_regions {} {
    global spare_regions
    set found {}
    foreach region [[ord::get_db_block] getRegions] {
        foreach pattern $spare_regions {
            if {[string match $pattern [$region getName]]} {
                lappend found $region
                break
            }
        }
    }
    return $found
}

# Let cells that joined no region take the region they stand in
# The legalizer keeps cells outside every region that they are no member of,
# and the regions cover nearly all rows, so repair and clock buffers would
# otherwise be pushed far from their nets.
proc adopt_loose_cells {} {
    set boxes {}
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $region]
        }
    }
    set adopted 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getRegion] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        set best ""
        set nearest 1e30
        foreach box $boxes {
            lassign $box x1 y1 x2 y2 region
            set dx [expr {$x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0)}]
            set dy [expr {$y < $y1 ? $y1 - $y : ($y > $y2 ? $y - $y2 : 0)}]
            if {$dx + $dy < $nearest} {
                set nearest [expr {$dx + $dy}]
                set best $region
            }
        }
        if {$best ne ""} {
            $best addInst $inst
            incr adopted
        }
    }
    puts "$adopted loose cells joined the region they stand in"
}
