# Isar-Demod floorplan

source flow/common.tcl

read_platform
read_verilog $netlist
link_design $top
read_sdc $func_sdc

set db [ord::get_db]
set block [ord::get_db_block]

proc scan_twin {master_name} {
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} $master_name -> base]} {
        return ""
    }
    set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s$base]
    if {$twin eq "NULL"} {
        return ""
    }
    return $twin
}

# Flops count at the size of their scan twins, since the scan swap follows
proc cell_area {inst} {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master $twin
    }
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

proc macro_lane {inst} {
    global lane_pattern
    if {![regexp $lane_pattern [plain_name $inst] -> lane]} {
        error "macro [$inst getName] has no lane index"
    }
    return $lane
}

# Measure cells and macros
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + [cell_area $inst]}]
    }
}
set fixed_area [setting FLOW_CELL_AREA ""]
if {$fixed_area ne ""} {
    puts [format "cell area %.0f um2 measured, %.0f um2 fixed by the outline setting" $cell_area $fixed_area]
    set cell_area $fixed_area
}
puts [format "cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Sort the units into placement regions
set lanes [lsort -integer -unique [lmap inst $macros {macro_lane $inst}]]
# The lane regions come first, since the band takes every cell that no
# other region claims. Selection and the register block are sized at a
# lower density, which leaves room beside them for a late change, and so is
# the demultiplexer, which the sample pins' buffers join.
set unit_patterns {}
foreach lane $lanes {
    set prefix "g_lane\\\[$lane\\\].u_lane."
    dict set unit_patterns select_$lane [concat [lmap unit $select_units {string cat $prefix$unit.*}] \
        [lmap pattern $phase_array_patterns {string cat $prefix$pattern}]]
    dict set unit_patterns fifo_$lane [lmap pattern $fifo_patterns {string cat $prefix$pattern}]
}
dict set unit_patterns demux $demux_patterns
dict set unit_patterns control $control_patterns
dict set unit_patterns reset $reset_patterns
dict set unit_patterns band $band_patterns
set members {}
set needs {}
foreach region [dict keys $unit_patterns] {
    dict set members $region {}
    dict set needs $region 0.0
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set name [plain_name $inst]
    dict for {region patterns} $unit_patterns {
        set hit 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set hit 1
                break
            }
        }
        if {$hit} {
            set target $region_target
            if {[string match select_* $region] || $region eq "control"} {
                set target $spare_region_target
            } elseif {$region eq "demux"} {
                set target $port_region_target
            }
            dict lappend members $region $inst
            dict set needs $region [expr {[dict get $needs $region] + [cell_area $inst] / $target}]
            break
        }
    }
}

# Sort the macros into rows and columns
set south {}
set north {}
foreach inst $macros {
    set lane [macro_lane $inst]
    set kind [[$inst getMaster] getName]
    if {$kind eq $sample_buffer_master} {
        set row [expr {$lane % 2 == 0 ? "south" : "north"}]
    } elseif {$kind eq $hypothesis_master} {
        set row [expr {$lane % 2 == 0 ? "north" : "south"}]
    } else {
        error "macro [$inst getName] of master $kind has no place in the floorplan"
    }
    lappend $row [list $lane $inst]
}
set south [lmap entry [lsort -integer -index 0 $south] {lindex $entry 1}]
set north [lmap entry [lsort -integer -index 0 $north] {lindex $entry 1}]

proc width_of {inst} {
    microns [[$inst getMaster] getWidth]
}

proc height_of {inst} {
    microns [[$inst getMaster] getHeight]
}

proc snap_up {value step {offset 0.0}} {
    expr {ceil(($value - $offset) / $step - 1e-9) * $step + $offset}
}

proc snap_down {value step {offset 0.0}} {
    expr {floor(($value - $offset) / $step + 1e-9) * $step + $offset}
}

proc row_width {row} {
    set total 0.0
    foreach inst $row {
        set total [expr {$total + [width_of $inst]}]
    }
    return $total
}

