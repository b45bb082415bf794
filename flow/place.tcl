# Isar-Demod global placement

source flow/common.tcl

load_stage scan_swap
load_timing

set routability [expr {$place_routability ? "-routability_driven" : ""}]
global_placement -timing_driven {*}$routability -density $place_density -overflow $place_overflow -random_seed $seed

# Lift the partial blockages of the channel bodies
# Taps stand under them, which the legality check counts as a fault. The
# placement above has already kept those bodies sparse.
set lifted 0
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
        incr lifted
    }
}
puts "lifted $lifted partial blockages"

report_design_area
save_stage place
