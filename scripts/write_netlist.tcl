# Isar-Demod netlist of the layout

source flow/common.tcl

set stage [setting FLOW_STAGE detail_place]
load_stage $stage

# Leave out the cells that the timing views lack
# Taps and fill have no logic, and the netlist is read against Liberty.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
    if {![llength [get_lib_cells -quiet */$master]]} {
        lappend physical $master
    }
}
puts "left out of the netlist: $physical"
write_verilog -remove_cells $physical $flow_dir/layout.v
puts "wrote $flow_dir/layout.v from $stage"
