# Isar-Demod hand-off timing checks

source flow/config.tcl

set part [setting HANDOFF_PART models]
set corner [setting HANDOFF_CORNER ss_100C_1v60]
set mode [setting HANDOFF_MODE func]
set handoff_dir $flow_dir/handoff
set checks_dir $handoff_dir/checks
set netlist $handoff_dir/$top.v
set spef $handoff_dir/${top}_$corner.spef
file mkdir $checks_dir

# Ports compared with the models, a few of each interface
set sample_ports {
    s_axis_smp_tdata[0] s_axis_smp_tdest[2] s_axis_smp_tvalid s_axis_smp_tready
    m_axis_dec_tready m_axis_dec_tdata[7] m_axis_dec_tvalid m_axis_dec_tlast
    s_axil_awvalid s_axil_wdata[0] s_axil_rready s_axil_awready s_axil_rdata[0] s_axil_bvalid
    rst_n axil_rst_n
}
set clocks {clk axil_clk}
# Difference between a model and the block above which a figure is flagged
set model_tolerance 0.010
set slack_tolerance 0.002

proc ns {seconds} {
    sta::time_sta_ui $seconds
}

proc corner_libs {corner} {
    global kit views_dir sample_buffer_master hypothesis_master
    list $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib \
        $views_dir/${sample_buffer_master}_TT_1p8V_25C.lib $views_dir/${hypothesis_master}_TT_1p8V_25C.lib
}

proc write_lines {path lines} {
    set file [open $path w]
    puts $file [join $lines \n]
    close $file
    puts "wrote $path"
}

proc path_ends {args} {
    find_timing_paths {*}$args -group_path_count 100000 -endpoint_path_count 1
}

# Figures of a port at the pins, each relative to the clock edge at the clock pin
# Setup and hold come from the data delay from the port, the library check
# and the capture clock latency. A clock-to-output is the arrival at the port.
proc port_figures {port} {
    set figures {}
    set object [get_ports $port]
    set direction [get_property $object direction]
    foreach edge {rise fall} {
        foreach clock $::clocks {
            if {$direction eq "input"} {
                foreach {kind side} {setup max hold min} {
                    set worst ""
                    foreach end [path_ends -${edge}_from $object -to [get_clocks $clock] -path_delay $side] {
                        set path [$end path]
                        set internal [expr {[ns [$end data_arrival_time]] - [ns [[$path start_path] arrival]]}]
                        set figure [expr {$side eq "max"
                            ? $internal + [ns [$end margin]] - [ns [$end target_clk_delay]]
                            : [ns [$end target_clk_delay]] + [ns [$end margin]] - $internal}]
                        if {$worst eq "" || $figure > $worst} {
                            set worst $figure
                        }
                    }
                    if {$worst ne ""} {
                        dict set figures [list $kind $clock $edge] $worst
                    }
                }
            } else {
                foreach {kind side} {"clock-to-output max" max "clock-to-output min" min} {
                    foreach end [path_ends -${edge}_to $object -from [get_clocks $clock] -path_delay $side] {
                        dict set figures [list $kind $clock $edge] [ns [$end data_arrival_time]]
                    }
                }
            }
        }
    }
    return $figures
}

# Figures of the timing model's arcs, on a wrapper around the model cell
# The wrapper's clocks reach the model's clock pins without delay, so a setup
# or hold is the model's own check and a clock-to-output the arrival at the
# port.
proc model_figures {ports} {
    set figures {}
    foreach port $ports {
        set object [get_ports $port]
        set direction [get_property $object direction]
        foreach edge {rise fall} {
            foreach clock $::clocks {
                if {$direction eq "input"} {
                    foreach {kind side} {setup max hold min} {
                        foreach end [path_ends -${edge}_from $object -to [get_clocks $clock] -path_delay $side] {
                            dict set figures [list $port $kind $clock $edge] [ns [$end margin]]
                        }
                    }
                } else {
                    foreach {kind side} {"clock-to-output max" max "clock-to-output min" min} {
                        foreach end [path_ends -${edge}_to $object -from [get_clocks $clock] -path_delay $side] {
                            dict set figures [list $port $kind $clock $edge] [ns [$end data_arrival_time]]
                        }
                    }
                }
            }
        }
    }
    return $figures
}

# Clock arrivals at the registers, midway between the early and late derates
# SRAM clock pins and the lane clock gates are left out, as in the clock check.
proc clock_arrivals {clock} {
    set middles {}
    set lates {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match sky130_sram_* $master] || [string match *dlclkp* $master]} continue
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq ""} {
            error "no arrival of $clock at [get_full_name $pin]"
        }
        lappend middles [expr {($late + $early) / 2}]
        lappend lates $late
    }
    if {![llength $middles]} {
        error "$clock reaches no register"
    }
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    set late_mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
    list [llength $middles] $mean [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles] \
        $late_mean [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates]
}

