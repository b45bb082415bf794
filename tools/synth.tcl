# Isar-Demod synthesis

set top $::env(SYNTH_TOP)
set results $::env(SYNTH_RESULTS)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
file mkdir $results

set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner and the SRAM views
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_lef -tech $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# Bar cells that the flow must not get
# Latches, clock gates and scan flops come only from the RTL's wrappers and
# from scan insertion. Enable flops are barred because their scan twins
# (sedfxtp) cost about 0.4 ns a path at the slow corner. and2_0 breaks the
# kit's npc.2 spacing against some cells of the next row.
set_dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__sdlclkp_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__and2_0
}

# Keep every register of the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

# Keep unit borders so that every cell carries its unit's path
set_keep_hierarchy -all -across

read_rtl -top $top {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep the inner stages, which guide the equivalence check
file delete -force $results/stages
# A revision of a laid-out netlist builds its operators as the run that
# wrote SYNTH_LIKE did, so that its unchanged logic keeps its form and the
# layout's equivalence to it can be proved
set like {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
    set like [list -like $::env(SYNTH_LIKE)]
}
synthesize -effort high -stages $results/stages {*}$like
report_choices > $results/synth_choices.txt
report_results > $results/synth_results.txt
report_cell_usage -flat > $results/synth_cells.txt
report_checks -path_count 20 > $results/synth_paths.txt
write_netlist -flat -paths $results/$top.v

# Count cells by unit
set units {
    demux   u_demux.*
    packer  u_packer.*
    regs    u_regs.*
    buffer  g_lane*.u_lane.u_buffer.*
    interp  g_lane*.u_lane.u_interp.*
    phase   g_lane*.u_lane.u_phase.*
    search  g_lane*.u_lane.u_search.*
    select  g_lane*.u_lane.u_select.*
    ctrl    g_lane*.u_lane.u_ctrl.*
    gate    g_lane*.u_lane.u_gate.*
    other   *
}
foreach {unit pattern} $units {
    set cells($unit) 0
    set flops($unit) 0
    set area($unit) 0.0
}
set macro_area 0.0
set latches {}
foreach cell [get_cells *] {
    set name [string map {/ .} [get_full_name $cell]]
    if {[string match *__dl* [get_property $cell ref_name]]} {
        lappend latches $name
    }
    if {[get_property $cell is_macro]} {
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    foreach {unit pattern} $units {
        if {[string match $pattern $name]} break
    }
    incr cells($unit)
    if {[string match *__*df* [get_property $cell ref_name]]} {
        incr flops($unit)
    }
    set area($unit) [expr {$area($unit) + [get_property $cell area]}]
}

set report [open $results/synth_units.txt w]
puts $report [format "%-8s %8s %8s %12s" unit cells flops area_um2]
set total_cells 0
set total_area 0.0
foreach {unit pattern} $units {
    puts $report [format "%-8s %8d %8d %12.1f" $unit $cells($unit) $flops($unit) $area($unit)]
    incr total_cells $cells($unit)
    set total_area [expr {$total_area + $area($unit)}]
}
puts $report [format "%-8s %8d %8s %12.1f" total $total_cells "" $total_area]
puts $report [format "%-8s %8s %8s %12.1f" macros "" "" $macro_area]
close $report

if {[llength $latches]} {
    error "latches in the netlist: [lrange $latches 0 9]"
}

# Hand the cell area to the floorplan
set figure [open $results/synth_area.txt w]
puts $figure [format "%.1f" $total_area]
close $figure
