# Isar-Demod flow reports

source flow/common.tcl

set stage [setting FLOW_STAGE detail_place]
set reports [setting FLOW_REPORTS $flow_dir/reports]
file mkdir $reports
load_stage $stage

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc write_report {name lines} {
    global reports
    set file [open $reports/$name w]
    puts $file [join $lines \n]
    close $file
    puts "wrote $reports/$name"
}

# Check the placement
# The checker raises an error when it finds a fault, and writes its
# findings only then, so an old file of findings is removed first.
file delete -force $reports/check_placement.json
if {[catch {check_placement -verbose -report_file_name $reports/check_placement.json}]} {
    write_report check_placement.txt [list "stage $stage" "result failed" "findings check_placement.json"]
} else {
    write_report check_placement.txt [list "stage $stage" "result passed"]
}

# Check the macros
# Each must be fixed, on the manufacturing grid, inside the core, and clear
# of every other macro.
set grid [expr {max(1, [$tech getManufacturingGrid])}]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set faults {}
foreach inst $macros {
    set name [plain_name $inst]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
        lappend faults "$name not fixed ([$inst getPlacementStatus])"
    }
    if {$x % $grid || $y % $grid} {
        lappend faults "$name off the manufacturing grid at ($x $y)"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name outside the core"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getId] < [$inst getId]} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            lappend faults "$name overlaps [plain_name $other]"
        }
    }
}
write_report macros.txt [concat [list "macros [llength $macros]" "illegal [llength $faults]"] $faults]

# Count the cells that the layout must not hold
set barred {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach pattern $barred_cells {
        if {[string match $pattern $master]} {
            lappend barred "[plain_name $inst] $master"
            break
        }
    }
}
write_report barred.txt [concat [list "patterns [join $barred_cells { }]" "barred [llength $barred]"] [lrange $barred 0 199]]

# Find supply pins off the supply nets
set open_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne [$iterm getSigType]} {
            lappend open_pins "[plain_name $inst]/[[$iterm getMTerm] getName]"
        }
    }
}
set grid_faults {}
foreach net_name {VPWR VGND} {
    if {[catch {check_power_grid -net $net_name}]} {
        lappend grid_faults "$net_name has shapes or pins that its grid does not reach"
    }
}
write_report supplies.txt [concat [list "unconnected [llength $open_pins]" "grid_faults [llength $grid_faults]"] \
    $grid_faults [lrange $open_pins 0 199]]

# Check the wiring once the stage has routed it
set routed 0
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {[$net getWire] ne "NULL"} {
        set routed 1
    } elseif {$terminals > 1} {
        lappend unrouted [$net getName]
    }
}
if {!$routed} {
    write_report routing.txt [list "routed no"]
} else {
    # Count the findings of the router's last check of the stage
    set findings [setting FLOW_ROUTER_REPORT ""]
    set violations unknown
    if {$findings ne "" && [file exists $findings]} {
        set file [open $findings]
        set violations [regexp -all -line {^\s*violation type} [read $file]]
        close $file
    }
    write_report routing.txt [concat [list "routed yes" "unrouted [llength $unrouted]" "router_violations $violations"] \
        [lrange $unrouted 0 199]]
}
