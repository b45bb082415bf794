# Isar-Demod spare cells

source flow/common.tcl

load_stage scan_stitch

set db [ord::get_db]
set block [ord::get_db_block]

# Put a cluster of spare gates at each spare site
# Their inputs are tied from a tie cell of their own, and dont_touch keeps
# repair from removing them, so that a later change can take them. Inputs
# alternate between low and high: two neighbouring pins on one net got
# contacts closer than the kit's mcon spacing from the router.
set made 0
foreach region [spare_regions] {
    lassign [spare_box $region] x1 y1 x2 y2
    set name [$region getName]
    set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] spare_${name}_tie]
    set low [odb::dbNet_create $block spare_${name}_low]
    set high [odb::dbNet_create $block spare_${name}_high]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    $tie setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
    $tie setPlacementStatus PLACED
    $region addInst $tie
    set index 0
    foreach {master count} $spare_cells {
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block [$db findMaster $master] spare_${name}_$index]
            set level 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect [expr {$level % 2 ? $high : $low}]
                    incr level
                }
            }
            $inst setLocation [expr {$x1 + ($index * 7919) % ($x2 - $x1)}] [expr {$y1 + ($index * 104729) % ($y2 - $y1)}]
            $inst setPlacementStatus PLACED
            $inst setDoNotTouch 1
            $region addInst $inst
            incr index
            incr made
        }
    }
    $tie setDoNotTouch 1
}
global_connect
puts "made $made spare cells in [llength [spare_regions]] clusters"

save_stage spares