# Derive the outline
# The cells are to fill the given share of the rows that are left once the
# macros, their halos, the channel mouths and the unused share of the
# sparse channel bodies are taken out.
set core_bottom [snap_up $core_margin $row_height]
set core_left [snap_up $core_margin $site_width]
set south_height [tcl::mathfunc::max {*}[lmap inst $south {height_of $inst}]]
set north_height [tcl::mathfunc::max {*}[lmap inst $north {height_of $inst}]]
set widest_row [tcl::mathfunc::max [row_width $south] [row_width $north]]
set most_macros [tcl::mathfunc::max [llength $south] [llength $north]]

# Size the north centre channel for the packer and registers
set body_height [expr {$north_height - $mouth_depth}]
set control_width [expr {[dict get $needs control] / $body_height + 2 * $macro_halo}]

# Count the channels that carry only SRAM pins
# These are the channels west of each sample buffer, apart from the north
# centre one, and the channels at the east end of the rows. Their bodies
# are kept sparse, so they count only at that density in the outline.
foreach row {south north} {
    set insts [set $row]
    set spare_count($row) 0
    for {set index 0} {$index <= [llength $insts]} {incr index} {
        if {$row eq "north" && $index == [llength $insts] / 2} continue
        if {$index == [llength $insts] || [[[lindex $insts $index] getMaster] getName] eq $sample_buffer_master} {
            incr spare_count($row)
        }
    }
}

set halo_area 0.0
foreach inst [concat $south $north] {
    set width [width_of $inst]
    set height [height_of $inst]
    set halo_area [expr {$halo_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo) - $width * $height}]
}

set core_top [snap_up [expr {$core_bottom + $south_height + $north_height + 2 * $macro_halo}] $row_height]
while 1 {
    set die_height [expr {$core_top + $core_margin}]
    set die_width [expr {$aspect * $die_height}]
    set core_right [snap_down [expr {$die_width - $core_margin}] $site_width]
    set core_width [expr {$core_right - $core_left}]
    set core_area [expr {$core_width * ($core_top - $core_bottom)}]
    set mouth_area [expr {(2 * $core_width - [row_width $south] - [row_width $north]) * $mouth_depth}]
    set south_channel [expr {($core_width - [row_width $south]) / ([llength $south] + 1) - 2 * $macro_halo}]
    set north_channel [expr {($core_width - [row_width $north] - $control_width) / [llength $north] - 2 * $macro_halo}]
    set reserved_area [expr {(1.0 - $spare_channel_density / 100.0) \
        * ($spare_count(south) * $south_channel * ($south_height - $mouth_depth) \
        + $spare_count(north) * $north_channel * ($north_height - $mouth_depth))}]
    set row_area [expr {$core_area - $macro_area - $halo_area - $mouth_area - $reserved_area}]
    set channel [expr {($core_width - $widest_row) / ($most_macros + 2)}]
    if {$row_area * $utilization >= $cell_area && $channel >= $min_channel} {
        break
    }
    set core_top [expr {$core_top + $row_height}]
}
puts [format "die %.2f x %.2f um, core (%.2f %.2f) (%.2f %.2f), %.0f um2, rows %.0f um2, %.0f um2 kept sparse" \
    $die_width $die_height $core_left $core_bottom $core_right $core_top $core_area $row_area $reserved_area]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

# Make the routing tracks
make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

# Share out the north row
# The north centre channel holds the control region. The other gaps of both
# rows share what is left equally.
set free_width [expr {$core_width - [row_width $north]}]
set control_share [expr {max(1.0, [llength $north] * $control_width / ($free_width - $control_width))}]
puts [format "north centre channel %.1f um wide, %.2f shares" $control_width $control_share]

