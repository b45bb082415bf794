# Isar-Demod hand-off parasitics

source flow/config.tcl

set stage [setting FLOW_STAGE final]
set corner [setting HANDOFF_CORNER ""]
set handoff_dir $flow_dir/handoff
set spef $handoff_dir/${top}_$corner.spef
file mkdir $handoff_dir

# Extraction rules of each corner
set corner_rules {ss_100C_1v60 max ff_n40C_1v95 min}
if {![dict exists $corner_rules $corner]} {
    error "HANDOFF_CORNER must be one of [dict keys $corner_rules], not '$corner'"
}

# Read the layout
# The layout tool's database cannot be read here, so the DEF of the stage
# is read with the LEF files that the layout was built with.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $flow_dir/$stage.def

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

if {$routed} {
    # Check the cut resistances
    # The extraction rules give no via resistance. The kit's technology LEF
    # does, and a LEF without it would leave every via at 0 ohms.
    foreach layer {mcon via via2 via3 via4} {
        set ohms [[[ord::get_db_tech] findLayer $layer] getResistance]
        if {$ohms <= 0} {
            error "$layer has no resistance in $tech_lef"
        }
        puts [format "cut %-5s %5.2f ohm" $layer $ohms]
    }

    # Extract the wires with the corner's rules
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $corner_rules $corner].calibre
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    puts "wrote $spef from [file tail $rules]"
} else {
    # Estimate the wires of a stage before routing, as the flow does
    source flow/common.tcl
    read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    foreach lib [lrange $slow_libs 1 end] {
        read_liberty $lib
    }
    set_wire_values
    estimate_parasitics -placement -spef_file $spef
    puts "warning: $stage is not routed, so $spef holds placement estimates"
}
