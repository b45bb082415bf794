# Isar-Demod scan flop swap

source flow/common.tcl

load_stage pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "the netlist has no scan_en net"
}

# Swap every flop for its scan twin
# The database cannot swap masters whose pins differ, so each flop is
# rebuilt under its own name with the same nets, region and place. The scan
# data pins stay open until the chains are stitched after placement.
set swapped {}
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} $master -> base]} {
        continue
    }
    set twin [$db findMaster sky130_fd_sc_hd__s$base]
    if {$twin eq "NULL"} {
        lappend plain [$inst getName]
        continue
    }
    set name [$inst getName]
    set region [$inst getRegion]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    lassign [$inst getLocation] x y
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $block $twin $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    if {$region ne "NULL"} {
        $region addInst $inst
    }
    dict incr swapped [$twin getName]
}
global_connect

if {[llength $plain]} {
    error "flops without a scan twin: [lrange $plain 0 9]"
}
set report [open $flow_dir/scan_swap.txt w]
dict for {master count} $swapped {
    puts $report [format "%-28s %7d" $master $count]
}
puts $report [format "%-28s %7d" total [tcl::mathop::+ {*}[dict values $swapped]]]
close $report
puts "swapped [tcl::mathop::+ {*}[dict values $swapped]] flops"

save_stage scan_swap
