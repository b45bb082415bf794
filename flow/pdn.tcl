# Isar-Demod power grid

source flow/common.tcl

load_stage floorplan

# Join the supply pins
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$} -power
add_global_connection -net VPWR -pin_pattern {^vccd1$} -power
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$} -ground
add_global_connection -net VGND -pin_pattern {^vssd1$} -ground
set_voltage_domain -name CORE -power VPWR -ground VGND
global_connect

# Build the core grid
# The met5 straps follow the chip grid, one every 45 um from 22.5 um above
# the south die edge, VPWR first. They run to the east and west die edges,
# where the chip feeds them, and are the block's power pins.
set core_bottom [microns [[[ord::get_db_block] getCoreArea] yMin]]
set strap5_offset [expr {$strap5_first - $core_bottom}]
define_pdn_grid -name core -starts_with POWER -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap4_width -pitch $strap4_pitch -offset $strap4_offset
add_pdn_stripe -grid core -layer met5 -width $strap5_width -pitch [expr {2 * $strap5_step}] \
    -spacing [expr {$strap5_step - $strap5_width}] -offset $strap5_offset -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join the SRAM rings where the met5 straps cross them
define_pdn_grid -name sram -macro -cells "$sample_buffer_master $hypothesis_master" -halo $macro_halo
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

check_power_grid -net VPWR
check_power_grid -net VGND

save_stage pdn 1
