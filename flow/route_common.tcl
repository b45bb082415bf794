# Isar-Demod clock tree and routing settings

source flow/common.tcl

# Corners
set fast_cell_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set sram_libs [list $views_dir/${sample_buffer_master}_TT_1p8V_25C.lib \
    $views_dir/${hypothesis_master}_TT_1p8V_25C.lib]

# Clock tree
set trunk_buffer sky130_fd_sc_hd__clkbuf_16
set trunk_step 1100.0
set branch_step 900.0
set axil_offset 20.0
set leaf_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set leaf_cluster 8
set sram_clock_reach 150.0
set delay_buffer sky130_fd_sc_hd__clkbuf_2
set delay_buffer_step 0.158
set trim_guard 0.08
# The timer's estimate of a routed SRAM read net came out below its extracted
# load, so the repair on routed wires keeps this margin on capacitance.
set routed_cap_margin 40
set sram_read_reach 40.0
set sram_read_buffer sky130_fd_sc_hd__buf_4
set balance_tolerance 0.05
set trunk_layers met3-met4
set insertion_limit 4.5
set skew_limit 0.7
# Budgets to a lane gate and through the gate and its leaves. The first
# split of 1.8 and 1.7 ns could not be met: the 3.9 mm from the east pin to
# an outer lane take about 2.2 ns at the slow corner, and a leaf tree of
# 2,200 registers across a lane column about 1.5 ns behind a 0.4 ns gate.
# The balancing delay buffers move time from one part to the other, so the
# budgets leave room for that, and the insertion limit binds their sum.
set gate_budget 2.45
set leaf_budget 2.30

# Timing repair after the tree
set hold_margin 0.05
# The constraints already hold every hold check to 50 ps of uncertainty, and
# a further margin on the global routes added enough buffers to overflow.
set route_hold_margin [setting ROUTE_HOLD_MARGIN 0.0]
set clock_setup_margin 0.0

# Routing
set layer_adjustments [setting LAYER_ADJUSTMENTS {met1 0.35 met2 0.30 met3 0.10 met4 0.10}]
set route_threads 8
set route_seed 0
set route_iterations 64
set congestion_iterations 100
set overflow_retry 20
set extraction_rules $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
set antenna_margin 30
# The router counts a diode's diffusion with the gate area, so its ratios on
# routed nets read several times lower than the antenna rules' own count.
set routed_antenna_margin [setting ROUTED_ANTENNA_MARGIN 85]
set diode_cell sky130_fd_sc_hd__diode_2
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# Read both corners and a stage
# The SRAMs have a typical view only, which stands in at both corners with
# the derate that the constraints give it.
proc load_corners {stage} {
    global tech_lef cell_lef sram_lefs slow_libs fast_cell_lib sram_libs flow_dir
    define_corners slow fast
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

proc sta_pin {iterm} {
    get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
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
