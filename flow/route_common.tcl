# Isar-Demod clock tree and routing settings

source flow/common.tcl

# Corners
set fast_cell_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set sram_libs [list $views_dir/${sample_buffer_master}_TT_1p8V_25C.lib \
    $views_dir/${hypothesis_master}_TT_1p8V_25C.lib]

# Clock tree
set trunk_buffer sky130_fd_sc_hd__clkbuf_16
set trunk_step 1100.0
# Two branch stages in place of three took 0.2 ns off every lane at the
# slow corner: a clkbuf_16 there costs more on its own than the longer
# wire that it would shorten.
set branch_step [setting BRANCH_STEP 1800.0]
set axil_offset 20.0
set leaf_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
# Leaf clusters of 14 registers. With the 1,359 registers of a lane gate,
# clusters of 12 left lane 5's leaves 2.56 ns below its gate, and the tree
# balanced every group up to 4.73 ns at the slow corner, over the 4.5 ns
# limit. Clusters of 14 reach 4.48 ns. With 10 or 16 global routing
# overflowed, and with 8 lane 5 took four buffer levels.
set leaf_cluster 14
set sram_clock_reach 150.0
set delay_buffer sky130_fd_sc_hd__clkbuf_2
set delay_buffer_step 0.158
set feed_reach 200.0
set far_branch_reach 1400.0
set trim_guard 0.08
# The timer's estimate of a routed SRAM read net came out below its extracted
# load, so the repair on routed wires keeps this margin on capacitance.
set routed_cap_margin 40
# Slew likewise: the long scan links from the western chains to their last
# flops near the scan outputs came out 0.05 ns over the limit in sign-off
# while the flow's own extraction kept them under it.
set routed_slew_margin 10
set sram_read_reach 40.0
set sram_read_buffer sky130_fd_sc_hd__buf_4
set balance_tolerance 0.05
set trunk_layers met3-met4
set insertion_limit 4.5
set skew_limit 0.7
# Budgets to a lane gate and through the gate and its leaves. The first
# split of 1.8 and 1.7 ns could not be met: the 3.9 mm from the east pin to
# an outer lane take about 2.2 ns at the slow corner, and a leaf tree of
# 2,200 registers across a lane column (the ungated netlist of release 1.0)
# about 1.5 ns behind a 0.4 ns gate.
# The balancing delay buffers move time from one part to the other, so the
# budgets leave room for that, and the insertion limit binds their sum.
# On wires extracted with the maximum resistance and capacitance, the gates
# were reached by 2.34 ns, and the leaf trees, which reach into the
# selection strips of the south channels, took up to 2.45 ns.
# With the bank gates the lane gates arrive about 0.1 ns later, and an inner
# lane keeps delay buffers ahead of its gate, so the gate budget is 2.60 ns.
set gate_budget 2.60
set leaf_budget 2.50
# A bank gate's feed carries the bank's share of the balance, up to about a
# nanosecond at the inner lanes, ahead of the gate.
set bank_gate_budget 3.50

# Timing repair after the tree
set hold_margin 0.05
# The constraints already hold every hold check to 50 ps of uncertainty, and
# a further margin on the global routes added enough buffers to overflow.
set route_hold_margin [setting ROUTE_HOLD_MARGIN 0.0]
# On the routed wires, extracted at each corner as sign-off extracts them,
# hold is repaired to this margin so that the fast corner keeps 20 ps. On the
# second layout of release 1.3 sign-off read the worst hold path (a scan input
# of the demultiplexer, at ff) 15 ps below this extraction, 0.019 against
# 0.034 ns after a repair to 0.03 ns, so the margin leaves room for that.
set routed_hold_margin [setting ROUTED_HOLD_MARGIN 0.045]
# Setup is mended on the routed wires where it comes within this margin. The
# wires of the final layout, with its fill, timed up to 0.1 ns slower than
# those of the route stage on a scan output 4.2 mm from its last flop.
set routed_setup_margin [setting ROUTED_SETUP_MARGIN 0.15]
set clock_setup_margin 0.0