# Place the macro rows
# Port 0 of each SRAM is on its lower edge in R0, so the north row stays R0
# and the south row is mirrored (MX) to face the middle band. The gcell row
# along each SRAM's band edge must be free but for a sliver: the south row's
# top edges are set 0.8 to 1.6 um above a gcell line and the north row's
# bottom edges 0.8 um below one. An edge 2.5 or 3.6 um into a gcell left
# that row's pins and wires too few tracks. A macro that would miss that
# on the core edge moves inward by less than a gcell.
proc rule_gap {top} {
    global gcell_pitch macro_top_offset
    expr {fmod(fmod($top - $macro_top_offset, $gcell_pitch) + $gcell_pitch, $gcell_pitch)}
}

set placed {}
foreach row {south north} {
    set insts [set $row]
    set centre($row) [expr {[llength $insts] / 2}]
    set shares [lrepeat [expr {[llength $insts] + 1}] 1.0]
    if {$row eq "north"} {
        lset shares $centre($row) $control_share
    }
    set unit [expr {($core_right - $core_left - [row_width $insts]) / [tcl::mathop::+ {*}$shares]}]
    set x $core_left
    set index 0
    foreach inst $insts {
        set x [expr {$x + $unit * [lindex $shares $index]}]
        set width [width_of $inst]
        set height [height_of $inst]
        set left [snap_down $x $site_width]
        if {$row eq "south"} {
            set orient MX
            set offset [rule_gap [expr {$core_bottom + $height}]]
            set bottom [expr {$core_bottom + ($offset > $flush_tolerance ? $gcell_pitch - $offset : 0)}]
        } else {
            set orient R0
            set offset [rule_gap [expr {$core_top - $height + 2 * $macro_top_offset}]]
            set bottom [expr {$core_top - $height - $offset}]
        }
        place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        lappend placed [list $row [macro_lane $inst] $inst $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]]
        puts [format "%-5s lane %s %-34s %s at (%.2f %.2f)" $row [macro_lane $inst] [[$inst getMaster] getName] $orient $left $bottom]
        set x [expr {$x + $width}]
        incr index
    }
}

# Cut rows around the macros and place taps
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Work out the channels
# A channel is the space between two macros of a row, or between a macro and
# the core edge. Its mouth is the end that opens onto the middle band.
set band_bottom [expr {[tcl::mathfunc::max {*}[lmap entry $placed {expr {[lindex $entry 0] eq "south" ? [lindex $entry 6] : 0}}]] + $macro_halo}]
set band_top [expr {[tcl::mathfunc::min {*}[lmap entry $placed {expr {[lindex $entry 0] eq "north" ? [lindex $entry 4] : 1e9}}]] - $macro_halo}]

set channels {}
foreach row {south north} {
    set entries [lsort -real -index 3 [lmap entry $placed {if {[lindex $entry 0] ne $row} continue; set entry}]]
    set west {}
    set index 0
    foreach east [concat $entries [list {}]] {
        set left [expr {$west eq {} ? $core_left : [lindex $west 5] + $macro_halo}]
        set right [expr {$east eq {} ? $core_right : [lindex $east 3] - $macro_halo}]
        set edges {}
        foreach neighbour [list $west $east] {
            if {$neighbour ne {}} {
                lappend edges [lindex $neighbour [expr {$row eq "south" ? 6 : 4}]]
            }
        }
        if {$row eq "south"} {
            set mouth_start [expr {[tcl::mathfunc::min {*}$edges] - $mouth_depth}]
            set body [list $left $core_bottom $right $mouth_start]
            set mouth [list $left $mouth_start $right [tcl::mathfunc::max {*}$edges]]
        } else {
            set mouth_start [expr {[tcl::mathfunc::max {*}$edges] + $mouth_depth}]
            set body [list $left $mouth_start $right $core_top]
            set mouth [list $left [tcl::mathfunc::min {*}$edges] $right $mouth_start]
        }
        lappend channels [dict create row $row index $index west $west east $east body $body mouth $mouth]
        set west $east
        incr index
    }
}

# Keep cells out of the channel mouths
foreach channel $channels {
    lassign [dict get $channel mouth] x1 y1 x2 y2
    create_blockage -region [list $x1 $y1 $x2 $y2] -soft
}

