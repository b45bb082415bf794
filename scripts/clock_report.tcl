# Isar-Demod core clock check

source flow/route_common.tcl

set stage [setting CLOCK_STAGE cts]
set corner [setting CLOCK_CORNER ss]

# Read the corner's cells and the SRAMs' typical view
# Each corner is checked in a session of its own, with the wires extracted
# by that corner's rules.
switch $corner {
    ss {set cell_lib [lindex $slow_libs 0]; set ::extraction_extreme max}
    tt {set cell_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib; set ::extraction_extreme nom}
    ff {set cell_lib $fast_cell_lib; set ::extraction_extreme min}
    default {error "CLOCK_CORNER must be ss, tt or ff, not $corner"}
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
foreach lib [concat [list $cell_lib] $sram_libs] {
    read_liberty $lib
}
read_db $flow_dir/$stage.odb
load_built_timing
set block [ord::get_db_block]
puts "checking the core clock of $flow_dir/$stage.odb at the $corner corner"

# Use extracted wires where the layout is routed
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_wires $flow_dir/clock_report_$corner.spef
    puts "wires: extracted"
} else {
    estimate_parasitics -placement
    puts "wires: estimated from placement"
}

proc late_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $arrival
}

# Collect the register clock pins of clk
# Clock gates and SRAMs are left out, as sign-off leaves them out of the
# insertion delay and skew.
set registers {}
set gates {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {[string match *sram* $master]} continue
    lappend registers $pin
}
foreach inst [$block getInsts] {
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
if {![llength $registers]} {
    error "clk reaches no register"
}
if {![llength $gates]} {
    error "no clock gate found"
}

set latest 0.0
set earliest 1e9
set sum 0.0
foreach pin $registers {
    set arrival [late_arrival $pin]
    set latest [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
    set sum [expr {$sum + $arrival}]
}
set mean [expr {$sum / [llength $registers]}]
set skew [expr {$latest - $earliest}]

# Measure each gate and the registers or SRAM clock pin below it
# A bank gate is reached later than a lane gate, since the feed ahead of it
# carries the bank's share of the balance, so it has a budget of its own.
proc gate_sinks {net} {
    set sinks [tree_sinks $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            lappend sinks $iterm
        } elseif {![$iterm isOutputSignal] && [string match *clkbuf* [[[$iterm getInst] getMaster] getName]]} {
            foreach pin [gate_sinks [[[$iterm getInst] findITerm X] getNet]] {
                if {[[[$pin getInst] getMaster] isBlock]} {
                    lappend sinks $pin
                }
            }
        }
    }
    return $sinks
}
set failures 0
puts [format "%-40s %10s %10s %8s" "clock gate" "to gate" "below" sinks]
foreach gate $gates {
    set gate_name [plain_name $gate]
    set input [late_arrival [sta_pin [$gate findITerm CLK]]]
    set below 0.0
    set count 0
    foreach iterm [gate_sinks [[$gate findITerm GCLK] getNet]] {
        set below [expr {max($below, [late_arrival [sta_pin $iterm]] - $input)}]
        incr count
    }
    set budget [expr {[string match *.u_lane.u_gate.u_cell $gate_name] ? $gate_budget : $bank_gate_budget}]
    set flag ""
    if {$count == 0} {
        set flag " clocks nothing"
        incr failures
    }
    if {$input > $budget} {
        set flag " over the gate budget"
        incr failures
    }
    if {$below > $leaf_budget} {
        append flag " over the leaf budget"
        incr failures
    }
    puts [format "%-40s %10.3f %10.3f %8d%s" $gate_name $input $below $count $flag]
}

# Name the latest and earliest registers
set ranked [lsort -real -index 1 [lmap pin $registers {list [get_full_name $pin] [late_arrival $pin]}]]
foreach entry [concat [lrange $ranked end-7 end] [lrange $ranked 0 3]] {
    puts [format "  %-60s %.3f ns" {*}$entry]
}

# Hold the whole tree to its limits
puts [format "registers %d, latency %.3f to %.3f ns, mean %.3f ns" [llength $registers] $earliest $latest $mean]
puts [format "insertion delay %.3f ns (limit %.1f), skew %.3f ns (limit %.1f)" $latest $insertion_limit $skew $skew_limit]
if {$latest > $insertion_limit} {
    puts "FAIL insertion delay over its limit"
    incr failures
}
if {$skew > $skew_limit} {
    puts "FAIL skew over its limit"
    incr failures
}
if {$failures} {
    error "$failures clock budgets or limits missed"
}
puts "PASS every clock budget and limit met"
