# Isar-Demod timed views for the glitch estimate

source flow/config.tcl

set layout_dir [setting GLITCH_LAYOUT build/flow]
set out_dir [setting GLITCH_DIR build/glitch]
set threads [setting GLITCH_THREADS 4]
set_thread_count $threads
file mkdir $out_dir

# Read the final layout with the LEF files it was built with
read_lef $tech_lef
read_lef $layout_dir/views/sky130_fd_sc_hd.lef
foreach master [list $sample_buffer_master $hypothesis_master] {
    read_lef $layout_dir/views/$master.lef
}
read_def $layout_dir/final.def

# Check the cut resistances
foreach layer {mcon via via2 via3 via4} {
    set ohms [[[ord::get_db_tech] findLayer $layer] getResistance]
    if {$ohms <= 0} {
        error "$layer has no resistance in $tech_lef"
    }
}

# Extract the wires with the nominal rules
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $out_dir/$top.spef
puts "wrote $out_dir/$top.spef from [file tail $rules]"

# Time the layout at the typical corner
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach master [list $sample_buffer_master $hypothesis_master] {
    read_liberty $layout_dir/views/${master}_TT_1p8V_25C.lib
}
read_spef $out_dir/$top.spef

# Write the netlist without taps, fill and diodes' physical twins
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
    if {![llength [get_lib_cells -quiet */$master]]} {
        lappend physical $master
    }
}
puts "left out of the netlist: $physical"
write_verilog -remove_cells $physical $out_dir/$top.v

# Write cell and wire delays, with the typical column that a simulator selects
write_sdf -divider . -digits 4 -include_typ -no_timestamp $out_dir/$top.sdf
puts "wrote $out_dir/$top.sdf"
