# Isar-Demod abort path timing by lane

source flow/route_common.tcl

set stage [setting FLOW_STAGE final]
set corner [setting TIMING_CORNER ss]
set spef [setting TIMING_SPEF $flow_dir/${stage}_[dict get {ss slow ff fast} $corner].spef]
set report [setting TIMING_REPORT $flow_dir/abort_timing_$corner.txt]
set violator_file [file rootname $report]_violators.txt
set base_violators [setting TIMING_BASE_VIOLATORS ""]
set plan_file [setting TIMING_PLAN ""]
set abort_gate _0823_

# Read the corner's cells, the layout and its extracted wires
switch $corner {
    ss {set cell_lib [lindex $slow_libs 0]}
    ff {set cell_lib $fast_cell_lib}
    default {error "TIMING_CORNER must be ss or ff, not $corner"}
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
read_spef $spef
set_max_fanout $max_fanout [current_design]
set block [ord::get_db_block]
puts "timing $flow_dir/$stage.odb on $spef at the $corner corner"

set out [open $report w]
proc say {line} {
    puts $line
    puts $::out $line
}

proc find_inst {name} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "no cell $name"
    }
    return $inst
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no driving cell"
}

proc worst_path {side through} {
    set paths [find_timing_paths -path_delay $side -through $through -sort_by_slack -group_path_count 1]
    if {![llength $paths]} {
        return "none"
    }
    set path [lindex $paths 0]
    format "%7.3f ns  %s -> %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]
}

# Read one pin's slew, capacitance and fanout checks from the limit report
proc pin_checks {iterm} {
    set pin [sta_pin $iterm]
    set name [get_full_name $pin]
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -net [get_nets -of_objects $pin] -max_count 100 \
        -digits 3 -no_line_splits
    set text [sta::redirect_string_end]
    set checks [dict create slew {- - -} cap {- - -} fanout {- - -}]
    set kind ""
    foreach line [split $text \n] {
        switch -regexp -- $line {
            {^max slew} {set kind slew}
            {^max capacitance} {set kind cap}
            {^max fanout} {set kind fanout}
        }
        if {$kind ne "" && [lindex $line 0] eq $name && [llength $line] >= 4} {
            dict set checks $kind [lrange $line 1 3]
        }
    }
    return $checks
}

proc slack_through {side pin} {
    set paths [find_timing_paths -path_delay $side -through $pin -sort_by_slack -group_path_count 1]
    expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "-"}
}

# Give each pin's limits and the worst slack of the paths through it
proc report_pin {label iterm} {
    set checks [pin_checks $iterm]
    lassign [dict get $checks slew] slew_limit slew slew_slack
    lassign [dict get $checks cap] cap_limit cap cap_slack
    lassign [dict get $checks fanout] fanout_limit fanout fanout_slack
    set pin [sta_pin $iterm]
    say [format "  %-9s %-58s slew %6s (limit %5s, slack %6s)  load %6s pF (limit %5s, slack %6s)  fanout %3s\
        setup %6s  hold %6s" $label [get_full_name $pin] $slew $slew_limit $slew_slack $cap $cap_limit $cap_slack \
        $fanout [slack_through max $pin] [slack_through min $pin]]
}

proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    microns [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Report each lane's abort gate and what feeds its A1
say "corner $corner, layout $flow_dir/$stage.odb, wires $spef"
foreach lane {0 1 2 3 4 5} {
    set prefix "g_lane\[$lane\].u_lane.u_ctrl"
    set gate [find_inst $prefix.$abort_gate]
    set done [find_inst "$prefix.frames_done\$_DFFE_PN0P_"]
    set begin [find_inst "$prefix.payload_begin\$_DFF_PN0_"]
    set input [$gate findITerm A1]
    set feed [driver_of [$input getNet]]
    set spare [$feed getInst]
    if {[string match spare_* [plain_name $spare]]} {
        say [format "lane %d  A1 of %s from %s (%.0f um away)" $lane $abort_gate [plain_name $spare] [distance $spare $gate]]
    } else {
        say "lane $lane  A1 of $abort_gate from [get_full_name [sta_pin $feed]]"
        set spare ""
    }
    say "  setup through A1   [worst_path max [sta_pin $input]]"
    say "  setup through gate [worst_path max [sta_pin [$gate findITerm Y]]]"
    say "  hold through A1    [worst_path min [sta_pin $input]]"

    # The registers, their buffered copies and the spare's output
    set pins [list frames_done [$done findITerm Q] begin [$begin findITerm Q]]
    foreach iterm [[[$begin findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal] && [regexp {__buf_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
            lappend pins copy [[$iterm getInst] findITerm X]
        }
    }
    if {$spare ne ""} {
        foreach pin {A0 S} {
            set source [driver_of [[$spare findITerm $pin] getNet]]
            if {[lsearch -exact $pins $source] < 0} {
                lappend pins "$pin from" $source
            }
        }
        lappend pins spare $feed
    }
    foreach {label iterm} $pins {
        report_pin $label $iterm
    }
}

# Sum up the whole layout
say [format "worst setup %.3f ns, worst hold %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 -no_line_splits > $violator_file
proc read_violators {path} {
    set found {}
    set kind ""
    set file [open $path]
    while {[gets $file line] >= 0} {
        switch -regexp -- $line {
            {^max slew} {set kind slew}
            {^max capacitance} {set kind cap}
            {^max fanout} {set kind fanout}
        }
        if {$kind ne "" && [string match *VIOLATED* $line]} {
            lappend found "$kind [lindex $line 0]"
        }
    }
    close $file
    return $found
}
set violators [read_violators $violator_file]
set counts {}
foreach kind {slew cap fanout} {
    lappend counts "$kind [llength [lsearch -all $violators "$kind *"]]"
}
say "limit violators: [join $counts {, }] ($violator_file)"

# Tell which violators the base lacks
if {$base_violators ne ""} {
    set before [read_violators $base_violators]
    set added {}
    foreach violator $violators {
        if {$violator ni $before} {
            lappend added $violator
        }
    }
    set gone {}
    foreach violator $before {
        if {$violator ni $violators} {
            lappend gone $violator
        }
    }
    say "violators not in the base: [llength $added] [join $added {, }]"
    say "base violators gone: [llength $gone] [join $gone {, }]"
}

# Measure the wires of the changed nets
# A segment counts with its length along its layer, and a via once.
if {$plan_file ne ""} {
    set file [open $plan_file]
    set names {}
    while {[gets $file line] >= 0} {
        lappend names [dict get $line net]
    }
    close $file
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            say [format "  wire %-44s not in this layout" [string map {\\ {}} $name]]
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            say [format "  wire %-44s no wire" [string map {\\ {}} $name]]
            continue
        }
        set layers [dict create]
        set vias 0
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        set shape [odb::dbShape]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                incr vias
                continue
            }
            set length [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
            dict incr layers [[$shape getTechLayer] getName] $length
        }
        set parts [lmap {layer length} [lsort -stride 2 -index 0 $layers] {format "%s %.1f" $layer [microns $length]}]
        say [format "  wire %-44s %7.1f um, %s, %d vias" [string map {\\ {}} $name] [microns [$wire getLength]] \
            [join $parts {, }] $vias]
    }
}
close $out
puts "wrote $report"