# Share out the channels
# Hypothesis selection takes the channel on the west side of its SRAM, where
# the SRAM's port 0 address and control pins are, and as much of the band
# along the SRAM's port 0 data pins as it needs beyond that. Each sample
# buffer keeps a box for its write FIFO at the band end of the channel on
# its west side. The demultiplexer takes the pin end of the south centre
# channel, and the packer and registers the wide north centre channel. The
# boxes are sized for their units at the target density, and the channel
# bodies left over join the band region.
proc box_area {box} {
    lassign $box x1 y1 x2 y2
    expr {($x2 - $x1) * ($y2 - $y1)}
}

proc box_split {box side area} {
    lassign $box x1 y1 x2 y2
    set depth [expr {min($y2 - $y1, max($::min_box_depth, $area / ($x2 - $x1)))}]
    if {$side eq "top"} {
        return [list [list $x1 $y1 $x2 [expr {$y2 - $depth}]] [list $x1 [expr {$y2 - $depth}] $x2 $y2]]
    }
    return [list [list $x1 [expr {$y1 + $depth}] $x2 $y2] [list $x1 $y1 $x2 [expr {$y1 + $depth}]]]
}

proc master_of {entry} {
    if {$entry eq {}} {
        return ""
    }
    [[lindex $entry 2] getMaster] getName
}

array set boxes {}
set strips {top {} bottom {}}
set spare_channels {}
foreach channel $channels {
    set row [dict get $channel row]
    set body [dict get $channel body]
    set west [dict get $channel west]
    set east [dict get $channel east]
    set is_centre [expr {[dict get $channel index] == $centre($row)}]
    set band_side [expr {$row eq "south" ? "top" : "bottom"}]
    set left [lindex $body 0]
    if {$is_centre && $row eq "south"} {
        # The demultiplexer's lane buses fan out east and west from here, so
        # it sits in the band above the channel, and only the sample stream
        # climbs the channel from the pins.
        set right [lindex $body 2]
        set depth [expr {max($demux_box_depth, [dict get $needs demux] / ($right - $left))}]
        set strip [list $left $band_bottom $right [expr {$band_bottom + $depth}]]
        dict lappend strips bottom $strip
        lappend boxes(demux) $strip
        set left [expr {$right + $macro_halo}]
    }
    if {$is_centre && $row eq "north"} {
        lappend boxes(control) $body
    } elseif {[master_of $east] eq $hypothesis_master} {
        set lane [lindex $east 1]
        lappend boxes(select_$lane) $body
        set right [expr {[lindex $east 3] + $select_strip_width}]
        set depth [expr {([dict get $needs select_$lane] - [box_area $body]) / ($right - $left)}]
        if {$depth > 0} {
            set depth [expr {max($depth, $min_box_depth)}]
            if {$row eq "south"} {
                set strip [list $left $band_bottom $right [expr {$band_bottom + $depth}]]
            } else {
                set strip [list $left [expr {$band_top - $depth}] $right $band_top]
            }
            dict lappend strips [expr {$row eq "south" ? "bottom" : "top"}] $strip
            lappend boxes(select_$lane) $strip
        }
    } else {
        lappend spare_channels $body
    }
}

# Thin out the band's cells in the channel bodies
# The band's own logic spread into the narrow channels beside the sample
# buffers and filled them to the band's density, next to the SRAM's address
# pins, and global routing overflowed there. A partial blockage keeps those
# bodies sparse and leaves their tracks to the pins and the FIFO.
foreach body $spare_channels {
    create_blockage -region $body -max_density $spare_channel_density
}

# Put each write FIFO in a strip of the band along its sample buffer's
# data inputs, so that its read data goes straight up into the pins and
# leaves the channels to the address pins.
foreach entry $placed {
    lassign $entry row lane inst left bottom right top
    if {[[$inst getMaster] getName] ne $sample_buffer_master} continue
    set x1 [expr {$left + $fifo_strip_offset}]
    set x2 [expr {$x1 + $fifo_strip_width}]
    set depth [expr {max($min_box_depth, [dict get $needs fifo_$lane] / ($x2 - $x1))}]
    if {$row eq "south"} {
        set strip [list $x1 $band_bottom $x2 [expr {$band_bottom + $depth}]]
        dict lappend strips bottom $strip
    } else {
        set strip [list $x1 [expr {$band_top - $depth}] $x2 $band_top]
        dict lappend strips top $strip
    }
    set boxes(fifo_$lane) [list $strip]
}