# Routing
set layer_adjustments [setting LAYER_ADJUSTMENTS {met1 0.35 met2 0.30 met3 0.10 met4 0.10}]
set route_threads 8
set route_seed 0
set route_iterations 64
set congestion_iterations 100
# An overflow of up to 250 tracks at the full reservation is routed again with
# less of it. The gated netlist left 32 tracks in single gcells at the band
# edge, where release 1.0 had left up to 20. The netlist of release 1.4 left
# 110 before the repair and 185 after it, at most 2 in a gcell, along lane 0's
# write FIFO strip and beside lane 3's selection, and closed only with none
# of the reservation.
set overflow_retry 250
set antenna_margin 30
# The run-time cell LEF lets the router's check count as the antenna rules
# do, so the margin only keeps a net clear of small changes of its wires.
set routed_antenna_margin [setting ROUTED_ANTENNA_MARGIN 15]
set diode_cell sky130_fd_sc_hd__diode_2
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# Read both corners and a stage
# The SRAMs have a typical view only, which stands in at both corners with
# the derate that the constraints give it.
proc load_corners {stage} {
    global tech_lef cell_lef sram_lefs slow_libs fast_cell_lib sram_libs flow_dir
    define_corners slow fast
    set ::corner_names {slow fast}
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs {
        read_lef $lef
    }
    foreach lib $slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib [concat [list $fast_cell_lib] $sram_libs] {
        read_liberty -corner fast $lib
    }
    read_db $flow_dir/$stage.odb
}

# Read the constraints once the tree stands
# The port delays count from the mean arrival of the tree, so the SDC is
# read again whenever the tree changes.
proc load_built_timing {{sdc ""}} {
    set ::clock_tree_built 1
    load_timing $sdc
}

# Collect the register pins below a clock net, through the tree's buffers
proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *clkbuf* $master] || [string match *__buf_* $master]} {
            # A buffer that antenna repair hangs on a net as a load has no
            # output net.
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                set sinks [concat $sinks [tree_sinks $output]]
            }
        } elseif {![[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
            # Register and clock gate clock pins only: antenna repair also
            # hangs diodes and unloaded gates on clock nets.
            lappend sinks $iterm
        }
    }
    return $sinks
}


# Count the markers of a router report
proc marker_count {report} {
    if {![file exists $report]} {
        error "no router report $report"
    }
    set count 0
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr count
        }
    }
    close $file
    return $count
}

proc worst_slack {side scene} {
    set paths [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack -group_path_count 1]
    if {![llength $paths]} {
        error "no $side paths at $scene"
    }
    get_property [lindex $paths 0] slack
}

proc corner_summary {label} {
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    puts [format "%-24s setup slow %7.3f ns  tns %9.3f ns  hold slow %7.3f ns  hold fast %7.3f ns" $label \
        [worst_slack max slow] $tns [worst_slack min slow] [worst_slack min fast]]
}

# Buffer SRAM read data at the pins
# Repair buffered a long read data net at its far end, or with a chain of
# small buffers beside the macro, which left the wire on the SRAM pin over
# the pin's load limit and missed the half-cycle read path by up to 1 ns.
# A buffer just outside the halo takes the wire of each read data net
# whose loads lie beyond the reach, and every net on a read data pin is
# then kept from repair, which had built those chains on it.
proc buffer_sram_reads {} {
    global sram_read_reach sram_read_buffer macro_halo
    set count 0
    set buffers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isDoNotTouch]} continue
            if {![string match dout0* [[$iterm getMTerm] getName]]} continue
            lassign [$iterm getAvgXY] found x y
            set far 0
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isOutputSignal]} continue
                lassign [$load getAvgXY] found lx ly
                set far [expr {max($far, abs($lx - $x) + abs($ly - $y))}]
            }
            if {[microns $far] < $sram_read_reach} continue
            if {$y - [$box yMin] < [$box yMax] - $y} {
                set place_y [expr {[microns [$box yMin]] - $macro_halo - 2.0}]
            } else {
                set place_y [expr {[microns [$box yMax]] + $macro_halo + 2.0}]
            }
            set buffer [insert_buffer -buffer_cell $sram_read_buffer \
                -net [get_full_name [get_nets -of_objects [sta_pin $iterm]]] \
                -location [list [microns $x] $place_y] -buffer_name sram_read_buffer -net_name sram_read]
            lappend buffers [[ord::get_db_block] findInst [get_full_name $buffer]]
            incr count
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [string match dout0* [[$iterm getMTerm] getName]]} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }

    # Fix the buffers where they stand
    # Repair moved unfixed read buffers up to 230 um from their pins, even
    # under dont_touch, so they are legalized at once and kept firm.
    adopt_loose_cells
    detailed_placement
    foreach buffer $buffers {
        $buffer setDoNotTouch 1
        $buffer setPlacementStatus FIRM
    }
    return $count
}
