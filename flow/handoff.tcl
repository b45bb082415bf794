# Isar-Demod hand-off views

source flow/route_common.tcl

set stage [setting FLOW_STAGE final]
set corner [setting HANDOFF_CORNER ""]
set handoff_dir $flow_dir/handoff
file mkdir $handoff_dir

if {$corner ni {"" slow fast}} {
    error "HANDOFF_CORNER must be slow, fast or empty, not $corner"
}

if {$corner eq ""} {
    # Read both corners, as the flow does
    # The port delays refer to a register picked over both corners, and the
    # written constraints must name the same one.
    load_corners $stage
    load_built_timing

    # Write the abstract
    # The inner part of met1 to met4 is closed and only a strip as deep as
    # the core margin keeps its detail. met5 holds nothing but the straps,
    # which are the power pins, and stays open between them. A bloat factor
    # above 6 would close the 41.8 um gaps between the straps too.
    write_abstract_lef -bloat_factor 2 -edge_detail $core_margin $handoff_dir/$top.lef
    puts "wrote $handoff_dir/$top.lef"

    # Write the netlists
    # Taps and fill have no timing view, so the plain netlist, for timing and
    # simulation, leaves them out. The one with supplies keeps every cell.
    set physical {}
    foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
        if {![llength [get_lib_cells -quiet */$master]]} {
            lappend physical $master
        }
    }
    puts "left out of $top.v: $physical"
    write_verilog -remove_cells $physical $handoff_dir/$top.v
    write_verilog -include_pwr_gnd $handoff_dir/${top}_pg.v

    # Write the functional constraints with the propagated clocks
    write_sdc $handoff_dir/$top.sdc
    puts "wrote $handoff_dir/$top.sdc"
} else {
    # Read one corner alone
    # With both corners loaded, the model of the fast corner took figures of
    # the slow one (its least period came out at the slow value), so each
    # corner gets a session of its own.
    define_corners $corner
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs {
        read_lef $lef
    }
    if {$corner eq "slow"} {
        set libs $slow_libs
    } else {
        set libs [concat [list $fast_cell_lib] $sram_libs]
    }
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
    read_db $flow_dir/$stage.odb

    # Read the constraints without their driving cells
    # The chip times the pins with its own drivers, so the model must start
    # at the pins. set_drive and set_input_transition cannot override a
    # driving cell, so the set_driving_cell lines are left out of a copy.
    set file [open $func_sdc]
    set lines [split [read $file] \n]
    close $file
    set model_sdc $flow_dir/handoff_$corner.sdc
    set file [open $model_sdc w]
    puts $file [join [lsearch -all -inline -not -glob $lines {set_driving_cell *}] \n]
    close $file
    load_built_timing $model_sdc

    # Extract the wires, or estimate them on a layout before routing
    # The extraction rules hold one process model, so both corners get the
    # same resistance and capacitance.
    set spef $handoff_dir/${top}_$corner.spef
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        extract_parasitics -ext_model_file $extraction_rules
        write_spef $spef
        read_spef $spef
    } else {
        puts "warning: $stage is not routed, so $spef holds placement estimates"
        estimate_parasitics -placement -spef_file $spef
    }
    puts "wrote $spef"

    # Write the timing model
    write_timing_model -corner $corner -library_name ${top}_$corner $handoff_dir/${top}_$corner.lib
    puts "wrote $handoff_dir/${top}_$corner.lib"
}