# Keep the reset synchronizers at the east end of the band, by the pins
set reset_left [expr {$core_right - max($reset_width, [dict get $needs reset] / ($band_top - $band_bottom))}]
set boxes(reset) [list [list $reset_left $band_bottom $core_right $band_top]]

# Give the band what the selection strips and the synchronizers leave
# The band is cut into columns at the strip edges, each as tall as the
# strips above and below it allow.
set cuts [list $core_left $reset_left]
foreach strip [concat [dict get $strips bottom] [dict get $strips top]] {
    foreach x [list [lindex $strip 0] [lindex $strip 2]] {
        if {$x < $reset_left} {
            lappend cuts $x
        }
    }
}
set cuts [lsort -real -unique $cuts]
set boxes(band) {}
foreach x1 [lrange $cuts 0 end-1] x2 [lrange $cuts 1 end] {
    set y1 $band_bottom
    set y2 $band_top
    foreach strip [dict get $strips bottom] {
        if {[lindex $strip 0] < $x2 && [lindex $strip 2] > $x1} {
            set y1 [lindex $strip 3]
        }
    }
    foreach strip [dict get $strips top] {
        if {[lindex $strip 0] < $x2 && [lindex $strip 2] > $x1} {
            set y2 [lindex $strip 1]
        }
    }
    lappend boxes(band) [list $x1 $y1 $x2 $y2]
}
set boxes(band) [concat $boxes(band) $spare_channels]

# Make the regions and report their densities
set report [open $flow_dir/floorplan_regions.txt w]
puts $report [format "%-10s %8s %12s %12s %8s" region cells cell_um2 region_um2 density]
foreach region [lsort [array names boxes]] {
    set insts [dict get $members $region]
    if {![llength $insts]} {
        puts "warning: region $region matches no cells"
    }
    set region_object [odb::dbRegion_create $block $region]
    $region_object setRegionType INCLUSIVE
    set area 0.0
    foreach box $boxes($region) {
        lassign $box x1 y1 x2 y2
        odb::dbBox_create $region_object [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
        set area [expr {$area + [box_area $box]}]
    }
    set used 0.0
    foreach inst $insts {
        $region_object addInst $inst
        set used [expr {$used + [cell_area $inst]}]
    }
    puts $report [format "%-10s %8d %12.0f %12.0f %8.3f" $region [llength $insts] $used $area [expr {$used / $area}]]
}
close $report

# Place the pins
# The sample stream enters in the south centre channel and the decision and
# control streams leave from the north centre one. Clock, resets and scan
# sit on the east edge around the middle band, where the clock trunk starts.
set band_middle [expr {($band_bottom + $band_top) / 2}]
foreach {row edge patterns} {south bottom {s_axis_smp_*} north top {m_axis_dec_* s_axil_*}} {
    foreach channel $channels {
        if {[dict get $channel row] eq $row && [dict get $channel index] == $centre($row)} {
            lassign [dict get $channel body] x1 y1 x2 y2
        }
    }
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    set_io_pin_constraint -pin_names $names -region $edge:[expr {$x1 + $pin_edge_margin}]-[expr {$x2 - $pin_edge_margin}]
}
set east_names {}
foreach port [get_ports {clk axil_clk rst_n axil_rst_n scan_*}] {
    lappend east_names [get_name $port]
}
set_io_pin_constraint -pin_names $east_names \
    -region right:[expr {$band_middle - $east_pin_span / 2}]-[expr {$band_middle + $east_pin_span / 2}]
place_pin -pin_name clk -layer met3 -location [list $die_width $band_middle] -force_to_die_boundary
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

save_stage floorplan 1
