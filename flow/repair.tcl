# Isar-Demod placement repair

source flow/common.tcl

load_stage spares
load_timing

estimate_parasitics -placement

# Give every tied input its own tie cell beside it
# One tie cell for many SRAM inputs left met4 wires of 200 um into pins
# that have only a small gate area, which broke the antenna rule.
repair_tie_fanout -separation 1.0 $tie_cell/LO
repair_tie_fanout -separation 1.0 $tie_cell/HI

# Move each tie cell onto its load
# The repair above left some ties 230 to 430 um from their loads.
# Legalization then puts each beside its load.
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $tie_cell} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set loads {}
        foreach other [[$iterm getNet] getITerms] {
            if {![$other isOutputSignal]} {
                lappend loads $other
            }
        }
        if {[llength $loads] != 1} continue
        lassign [[lindex $loads 0] getAvgXY] found x y
        if {$found} {
            # A new tie joins the region of the tie that it splits, which
            # would pull it back there, so it leaves every region.
            set region [$inst getRegion]
            if {$region ne "NULL"} {
                $region removeInst $inst
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr moved
        }
    }
}
puts "$moved tie cells moved onto their loads"

# Buffer the ports and the high-fanout nets
# The fan-out limit applies to repair alone, so that scan_en and the
# synchronized resets get buffer trees instead of one long net.
buffer_ports -inputs -outputs
set_max_fanout $max_fanout [current_design]
repair_design

# Mend setup before the clock tree
repair_timing -setup -setup_margin $setup_margin

report_design_area
save_stage repair
