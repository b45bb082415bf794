# Isar-Demod hand-off views

source flow/route_common.tcl

set stage [setting FLOW_STAGE final]
set corner [setting HANDOFF_CORNER ""]
set mode [setting HANDOFF_MODE ""]
set handoff_dir $flow_dir/handoff
file mkdir $handoff_dir

# Corners of the timing models and the kit's extraction rules of each
# Sign-off extracts the slow corner with the maximum and the fast corner
# with the minimum resistance and capacitance, and so do the views.
set corner_rules {ss_100C_1v60 max ff_n40C_1v95 min}
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane

if {$corner ne "" && $mode ne ""} {
    error "set HANDOFF_CORNER or HANDOFF_MODE, not both"
}
if {$corner ne "" && ![dict exists $corner_rules $corner]} {
    error "HANDOFF_CORNER must be one of [dict keys $corner_rules], not $corner"
}
if {$mode ni {"" func shift}} {
    error "HANDOFF_MODE must be func or shift, not $mode"
}

proc routed {} {
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            return 1
        }
    }
    return 0
}

if {$corner eq "" && $mode eq ""} {
    load_stage $stage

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
} elseif {$mode ne ""} {
    # Read both corners, as the flow and sign-off time the block
    # The port delays refer to the register nearest the mean clock arrival
    # over both corners, and the written constraints name that register.
    load_corners $stage

    # Extract the wires at both corners ahead of the constraints
    # The register named by the port delays is chosen on extracted wires, as
    # sign-off chooses it.
    if {[routed]} {
        extract_wires $flow_dir/handoff_$mode.spef
    } else {
        puts "warning: $stage is not routed, so the port delays follow placement estimates"
        estimate_parasitics -placement
    }
    load_built_timing [expr {$mode eq "shift" ? $shift_sdc : $func_sdc}]

    # Write the mode's constraints with the propagated clocks
    # write_sdc names the slow library of each driving cell, which a session
    # of the fast corner alone does not have, so the library is taken out
    # and the cell is found in whichever library is read.
    set sdc $handoff_dir/${top}_$mode.sdc
    write_sdc $sdc
    set file [open $sdc]
    set text [read $file]
    close $file
    set file [open $sdc w]
    puts -nonewline $file [regsub -all {(set_driving_cell) -library \S+} $text {\1}]
    close $file
    puts "wrote $sdc"
} else {
    # Read one corner alone
    # With both corners loaded, the model of the fast corner took figures of
    # the slow one (its least period and clock-to-output came out at the
    # slow values, which hides hold), so each corner gets a session of its
    # own.
    define_corners $corner
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs {
        read_lef $lef
    }
    foreach lib [concat [list $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib] $sram_libs] {
        read_liberty -corner $corner $lib
    }
    read_db $flow_dir/$stage.odb

    # Extract the wires with the corner's own rules, or estimate them on a
    # layout before routing
    set spef $handoff_dir/${top}_$corner.spef
    if {[routed]} {
        set rules $rules_dir/rules.openrcx.sky130A.[dict get $corner_rules $corner].calibre
        extract_parasitics -ext_model_file $rules
        write_spef $spef
        read_spef $spef
        puts "wrote $spef from [file tail $rules]"
    } else {
        puts "warning: $stage is not routed, so $spef holds placement estimates"
        estimate_parasitics -placement -spef_file $spef
    }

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

    # Write the timing model
    write_timing_model -corner $corner -library_name ${top}_$corner $handoff_dir/${top}_$corner.lib
    puts "wrote $handoff_dir/${top}_$corner.lib"
}
