# Isar-Demod hand-off views

source flow/route_common.tcl

set stage [setting FLOW_STAGE final]
set corner [setting HANDOFF_CORNER ""]
set mode [setting HANDOFF_MODE ""]
set handoff_dir $flow_dir/handoff
file mkdir $handoff_dir

set corners {ss_100C_1v60 ff_n40C_1v95}
if {$corner ni [concat {""} $corners]} {
    error "HANDOFF_CORNER must be one of $corners, not $corner"
}
if {$mode ni {"" func shift}} {
    error "HANDOFF_MODE must be func or shift, not $mode"
}
if {$mode ne "" && $corner eq ""} {
    error "HANDOFF_MODE needs a HANDOFF_CORNER"
}

# Read one corner alone, on its hand-off parasitics
# With both corners loaded, the model of the fast corner took figures of the
# slow one (its least period and clock-to-output came out at the slow
# values, which hides hold). The parasitics are those that
# flow/handoff_spef.tcl extracts as sign-off does, because the layout
# tool's own extraction reads about 10% more capacitance.
proc load_corner {corner} {
    global tech_lef cell_lef sram_lefs kit sram_libs flow_dir stage handoff_dir top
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

    set spef $handoff_dir/${top}_$corner.spef
    if {![file exists $spef]} {
        error "no $spef: write it with flow/handoff_spef.tcl first"
    }
    read_spef $spef
    puts "read $spef"
}

if {$corner eq ""} {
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
    # Read the corner alone, as sign-off times it
    # The port delays refer to the register nearest the mean clock arrival,
    # which sign-off picks at each corner on its own. A register picked over
    # both corners moved the port paths of the fast corner by 3 ps, so each
    # corner has constraints of its own.
    load_corner $corner
    load_built_timing [expr {$mode eq "shift" ? $shift_sdc : $func_sdc}]

    # Write the constraints with the propagated clocks
    # write_sdc names the library of each driving cell. The name is taken
    # out, so that the cell is found in whichever library of the corner is
    # read.
    set sdc $handoff_dir/${top}_${mode}_$corner.sdc
    write_sdc $sdc
    set file [open $sdc]
    set text [read $file]
    close $file
    set file [open $sdc w]
    puts $file "# Reasons for the exceptions below"
    puts $file "# Both resets assert asynchronously and are released through two-flop"
    puts $file "# synchronizers in every domain, so their pins get a set_max_delay on wire"
    puts $file "# and buffer delay without the clock tree, and no hold check. scan_en and"
    puts $file "# scan_mode are held by case analysis at the values of the mode."
    puts -nonewline $file [regsub -all {(set_driving_cell) -library \S+} $text {\1}]
    close $file
    puts "wrote $sdc"
} else {
    load_corner $corner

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
