# Isar-Demod power of a simulated window

source flow/config.tcl

set layout_dir [setting GLITCH_LAYOUT build/flow]
set out_dir [setting GLITCH_DIR build/glitch]
set activity [setting GLITCH_ACTIVITY ""]
set table [setting GLITCH_TABLE ""]
if {$activity eq "" || $table eq ""} {
    error "GLITCH_ACTIVITY and GLITCH_TABLE must name the activity file and the power table"
}
if {![file exists $activity] || [file size $activity] == 0} {
    error "no activity in '$activity'"
}

# Read the final layout, the typical corner and its wires
read_lef $tech_lef
read_lef $layout_dir/views/sky130_fd_sc_hd.lef
foreach master [list $sample_buffer_master $hypothesis_master] {
    read_lef $layout_dir/views/$master.lef
}
read_def $layout_dir/final.def
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach master [list $sample_buffer_master $hypothesis_master] {
    read_liberty $layout_dir/views/${master}_TT_1p8V_25C.lib
}
read_spef $out_dir/$top.spef

# Take the ports' drivers and loads from the functional constraints
# The clocks are deleted again, since the power of a pin in a clock's
# network would otherwise follow the clock, not the window.
read_sdc $func_sdc
delete_clock [all_clocks]

# Annotate the window's activity on every pin of each net
source $activity
set nets 0
foreach net [get_nets *] {
    set name [get_full_name $net]
    if {![info exists ::window($name)]} continue
    incr nets
    foreach pin [get_pins -quiet -of_objects $net] {
        sta::set_power_pin_activity $pin {*}$::window($name)
    }
    foreach port [get_ports -quiet $name] {
        if {[get_property $port direction] eq "input"} {
            sta::set_power_input_port_activity $port {*}$::window($name)
        }
    }
}
puts "nets with activity from the window $nets of [llength [get_nets *]]"

# Write the power of each instance and list the pins left without activity
set table_file [open $table w]
set left_file [open [file rootname $table]_unannotated.txt w]
puts $table_file "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set pins 0
set left 0
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    set cell [get_property $inst ref_name]
    puts $table_file [join [list [string map {\\ {}} [get_full_name $inst]] $cell \
        {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        if {![info exists ::window([get_full_name [$pin net]])]} {
            puts $left_file [get_full_name $pin]
            incr left
        }
    }
}
close $table_file
close $left_file
puts "pins $pins, without activity from the window $left"
report_power