# Write the functional constraints without their driving cells, as the
# models were made from them
proc model_constraints {path} {
    set file [open $::func_sdc]
    set lines [split [read $file] \n]
    close $file
    set file [open $path w]
    puts $file [join [lsearch -all -inline -not -glob $lines {set_driving_cell *}] \n]
    close $file
}

if {$part eq "models"} {
    set model_sdc $checks_dir/model_$corner.sdc
    model_constraints $model_sdc

    # Wrap the timing model in a top of its own
    # The model cell bears the block's name, so it must be linked before the
    # block's netlist is read, which would take its place.
    set ports {}
    set declarations {}
    set file [open $netlist]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
            lappend ports $name
            lappend declarations "  $direction $range$name;"
        } elseif {[regexp {^\s*(wire|sky130_)} $line]} {
            break
        }
    }
    close $file
    set wrapper $checks_dir/model_wrapper.v
    set file [open $wrapper w]
    puts $file "module ${top}_wrapper ([join $ports {, }]);"
    puts $file [join $declarations \n]
    puts $file "  $top u_block ([join [lmap port $ports {string cat .$port ($port)}] {, }]);"
    puts $file endmodule
    close $file

    # Time the model's arcs with the block's loads and no derates
    # The clocks must be propagated: on an ideal clock the timer takes the
    # model's clock tree delay out of its clock-to-output arcs.
    puts "timing the model $handoff_dir/${top}_$corner.lib"
    read_liberty $handoff_dir/${top}_$corner.lib
    read_verilog $wrapper
    link_design ${top}_wrapper
    set ::clock_tree_built 0
    read_sdc $model_sdc
    unset_timing_derate
    set_propagated_clock [all_clocks]
    set model [model_figures $sample_ports]

    # Time the block on its extracted wires
    puts "timing the block $netlist with $spef"
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
    read_verilog $netlist
    link_design $top
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $model_sdc
    report_parasitic_annotation

    set block {}
    foreach port $sample_ports {
        dict set block $port [port_figures $port]
    }

    # Measure the delay bound of each reset
    set bounds {}
    foreach port $asynchronous_ports {
        set end [lindex [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1] 0]
        lappend bounds [format "%-10s worst path %.3f ns to %s, required %.3f ns, slack %.3f ns" $port \
            [ns [$end data_arrival_time]] [get_full_name [get_property $end endpoint]] \
            [ns [$end data_required_time]] [ns [$end slack]]]
    }

    # Measure the clock arrivals while the derates stand
    set arrivals {}
    foreach clock $clocks {
        dict set arrivals $clock [clock_arrivals $clock]
    }

    # Time the block again without derates, to tell them from the model's own error
    unset_timing_derate
    set underated {}
    foreach port $sample_ports {
        dict set underated $port [port_figures $port]
    }

    # Set the figures side by side
    set lines [list "hand-off timing models against the block, $corner, $flow_dir" \
        "model: [file tail $handoff_dir/${top}_$corner.lib], clocks at the pins, block loads, no derate" \
        "block: [file tail $netlist] with [file tail $spef], functional constraints without driving cells" \
        "figures in ns, relative to the clock edge at the block's clock pin" \
        "" [format "%-22s %-20s %-9s %-5s %9s %9s %9s %12s" port figure clock edge model block diff "no derate"]]
    set flagged 0
    set missing 0
    foreach port $sample_ports {
        dict for {key figure} [dict get $block $port] {
            lassign $key kind clock edge
            set plain [dict get $underated $port $key]
            if {[dict exists $model [list $port {*}$key]]} {
                set value [dict get $model [list $port {*}$key]]
                set difference [expr {$value - $figure}]
                set flag [expr {abs($difference) > $model_tolerance ? " *" : ""}]
                incr flagged [expr {$flag ne ""}]
                lappend lines [format "%-22s %-20s %-9s %-5s %9.3f %9.3f %+9.3f %12.3f%s" \
                    $port $kind $clock $edge $value $figure $difference $plain $flag]
            } else {
                incr missing
                lappend lines [format "%-22s %-20s %-9s %-5s %9s %9.3f %9s %12.3f" \
                    $port $kind $clock $edge none $figure "" $plain]
            }
        }
    }
    foreach key [dict keys $model] {
        lassign $key port kind clock edge
        if {![dict exists $block $port [list $kind $clock $edge]]} {
            incr missing
            lappend lines [format "%-22s %-20s %-9s %-5s %9.3f %9s" $port $kind $clock $edge [dict get $model $key] none]
        }
    }
    lappend lines "" "figures more than [format %.3f $model_tolerance] ns apart (*): $flagged" \
        "figures of one side only: $missing"

    lappend lines "" "delay bounds of the resets from their pins, which the models do not hold" {*}$bounds
    lappend lines "" "clock arrivals at the registers, SRAMs and clock gates left out" \
        [format "%-9s %9s %9s %9s %9s %9s %9s %9s" clock registers mean earliest latest "late mean" "late min" "late max"]
    dict for {clock figures} $arrivals {
        lassign $figures count mean earliest latest late_mean late_min late_max
        lappend lines [format "%-9s %9d %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" $clock $count \
            $mean $earliest $latest $late_mean $late_min $late_max]
    }
    write_lines $checks_dir/models_$corner.txt $lines
    puts [join $lines \n]
} elseif {$part eq "slack"} {
    set signoff_dir [setting HANDOFF_SIGNOFF ""]
    set signoff $signoff_dir/timing/$mode/$corner/sta.tsv
    set signoff_spef $signoff_dir/parasitics/$corner.spef
    set sdc $handoff_dir/${top}_${mode}_$corner.sdc

    # Read the sign-off figures
    if {$signoff_dir eq "" || ![file exists $signoff]} {
        error "no sign-off timing at '$signoff', so the hand-off slack cannot be compared"
    }
    set signed {}
    set references {}
    set file [open $signoff]
    while {[gets $file line] >= 0} {
        set fields [split $line \t]
        switch [lindex $fields 0] {
            worst {dict set signed [lindex $fields 1] [lindex $fields 2]}
            reference {dict set references [lindex $fields 1] [lindex $fields 2]}
        }
    }
    close $file
    foreach side {max min} {
        if {![dict exists $signed $side]} {
            error "$signoff gives no worst $side slack"
        }
    }

    # Collect the registers that the port delays of the hand-off constraints refer to
    set used {}
    set file [open $sdc]
    while {[gets $file line] >= 0} {
        if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> clock pin]} {
            dict set used $clock $pin 1
        }
    }
    close $file

    # Time the hand-off netlist and constraints on a set of parasitics
    # The kit's own SRAM views stand in, as a chip team reads them.
    set sram_dir $kit/sky130_sram_macros/lib
    read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    read_liberty $sram_dir/${sample_buffer_master}_TT_1p8V_25C.lib
    read_liberty $sram_dir/${hypothesis_master}_TT_1p8V_25C.lib

    # Each link uses up the netlist that was read, so every pass reads it again.
    proc time_views {parasitics} {
        global top sdc signed references used slack_tolerance
        puts "timing $::netlist with $parasitics and $sdc"
        read_verilog $::netlist
        link_design $top
        read_spef $parasitics
        read_sdc $sdc
        set lines [list "parasitics [file tail $parasitics]" \
            [format "  %-6s %10s %10s %10s   %s" slack views sign-off diff "worst path"]]
        set misses 0
        foreach {side name} {max setup min hold} {
            set end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
            if {$end eq ""} {
                error "no $name paths in the hand-off views"
            }
            set slack [ns [$end slack]]
            set difference [expr {$slack - [dict get $signed $side]}]
            lappend lines [format "  %-6s %10.4f %10.4f %+10.4f   %s -> %s" $name $slack [dict get $signed $side] \
                $difference [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
            incr misses [expr {abs($difference) > $slack_tolerance}]
        }
        lappend lines "  registers the port delays refer to, with their late clock arrival"
        dict for {clock pin} $references {
            set pins [expr {[dict exists $used $clock] ? [dict keys [dict get $used $clock]] : {}}]
            set arrivals [lmap one [concat $pins [list $pin]] {format %.4f [get_property [get_pins $one] arrival_max_rise]}]
            lappend lines "    $clock: hand-off [join $pins {, }] ([join [lrange $arrivals 0 end-1] {, }] ns)," \
                "      sign-off $pin ([lindex $arrivals end] ns)"
        }
        list $misses $lines
    }

    set lines [list "hand-off constraints against sign-off, $mode mode, $corner, $flow_dir" \
        "views: [file tail $netlist], [file tail $sdc]" "sign-off: $signoff" ""]
    lassign [time_views $spef] misses found
    lappend lines {*}$found ""

    # Time the views again on the sign-off's own parasitics to tell where a
    # difference comes from
    set explained 0
    if {$misses && [file exists $signoff_spef]} {
        lassign [time_views $signoff_spef] again found
        lappend lines {*}$found ""
        set explained [expr {!$again}]
    }

    set result 0
    if {!$misses} {
        lappend lines "PASS worst setup and hold slack as in sign-off, within [format %.3f $slack_tolerance] ns"
    } elseif {$explained} {
        lappend lines "PASS the netlist and constraints give the sign-off slack on the sign-off's parasitics;" \
            "     the difference on [file tail $spef] comes from its extraction"
    } else {
        lappend lines "FAIL worst slack differs from sign-off by more than [format %.3f $slack_tolerance] ns"
        set result 1
    }
    write_lines $checks_dir/slack_${mode}_$corner.txt $lines
    puts [join $lines \n]
    if {$result} {
        error "hand-off slack differs from sign-off"
    }
} else {
    error "HANDOFF_PART must be models or slack, not $part"
}
