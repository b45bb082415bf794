# Isar-Demod metal-only change

source flow/route_common.tcl
source scripts/eco_edit.tcl

set metal_dir [setting METAL_DIR build/metal]
set edit_file [setting METAL_EDITS flow/metal_edits.tcl]
set step [setting METAL_STEP edit]
set reports $metal_dir/reports
file mkdir $reports

# The change is routed on met1 to met3, so that met4, met5, their vias
# and the power grid keep the base's masks.
set bottom_layer met1
set top_layer met3
set plan_file $metal_dir/changed_nets.txt
set anchor_clearance 0.5

# Pin the threads so that runs repeat: the router's step takes
# route_threads, every other step four.
set stage_threads 4
set_thread_count $stage_threads

proc fail {message} {
    error "metal: $message"
}

proc elapsed {} {
    global step_start
    format "%.0f s" [expr {([clock milliseconds] - $step_start) / 1000.0}]
}
set step_start [clock milliseconds]

# Terminals of a net, sorted, as INSTANCE/PIN and PIN/NAME
proc terminals {net} {
    set found {}
    foreach iterm [$net getITerms] {
        lappend found [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    foreach bterm [$net getBTerms] {
        lappend found [list PIN [$bterm getName]]
    }
    lsort $found
}

proc routing_level {layer} {
    set level [$layer getRoutingLevel]
    if {$level == 0} {
        # A cut layer counts with the metal above it
        set level [[$layer getUpperLayer] getRoutingLevel]
    }
    return $level
}

# Walk the shapes of a net's wire
# Each is {rect LAYER BOX} or {via VIA X Y BOX}, with its box in the die.
proc wire_shapes {wire} {
    set shapes {}
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set point [$piece cget -point]
                lappend shapes [list via $via [$point getX] [$point getY] $box]
            } else {
                lappend shapes [list rect [$shape getTechLayer] $box]
            }
        }
    }

    # Add the router's patches, which the path walk leaves out
    # A patch is a rectangle about the last point of its path.
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set x 0
    set y 0
    while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$code == $::odb::dbWireDecoder_POINT || $code == $::odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
        } elseif {$code == $::odb::dbWireDecoder_RECT} {
            lassign [$decoder getRect] x1 y1 x2 y2
            lappend shapes [list rect [$decoder getLayer] \
                [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]]
        }
    }
    return $shapes
}

# Highest routing level of a net's wire
proc wire_top {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set top 0
    foreach shape [wire_shapes $wire] {
        if {[lindex $shape 0] eq "via"} {
            set level [routing_level [[lindex $shape 1] getTopLayer]]
        } else {
            set level [routing_level [lindex $shape 1]]
        }
        set top [expr {max($top, $level)}]
    }
    return $top
}

# Make a net's wire into special wires of the same shapes
# The special wires go on the holder net, the net itself unless given.
# Shapes that overlap a box of the clear list, and the rectangles of the
# skip list, are left out.
proc wire_to_special {net {holder ""} {clear {}} {skip {}}} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    if {$holder eq ""} {
        set holder $net
    }
    set special [odb::dbSWire_create $holder ROUTED]
    set count 0
    foreach shape [wire_shapes $wire] {
        lassign [lindex $shape end] x1 y1 x2 y2
        set overlaps 0
        foreach box $clear {
            lassign $box clear_x1 clear_y1 clear_x2 clear_y2
            if {$x1 <= $clear_x2 && $x2 >= $clear_x1 && $y1 <= $clear_y2 && $y2 >= $clear_y1} {
                set overlaps 1
            }
        }
        if {$overlaps} continue
        if {[lindex $shape 0] eq "rect" && [list [[lindex $shape 1] getName] $x1 $y1 $x2 $y2] in $skip} continue
        if {[lindex $shape 0] eq "via"} {
            lassign $shape kind via x y
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [lindex $shape 1] $x1 $y1 $x2 $y2 NONE
        }
        incr count
    }
    odb::dbWire_destroy $wire
    return $count
}

proc read_plan {} {
    global plan_file
    set plan {}
    set file [open $plan_file]
    while {[gets $file line] >= 0} {
        dict set plan [dict get $line net] $line
    }
    close $file
    return $plan
}

# DEF text
# The finish step splices and compares DEF files as text. A section is
# the list of its lines, and the NETS section is also kept as a dict of
# each net's entry.
proc read_def_text {path} {
    set file [open $path]
    set lines [split [read -nonewline $file] \n]
    close $file
    set def [dict create head {} order {} nets [dict create] net_order {}]
    set section head
    set name ""
    set entry {}
    foreach line $lines {
        if {$section eq "head"} {
            if {$line eq "END DESIGN"} continue
            if {[regexp {^([A-Z]+) [0-9]+ ;$} $line -> keyword]} {
                set section $keyword
                dict lappend def order $section
                dict set def count:$section $line
                dict set def section:$section {}
                continue
            }
            dict lappend def head $line
            continue
        }
        if {$line eq "END $section"} {
            if {$section eq "NETS" && $name ne ""} {
                dict set def nets $name [join $entry \n]
                dict lappend def net_order $name
            }
            set section head
            continue
        }
        if {$section ne "NETS"} {
            dict lappend def section:$section $line
            continue
        }
        if {[regexp {^    - (\S+)} $line -> next]} {
            if {$name ne ""} {
                dict set def nets $name [join $entry \n]
                dict lappend def net_order $name
            }
            set name $next
            set entry {}
        }
        lappend entry $line
    }
    return $def
}

# An entry as its terminals line and its routing lines
proc split_entry {entry} {
    set head {}
    set routing {}
    foreach line [split $entry \n] {
        if {[llength $routing] || [string match "      + ROUTED *" $line]} {
            lappend routing $line
        } else {
            lappend head $line
        }
    }
    list $head $routing
}

proc strip_end {line} {
    regsub { ;$} $line {}
}

# Write a DEF read by read_def_text, with the given net entries
proc write_def_text {def nets path} {
    set file [open $path w]
    puts $file [join [dict get $def head] \n]
    foreach section [dict get $def order] {
        puts $file [dict get $def count:$section]
        if {$section eq "NETS"} {
            foreach name [dict get $def net_order] {
                puts $file [dict get $nets $name]
            }
        } else {
            foreach line [dict get $def section:$section] {
                puts $file $line
            }
        }
        puts $file "END $section"
    }
    puts $file "END DESIGN"
    close $file
}

# Boxes of one routing line
# A line is a path of segments, vias and patches, and gives each shape as
# {LAYER X1 Y1 X2 Y2}. A segment's ends reach half its width past its
# points unless the point gives its own extension.
proc segment_box {layer from to} {
    set half [expr {[$layer getWidth] / 2}]
    lassign $from x1 y1 extension1
    lassign $to x2 y2 extension2
    if {$extension1 eq ""} {
        set extension1 $half
    }
    if {$extension2 eq ""} {
        set extension2 $half
    }
    if {$x1 > $x2 || $y1 > $y2} {
        lassign [list $x2 $y2 $extension2 $x1 $y1 $extension1] x1 y1 extension1 x2 y2 extension2
    }
    if {$y1 == $y2} {
        list [$layer getName] [expr {$x1 - $extension1}] [expr {$y1 - $half}] [expr {$x2 + $extension2}] [expr {$y1 + $half}]
    } else {
        list [$layer getName] [expr {$x1 - $half}] [expr {$y1 - $extension1}] [expr {$x1 + $half}] [expr {$y2 + $extension2}]
    }
}

proc find_via {name} {
    set via [[ord::get_db_tech] findVia $name]
    if {$via eq "NULL"} {
        set via [[ord::get_db_block] findVia $name]
    }
    if {$via eq "NULL"} {
        fail "unknown via $name"
    }
    return $via
}

proc line_boxes {line} {
    set text [regsub {^ *(?:\+ ROUTED|NEW) +} [strip_end $line] {}]
    set tokens [regexp -all -inline {\([^)]*\)|\S+} $text]
    set layer [[ord::get_db_tech] findLayer [lindex $tokens 0]]
    set boxes {}
    set x 0
    set y 0
    set last {}
    for {set index 1} {$index < [llength $tokens]} {incr index} {
        set token [lindex $tokens $index]
        if {[string index $token 0] eq "("} {
            lassign [string trim $token "() "] new_x new_y extension
            if {$new_x ne "*"} {
                set x $new_x
            }
            if {$new_y ne "*"} {
                set y $new_y
            }
            set point [list $x $y $extension]
            if {[llength $last]} {
                lappend boxes [segment_box $layer $last $point]
            }
            set last $point
        } elseif {$token eq "RECT"} {
            lassign [string trim [lindex $tokens [incr index]] "() "] x1 y1 x2 y2
            lappend boxes [list [$layer getName] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        } elseif {$token eq "MASK"} {
            incr index
        } elseif {$token eq "VIRTUAL"} {
            lassign [string trim [lindex $tokens [incr index]] "() "] x y
            set last [list $x $y 0]
        } else {
            set via [find_via $token]
            foreach box [$via getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
            if {[$layer getName] eq [[$via getBottomLayer] getName]} {
                set layer [$via getTopLayer]
            } else {
                set layer [$via getBottomLayer]
            }
            set last [list $x $y ""]
        }
    }
    return $boxes
}

# Boxes of a terminal, {INSTANCE PIN} or {PIN NAME}
# A cell pin counts with its bounding box on each layer of its shapes.
proc terminal_boxes {terminal} {
    lassign $terminal inst_name pin_name
    set block [ord::get_db_block]
    set boxes {}
    if {$inst_name eq "PIN"} {
        foreach pin [[$block findBTerm $pin_name] getBPins] {
            foreach box [$pin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        return $boxes
    }
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set box [$iterm getBBox]
    set layers {}
    foreach pin [[$iterm getMTerm] getMPins] {
        foreach shape [$pin getGeometry] {
            if {[$shape getTechLayer] ne "NULL"} {
                lappend layers [[$shape getTechLayer] getName]
            }
        }
    }
    lmap layer [lsort -unique $layers] {list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]}
}

proc with_boxes {terminals} {
    lmap terminal $terminals {list $terminal [terminal_boxes $terminal]}
}

proc anchor_name {anchor} {
    if {[lindex $anchor 0] eq "SEGMENT"} {
        lassign [lindex $anchor 1] layer x1 y1 x2 y2
        return [format "%s segment at (%.2f, %.2f)" $layer [microns [expr {($x1 + $x2) / 2}]] [microns [expr {($y1 + $y2) / 2}]]]
    }
    join $anchor /
}

proc terminal_point {terminal} {
    lassign [lindex [terminal_boxes $terminal] 0] layer x1 y1 x2 y2
    list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
}

proc boxes_touch {first second} {
    foreach a $first {
        lassign $a layer x1 y1 x2 y2
        foreach b $second {
            lassign $b other u1 v1 u2 v2
            if {$layer eq $other && $x1 <= $u2 && $x2 >= $u1 && $y1 <= $v2 && $y2 >= $v1} {
                return 1
            }
        }
    }
    return 0
}

# Neighbours of each shape group among the groups of a list
proc neighbours {groups} {
    set count [llength $groups]
    set near [lrepeat $count {}]
    for {set i 0} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            if {[boxes_touch [lindex $groups $i] [lindex $groups $j]]} {
                lset near $i [concat [lindex $near $i] $j]
                lset near $j [concat [lindex $near $j] $i]
            }
        }
    }
    return $near
}

# Tell whether routing lines join every terminal
# Returns the terminals that the largest connected part leaves out.
proc unjoined_terminals {lines terminals} {
    set groups [lmap line $lines {line_boxes $line}]
    foreach terminal $terminals {
        lappend groups [lindex $terminal 1]
    }
    set near [neighbours $groups]
    set part [lrepeat [llength $groups] -1]
    set sizes {}
    for {set start 0} {$start < [llength $groups]} {incr start} {
        if {[lindex $part $start] >= 0} continue
        set id [llength $sizes]
        set stack [list $start]
        lset part $start $id
        set size 0
        while {[llength $stack]} {
            set node [lindex $stack end]
            set stack [lreplace $stack end end]
            if {$node >= [llength $lines]} {
                incr size
            }
            foreach next [lindex $near $node] {
                if {[lindex $part $next] < 0} {
                    lset part $next $id
                    lappend stack $next
                }
            }
        }
        lappend sizes $size
    }
    set best 0
    for {set id 0} {$id < [llength $sizes]} {incr id} {
        if {[lindex $sizes $id] > [lindex $sizes $best]} {
            set best $id
        }
    }
    set left {}
    for {set index 0} {$index < [llength $terminals]} {incr index} {
        if {[lindex $part [expr {[llength $lines] + $index}]] != $best} {
            lappend left [lindex $terminals $index 0]
        }
    }
    return $left
}

# Trim a wire that lost terminals
# The lines within the clearance of a lost terminal go, so that the net
# that takes the terminal finds room to land on it. Then every line goes
# that joins nothing its neighbours do not join without it and reaches no
# kept terminal, every via that joins nothing on one of its layers, and
# every patch left touching nothing. Lines above the change's top layer
# never go, nor the lines on that layer that touch them, so those masks
# stay whole and a via left at the end of a branch keeps its landing.
# What is left falls into pieces, each with its kept terminals, which the
# router joins again. Returns {DROPPED PIECES}, with each piece a list of
# terminals, or "none" where a piece above the top layer joins no
# terminal.
proc trim_wire {lines lost kept clearance} {
    global top_layer
    set tech [ord::get_db_tech]
    set top_level [routing_level [$tech findLayer $top_layer]]
    set groups [lmap line $lines {line_boxes $line}]
    set patches [lmap line $lines {string match "* RECT *" $line}]
    set vias [lmap line $lines {regexp {^ *(?:NEW|\+ ROUTED) \S+ \( \S+ \S+ \) [^ ;]+(?: ;)?$} $line}]
    set near [neighbours $groups]

    set high {}
    for {set index 0} {$index < [llength $lines]} {incr index} {
        foreach box [lindex $groups $index] {
            if {[routing_level [$tech findLayer [lindex $box 0]]] > $top_level} {
                lappend high $index
                break
            }
        }
    }
    set protected $high
    foreach index $high {
        foreach next [lindex $near $index] {
            set landing [lsearch -all -inline -index 0 -exact [lindex $groups $next] $top_layer]
            if {[llength $landing] && [boxes_touch $landing [lindex $groups $index]]} {
                lappend protected $next
            }
        }
    }

    set room {}
    set prune [llength $lost]
    foreach terminal $lost {
        foreach box [lindex $terminal 1] {
            lassign $box layer x1 y1 x2 y2
            foreach around {li1 mcon met1} {
                lappend room [list $around [expr {$x1 - $clearance}] [expr {$y1 - $clearance}] \
                    [expr {$x2 + $clearance}] [expr {$y2 + $clearance}]]
            }
        }
    }
    set dropped {}
    set touching {}
    for {set index 0} {$index < [llength $lines]} {incr index} {
        if {$index ni $protected && [boxes_touch [lindex $groups $index] $room]} {
            lappend dropped $index
        }
        set reaches 0
        foreach terminal $kept {
            if {[boxes_touch [lindex $groups $index] [lindex $terminal 1]]} {
                set reaches 1
            }
        }
        lappend touching $reaches
    }

    set changed $prune
    while {$changed} {
        set changed 0
        for {set index 0} {$index < [llength $lines]} {incr index} {
            if {$index in $dropped || $index in $protected} continue
            if {[lindex $touching $index] && ![lindex $vias $index]} continue
            set degree 0
            set solid {}
            foreach next [lindex $near $index] {
                if {$next ni $dropped} {
                    incr degree
                    if {![lindex $patches $next]} {
                        lappend solid $next
                    }
                }
            }
            # A line whose neighbours all touch each other joins nothing
            # that they do not join without it.
            set passes 0
            foreach first $solid {
                foreach second $solid {
                    if {$first < $second && $second ni [lindex $near $first]} {
                        set passes 1
                    }
                }
            }
            set stub 0
            if {[lindex $vias $index]} {
                foreach side [lindex $groups $index] {
                    if {[[$tech findLayer [lindex $side 0]] getType] ne "ROUTING"} continue
                    set joined 0
                    foreach next $solid {
                        if {[boxes_touch [list $side] [lindex $groups $next]]} {
                            set joined 1
                        }
                    }
                    foreach terminal $kept {
                        if {[boxes_touch [list $side] [lindex $terminal 1]]} {
                            set joined 1
                        }
                    }
                    if {!$joined} {
                        set stub 1
                    }
                }
            }
            set leaf [expr {![lindex $patches $index] && !$passes && ![lindex $touching $index]}]
            if {([lindex $patches $index] && $degree == 0) || $leaf || $stub} {
                lappend dropped $index
                set changed 1
            }
        }
    }

    # Sort what is left into pieces
    set rest {}
    for {set index 0} {$index < [llength $lines]} {incr index} {
        if {$index ni $dropped} {
            lappend rest $index
        }
    }
    set nodes [concat [lmap index $rest {lindex $groups $index}] [lmap terminal $kept {lindex $terminal 1}]]
    set links [neighbours $nodes]
    set part [lrepeat [llength $nodes] -1]
    set count 0
    for {set start 0} {$start < [llength $nodes]} {incr start} {
        if {[lindex $part $start] >= 0} continue
        set stack [list $start]
        lset part $start $count
        while {[llength $stack]} {
            set node [lindex $stack end]
            set stack [lreplace $stack end end]
            foreach next [lindex $links $node] {
                if {[lindex $part $next] < 0} {
                    lset part $next $count
                    lappend stack $next
                }
            }
        }
        incr count
    }
    set pieces [dict create]
    for {set index 0} {$index < [llength $kept]} {incr index} {
        dict lappend pieces [lindex $part [expr {[llength $rest] + $index}]] [lindex $kept $index 0]
    }
    set members [dict create]
    for {set position 0} {$position < [llength $rest]} {incr position} {
        set id [lindex $part $position]
        if {[dict exists $pieces $id]} {
            dict lappend members $id [lindex $rest $position]
            continue
        }
        if {[lindex $rest $position] in $protected} {
            return none
        }
        lappend dropped [lindex $rest $position]
    }
    set result {}
    dict for {id terminals} $pieces {
        lappend result [list $terminals [expr {[dict exists $members $id] ? [dict get $members $id] : {}}]]
    }
    list [lsort -integer -unique $dropped] $result
}

# A plain segment of a piece to join the new wire to
# The router is given the middle of the segment as a pin of the net. The
# segment must lie on a layer of the change, and its middle must keep the
# clearance from both ends, where the vias and pads of the old wire stand,
# and still be long enough to land a via on. A segment above the bottom
# layer and a long one are preferred, in that order, to the nearest: met1
# runs among the cell pins, and on a met1 anchor and on a met2 jog of
# 1.7 um the router of the abort fix found no landing that kept clear of
# a neighbour.
set anchor_length 4.0

proc anchor_segment {lines indices focus} {
    global bottom_layer top_layer anchor_clearance anchor_length
    set tech [ord::get_db_tech]
    set low [routing_level [$tech findLayer $bottom_layer]]
    set high [routing_level [$tech findLayer $top_layer]]
    lassign $focus x y
    set best ""
    set best_rank 4
    set nearest 1e30
    foreach index $indices {
        set line [lindex $lines $index]
        if {![regexp {^ *(?:NEW|\+ ROUTED) (\S+) \([^)]*\) \([^)]*\)(?: ;)?$} $line -> layer]} continue
        set level [routing_level [$tech findLayer $layer]]
        if {$level < $low || $level > $high} continue
        lassign [lindex [line_boxes $line] 0] layer x1 y1 x2 y2
        set end [dbu $anchor_clearance]
        set length [expr {max($x2 - $x1, $y2 - $y1)}]
        if {$length < 2 * $end + 600} continue
        set rank [expr {($level == $low) * 2 + ($length < [dbu $anchor_length])}]
        set distance [expr {abs(($x1 + $x2) / 2 - $x) + abs(($y1 + $y2) / 2 - $y)}]
        if {$rank < $best_rank || ($rank == $best_rank && $distance < $nearest)} {
            set best_rank $rank
            set nearest $distance
            set best [list $layer $x1 $y1 $x2 $y2]
        }
    }
    return $best
}


# Wires near the pins of the spares
# Other nets were routed over unused spares, and the router finds no
# access to a pin whose every landing would touch or come too near such a
# wire. The li1, met1 and met2 shapes of every wire are binned once, and a
# spare is taken only where each of its pins keeps a landing clear of them.
set pin_bin 5000

proc index_low_wires {} {
    global low_wires pin_bin
    if {[info exists low_wires]} {
        return
    }
    set low_wires [dict create]
    set tech [ord::get_db_tech]
    set low_layers {li1 met1 met2}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set id [$net getId]
        foreach shape [wire_shapes $wire] {
            set boxes {}
            if {[lindex $shape 0] eq "via"} {
                lassign $shape kind via x y
                foreach box [$via getBoxes] {
                    set layer [[$box getTechLayer] getName]
                    if {$layer in $low_layers} {
                        lappend boxes [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                    }
                }
            } elseif {[[lindex $shape 1] getName] in $low_layers} {
                lappend boxes [list [[lindex $shape 1] getName] {*}[lindex $shape 2]]
            }
            foreach box $boxes {
                lassign $box layer x1 y1 x2 y2
                for {set bx [expr {$x1 / $pin_bin}]} {$bx <= $x2 / $pin_bin} {incr bx} {
                    for {set by [expr {$y1 / $pin_bin}]} {$by <= $y2 / $pin_bin} {incr by} {
                        dict lappend low_wires $bx,$by [list $id {*}$box]
                    }
                }
            }
        }
    }
}

# Tell whether a pin keeps a landing clear of other nets' wires
# Landings are tried on a grid over each li1 and met1 shape of the pin,
# with every variant of the kit's via up from the pin's layer, kept apart
# from other nets' shapes by the layers' spacing.
proc pin_open {iterm} {
    global low_wires pin_bin
    index_low_wires
    set tech [ord::get_db_tech]
    set own [expr {[$iterm getNet] eq "NULL" ? -1 : [[$iterm getNet] getId]}]
    foreach geometry [$iterm getGeometries] {
        lassign $geometry pin_layer rect
        set prefix [dict get {li1 L1M1_PR met1 M1M2_PR} [$pin_layer getName]]
        set x1 [$rect xMin]
        set y1 [$rect yMin]
        set x2 [$rect xMax]
        set y2 [$rect yMax]
        set xs [list [expr {($x1 + $x2) / 2}]]
        for {set x [expr {$x1 + 85}]} {$x <= $x2 - 85} {incr x 50} {
            lappend xs $x
        }
        set ys [list [expr {($y1 + $y2) / 2}]]
        for {set y [expr {$y1 + 85}]} {$y <= $y2 - 85} {incr y 50} {
            lappend ys $y
        }
        foreach via [$tech getVias] {
            if {![string match $prefix* [$via getName]]} continue
            set landing {}
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getType] ne "ROUTING"} continue
                set space [$layer getSpacing]
                lappend landing [list [$layer getName] [expr {[$box xMin] - $space}] [expr {[$box yMin] - $space}] \
                    [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]
            }
            foreach x $xs {
                foreach y $ys {
                    if {[landing_clear $landing $x $y $own]} {
                        return 1
                    }
                }
            }
        }
    }
    return 0
}

proc landing_clear {landing x y own} {
    global low_wires pin_bin
    foreach box $landing {
        lassign $box layer u1 v1 u2 v2
        set u1 [expr {$x + $u1}]
        set v1 [expr {$y + $v1}]
        set u2 [expr {$x + $u2}]
        set v2 [expr {$y + $v2}]
        for {set bx [expr {$u1 / $pin_bin}]} {$bx <= $u2 / $pin_bin} {incr bx} {
            for {set by [expr {$v1 / $pin_bin}]} {$by <= $v2 / $pin_bin} {incr by} {
                if {![dict exists $low_wires $bx,$by]} continue
                foreach wire [dict get $low_wires $bx,$by] {
                    lassign $wire id wire_layer w1 z1 w2 z2
                    if {$id != $own && $wire_layer eq $layer && $w1 < $u2 && $w2 > $u1 && $z1 < $v2 && $z2 > $v1} {
                        return 0
                    }
                }
            }
        }
    }
    return 1
}

switch $step {
edit {
    load_stage final
    set block [ord::get_db_block]
    puts "base layout $flow_dir/final.odb: [llength [$block getInsts]] cells, [llength [$block getNets]] nets"

    # Note every net's terminals
    set start [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set start [$net getName] [terminals $net]
        }
    }
    set cell_count [llength [$block getInsts]]
    puts "[index_registers] registers by name"

    # Read the edits
    set edits {}
    proc edit {name body} {
        lappend ::edits [list $name $body]
    }
    source $edit_file
    if {![llength $edits]} {
        fail "$edit_file holds no edit"
    }
    puts "[llength $edits] edits in $edit_file"

    # Edit commands
    # They run in a namespace of their own, and every name that they bind
    # holds for the rest of the list.
    set bound_cells [dict create]
    set bound_nets [dict create]
    set taken {}
    set spaced_nets {}
    namespace eval edit_commands {
        proc cell_of {name} {
            if {![dict exists $::bound_cells $name]} {
                ::fail "$::edit_name: no cell $name bound"
            }
            dict get $::bound_cells $name
        }

        proc net_of {reference} {
            lassign $reference kind first second
            switch $kind {
                port {
                    return [::port_net $first]
                }
                pin {
                    return [::pin_net [cell_of $first] $second]
                }
                net {
                    if {![dict exists $::bound_nets $first]} {
                        ::fail "$::edit_name: no net $first made"
                    }
                    return [dict get $::bound_nets $first]
                }
                tie {
                    set net [[ord::get_db_block] findNet spare_${first}_$second]
                    if {$net eq "NULL"} {
                        ::fail "$::edit_name: no tie net spare_${first}_$second"
                    }
                    return $net
                }
            }
            ::fail "$::edit_name: unknown net reference {$reference}"
        }

        proc describe {inst} {
            lassign [$inst getLocation] x y
            format "%s (%s at %.2f, %.2f)" [::plain_name $inst] [string map {sky130_fd_sc_hd__ {}} \
                [[$inst getMaster] getName]] [::microns $x] [::microns $y]
        }

        proc bind_cell {name inst {note ""}} {
            if {[dict exists $::bound_cells $name]} {
                ::fail "$::edit_name: cell $name is bound twice"
            }
            dict set ::bound_cells $name $inst
            puts "  $name: [describe $inst]$note"
        }

        proc cell {name kind args} {
            set master *
            if {[set index [lsearch -exact $args -master]] >= 0} {
                set master [lindex $args [expr {$index + 1}]]
                set args [lreplace $args $index [expr {$index + 1}]]
            }
            switch $kind {
                register {
                    set inst [::register [lindex $args 0]]
                }
                driver {
                    set net [net_of [lindex $args 0]]
                    set drivers {}
                    foreach iterm [$net getITerms] {
                        if {[$iterm isOutputSignal]} {
                            lappend drivers [$iterm getInst]
                        }
                    }
                    if {[llength $drivers] != 1} {
                        ::fail "$::edit_name: net [$net getName] has [llength $drivers] driving cells, expected 1"
                    }
                    set inst [lindex $drivers 0]
                }
                load {
                    set net [net_of [lindex $args 0]]
                    set pin_name *
                    if {[set index [lsearch -exact $args -pin]] >= 0} {
                        set pin_name [lindex $args [expr {$index + 1}]]
                    }
                    set loads {}
                    foreach iterm [$net getITerms] {
                        set inst [$iterm getInst]
                        if {[$iterm isInputSignal] && [string match $master [[$inst getMaster] getName]] \
                            && [string match $pin_name [[$iterm getMTerm] getName]]} {
                            lappend loads $inst
                        }
                    }
                    if {[llength $loads] != 1} {
                        ::fail "$::edit_name: net [$net getName] has [llength $loads] loads of $master at pin $pin_name, expected 1"
                    }
                    set inst [lindex $loads 0]
                }
                spare {
                    set wanted ""
                    if {[set index [lsearch -exact $args -name]] >= 0} {
                        set wanted [lindex $args [expr {$index + 1}]]
                        set args [lreplace $args $index [expr {$index + 1}]]
                    }
                    lassign $args region spare_master
                    if {$wanted eq ""} {
                        lassign [free_spares $region $spare_master] free blocked
                        set inst [lindex $free 0]
                        set note ", the first of [llength $free] free in $region, $blocked more under other wires"
                    } else {
                        set inst [named_spare $region $spare_master $wanted]
                        set closed {}
                        foreach iterm [$inst getITerms] {
                            if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && ![::pin_open $iterm]} {
                                lappend closed [[$iterm getMTerm] getName]
                            }
                        }
                        set note [expr {[llength $closed] ? ", taken by name, with no clear landing at [join $closed {, }]" \
                            : ", taken by name"}]
                    }
                    lappend ::taken $inst
                }
                default {
                    ::fail "$::edit_name: unknown cell query $kind"
                }
            }
            if {![string match $master [[$inst getMaster] getName]]} {
                ::fail "$::edit_name: $name is [describe $inst], not $master"
            }
            bind_cell $name $inst [expr {$kind eq "spare" ? $note : ""}]
        }

        # A spare is free while each input is on its cluster's tie nets and
        # no output is connected
        proc free_spares {region master} {
            set ties {}
            foreach level {low high} {
                set net [[ord::get_db_block] findNet spare_${region}_$level]
                if {$net eq "NULL"} {
                    ::fail "$::edit_name: no spare cluster in $region"
                }
                lappend ties $net
            }
            set candidates [dict create]
            foreach net $ties {
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {[$iterm isInputSignal] && [string match $master [[$inst getMaster] getName]]} {
                        dict set candidates [$inst getName] $inst
                    }
                }
            }
            set free {}
            set blocked 0
            foreach name [lsort -dictionary [dict keys $candidates]] {
                set inst [dict get $candidates $name]
                if {$inst in $::taken} continue
                set clean 1
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {[$iterm isInputSignal] && $net ni $ties} {
                        set clean 0
                    }
                    if {[$iterm isOutputSignal] && $net ne "NULL"} {
                        set clean 0
                    }
                }
                if {!$clean} continue
                foreach iterm [$inst getITerms] {
                    if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && ![::pin_open $iterm]} {
                        set clean 0
                    }
                }
                if {$clean} {
                    lappend free $inst
                } else {
                    incr blocked
                }
            }
            if {![llength $free]} {
                ::fail "$::edit_name: no free $master left in the spares of $region ($blocked under other wires)"
            }
            return [list $free $blocked]
        }

        # A spare taken by name must be unused as well, but its pins are
        # not tested for a landing: a pin may lie under the very tie net
        # that the edit gives it.
        proc named_spare {region master name} {
            set block [ord::get_db_block]
            set inst [$block findInst $name]
            if {$inst eq "NULL" || ![string match $master [[$inst getMaster] getName]]} {
                ::fail "$::edit_name: no $master named $name"
            }
            if {$inst in $::taken} {
                ::fail "$::edit_name: $name is taken by an earlier edit"
            }
            set ties [lmap level {low high} {$block findNet spare_${region}_$level}]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {([$iterm isInputSignal] && $net ni $ties) || ([$iterm isOutputSignal] && $net ne "NULL")} {
                    ::fail "$::edit_name: $name is in use at [[$iterm getMTerm] getName]"
                }
            }
            return $inst
        }

        proc net {name} {
            if {[dict exists $::bound_nets $name]} {
                ::fail "$::edit_name: net $name is made twice"
            }
            set made [odb::dbNet_create [ord::get_db_block] metal_$name]
            if {$made eq "NULL"} {
                ::fail "$::edit_name: cannot make net metal_$name"
            }
            dict set ::bound_nets $name $made
            puts "  net metal_$name made"
        }

        # Spares and tie cells are dont_touch, which bars any change to
        # their pins, so the mark is lifted for the change and set again.
        proc reconnect {inst pin net} {
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            set iterm [::pin $inst $pin]
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            if {$net ne "NULL"} {
                $iterm connect $net
            }
            $inst setDoNotTouch $held
        }

        proc connect {cell pin reference} {
            set inst [cell_of $cell]
            set net [net_of $reference]
            set old [[::pin $inst $pin] getNet]
            reconnect $inst $pin $net
            puts "  [::plain_name $inst]/$pin: [expr {$old eq "NULL" ? "open" : [$old getName]}] -> [$net getName]"
        }

        # Route a changed net's new wire at twice the spacing on met2 and
        # met3, which cuts its coupling to the wires beside it
        proc space {reference} {
            set net [net_of $reference]
            lappend ::spaced_nets [$net getName]
            puts "  [$net getName]: new wire spaced"
        }

        proc disconnect {cell pin} {
            set inst [cell_of $cell]
            set old [[::pin $inst $pin] getNet]
            if {$old eq "NULL"} {
                ::fail "$::edit_name: [::plain_name $inst]/$pin is open already"
            }
            reconnect $inst $pin NULL
            puts "  [::plain_name $inst]/$pin: [$old getName] -> open"
        }

        # Follow a net through buffers to the ports it reaches
        # Each port comes with the buffers on the way to it.
        proc reached_ports {net {through {}}} {
            set ports {}
            foreach bterm [$net getBTerms] {
                lappend ports [list [$bterm getName] $through]
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} continue
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL" && $inst ni $through} {
                    set ports [concat $ports [reached_ports $output [concat $through [list $inst]]]]
                }
            }
            return $ports
        }

        proc expect {reference check args} {
            set net [net_of $reference]
            switch $check {
                reaches {
                    set reached [reached_ports $net]
                    foreach port $args {
                        set hits [lsearch -all -index 0 -exact $reached $port]
                        if {[llength $hits] != 1} {
                            ::fail "$::edit_name: net [$net getName] reaches port $port [llength $hits] times, expected once"
                        }
                        set buffers [lindex $reached [lindex $hits 0] 1]
                        puts "  [$net getName] reaches $port through [llength $buffers] buffers:\
                            [join [lmap inst $buffers {describe $inst}] {, }]"
                    }
                }
                is {
                    set other [net_of [lindex $args 0]]
                    if {$net ne $other} {
                        ::fail "$::edit_name: {$reference} is on [$net getName], {[lindex $args 0]} on [$other getName]"
                    }
                    puts "  {$reference} and {[lindex $args 0]} are on [$net getName]"
                }
                unloaded {
                    set loads {}
                    foreach iterm [$net getITerms] {
                        if {[$iterm isInputSignal] && ![string match *diode* [[[$iterm getInst] getMaster] getName]]} {
                            lappend loads "[::plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
                        }
                    }
                    if {[llength $loads]} {
                        ::fail "$::edit_name: net [$net getName] still has loads: [join $loads {, }]"
                    }
                    puts "  [$net getName] has no gate input"
                }
                default {
                    ::fail "$::edit_name: unknown check $check"
                }
            }
        }
    }

    # Apply the edits in order
    foreach entry $edits {
        lassign $entry edit_name body
        puts "edit $edit_name"
        namespace eval edit_commands $body
    }
    if {[llength [$block getInsts]] != $cell_count} {
        fail "the edits changed the number of cells from $cell_count to [llength [$block getInsts]]"
    }

    # Sort the changed nets
    # A net with old terminals keeps its wire and is extended. Where it lost
    # terminals, the wire is trimmed first, and what is left of it may fall
    # into pieces. The router then joins the new terminals and an anchor in
    # each piece nearest the change: a segment of the old wire, or else an
    # old terminal. A net without wire or old terminals is routed in full,
    # and a net left with one terminal loses its wire, which must not take
    # wires off a layer above the change's.
    set top_level [routing_level [[ord::get_db_tech] findLayer $top_layer]]
    set base_def {}
    set plan {}
    set counts [dict create extend 0 reroute 0 clear 0]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set now [terminals $net]
        set before [expr {[dict exists $start $name] ? [dict get $start $name] : {}}]
        if {$now eq $before} continue
        set gained {}
        set old {}
        foreach term $now {
            if {$term ni $before} {
                lappend gained $term
            } else {
                lappend old $term
            }
        }
        set lost {}
        foreach term $before {
            if {$term ni $now} {
                lappend lost $term
            }
        }
        set wired [expr {[$net getWire] ne "NULL"}]
        set drop {}
        set pieces {}
        set anchors {}
        set join {}
        set kind reroute
        if {$wired && [llength $old]} {
            if {![llength $base_def]} {
                set base_def [read_def_text $flow_dir/final.def]
            }
            set lines [lindex [split_entry [dict get $base_def nets $name]] 1]
            set trimmed [trim_wire $lines [with_boxes $lost] [with_boxes $old] [dbu $anchor_clearance]]
            if {$trimmed ne "none"} {
                lassign $trimmed drop pieces
                if {[llength $drop] < [llength $lines]} {
                    set kind extend
                }
            }
        }

        # Take from each piece a segment, or a terminal, nearest the change
        if {$kind eq "extend" && ([llength $pieces] > 1 || [llength $gained])} {
            set focus [concat $gained $lost]
            set x 0
            set y 0
            foreach term $focus {
                lassign [terminal_point $term] term_x term_y
                incr x $term_x
                incr y $term_y
            }
            set x [expr {$x / [llength $focus]}]
            set y [expr {$y / [llength $focus]}]
            foreach piece $pieces {
                lassign $piece inside indices
                set segment [anchor_segment $lines $indices [list $x $y]]
                if {$segment ne ""} {
                    lappend anchors [list SEGMENT $segment]
                    continue
                }
                if {[llength [lsearch -all -inline -not -index 0 -exact $inside PIN]]} {
                    set inside [lsearch -all -inline -not -index 0 -exact $inside PIN]
                }
                set nearest 1e30
                foreach term $inside {
                    lassign [terminal_point $term] term_x term_y
                    set distance [expr {abs($term_x - $x) + abs($term_y - $y)}]
                    if {$distance < $nearest} {
                        set nearest $distance
                        set anchor $term
                    }
                }
                lappend anchors $anchor
                lappend join $anchor
            }
            set join [concat $gained $join]
        }
        if {$kind ne "extend"} {
            set drop {}
            if {[llength $now] < 2} {
                set kind clear
            }
            if {$wired} {
                if {[wire_top $net] > $top_level} {
                    fail "net $name loses terminals, its wire reaches above $top_layer and cannot be trimmed,\
                        and a reroute would change the layers above"
                }
                odb::dbWire_destroy [$net getWire]
            }
        }
        dict incr counts $kind
        lappend plan [list net $name kind $kind anchors $anchors join $join gained $gained lost $lost drop $drop \
            spaced [expr {$name in $spaced_nets}]]
        puts [format "  %-7s %s: %d terminals, gained {%s}, lost {%s}%s%s" $kind $name [llength $now] \
            [join [lmap term $gained {join $term /}] {, }] [join [lmap term $lost {join $term /}] {, }] \
            [expr {[llength $drop] ? ", [llength $drop] lines of the wire trimmed" : ""}] \
            [expr {[llength $anchors] ? ", [llength $pieces] pieces joined at [join [lmap term $anchors {anchor_name $term}] {, }]" : ""}]]
    }
    if {![llength $plan]} {
        fail "the edits changed no connection"
    }
    foreach name $spaced_nets {
        if {[lsearch -exact -index 1 $plan $name] < 0} {
            fail "net $name is to be spaced, but the edits leave it as it is"
        }
    }
    puts "changed nets [llength $plan]: [dict get $counts extend] extended, [dict get $counts reroute] rerouted,\
        [dict get $counts clear] left without wire"

    set file [open $plan_file w]
    foreach line $plan {
        puts $file $line
    }
    close $file
    write_def $metal_dir/patched.def

    # Take the trimmed lines out of the patched DEF
    set trimmed {}
    foreach line $plan {
        if {[llength [dict get $line drop]]} {
            lappend trimmed [dict get $line net]
        }
    }
    if {[llength $trimmed]} {
        set patched [read_def_text $metal_dir/patched.def]
        set nets [dict get $patched nets]
        foreach line $plan {
            set drop [dict get $line drop]
            if {![llength $drop]} continue
            set name [dict get $line net]
            lassign [split_entry [dict get $nets $name]] head routing
            if {$routing ne [lindex [split_entry [dict get $base_def nets $name]] 1]} {
                fail "net $name: the patched DEF does not hold the base's wire"
            }
            set kept {}
            for {set index 0} {$index < [llength $routing]} {incr index} {
                if {$index ni $drop} {
                    lappend kept [strip_end [lindex $routing $index]]
                }
            }
            set kept [lreplace $kept 0 0 [regsub {^      NEW } [lindex $kept 0] {      + ROUTED }]]
            set kept [lreplace $kept end end "[lindex $kept end] ;"]
            dict set nets $name [join [concat $head $kept] \n]
        }
        write_def_text $patched $nets $metal_dir/patched.def
        puts "trimmed the wires of [llength $trimmed] nets in $metal_dir/patched.def"
    }
    puts "saved $metal_dir/patched.def and $plan_file ([elapsed])"
}

route {
    # Route in a scratch layout from the DEF
    # Every net that keeps its wire becomes special, with its shapes as
    # special wires, so that the router leaves it exactly as it is. An
    # extended net hands its old wire and old terminals to a special holder
    # net and keeps its new terminals. The router joins them to the middle
    # of a segment of the old wire, which stands in as a pin of the net. A
    # piece without such a segment is joined at its terminal nearest the
    # change, and the holder's shapes about that terminal are left out,
    # because the router finds no access to a terminal under special wires.
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs {
        read_lef $lef
    }
    read_def $metal_dir/patched.def
    set block [ord::get_db_block]
    set plan [read_plan]

    # A trimmed net that stays in one piece and gained nothing is held like
    # the others.
    proc to_route {plan name} {
        if {![dict exists $plan $name]} {
            return 0
        }
        set line [dict get $plan $name]
        expr {[dict get $line kind] eq "reroute" || [llength [dict get $line anchors]]}
    }
    set held 0
    set shapes 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [to_route $plan [$net getName]]} continue
        incr shapes [wire_to_special $net]
        $net setSpecial
        incr held
    }
    puts "held $held nets with $shapes shapes as special wires ([elapsed])"

    set routed 0
    set holders 0
    set anchors_made 0
    set holder_of [dict create]
    set anchor_boxes [dict create]
    dict for {name line} $plan {
        if {![to_route $plan $name]} continue
        set net [$block findNet $name]
        if {[dict get $line kind] eq "extend"} {
            set keep [dict get $line join]
            set margin [dbu $anchor_clearance]
            set clear {}
            set segments {}
            foreach anchor [dict get $line anchors] {
                if {[lindex $anchor 0] eq "SEGMENT"} {
                    lappend segments [lindex $anchor 1]
                    continue
                }
                foreach box [terminal_boxes $anchor] {
                    lassign $box layer x1 y1 x2 y2
                    lappend clear [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
                }
            }
            set holder [odb::dbNet_create $block metal_holder_[incr holders]]
            $holder setSpecial
            foreach iterm [$net getITerms] {
                set term [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
                if {$term ni $keep} {
                    $iterm connect $holder
                }
            }
            foreach bterm [$net getBTerms] {
                if {[list PIN [$bterm getName]] ni $keep} {
                    $bterm connect $holder
                }
            }
            set count [wire_to_special $net $holder $clear $segments]
            dict set holder_of [$holder getName] $name
            set ends [odb::dbSWire_create $holder ROUTED]
            foreach segment $segments {
                dict lappend anchor_boxes $name $segment
                lassign $segment layer_name x1 y1 x2 y2
                set layer [[ord::get_db_tech] findLayer $layer_name]
                if {$x2 - $x1 > $y2 - $y1} {
                    set middle [list [expr {$x1 + $margin}] $y1 [expr {$x2 - $margin}] $y2]
                    odb::dbSBox_create $ends $layer $x1 $y1 [expr {$x1 + $margin}] $y2 NONE
                    odb::dbSBox_create $ends $layer [expr {$x2 - $margin}] $y1 $x2 $y2 NONE
                } else {
                    set middle [list $x1 [expr {$y1 + $margin}] $x2 [expr {$y2 - $margin}]]
                    odb::dbSBox_create $ends $layer $x1 $y1 $x2 [expr {$y1 + $margin}] NONE
                    odb::dbSBox_create $ends $layer $x1 [expr {$y2 - $margin}] $x2 $y2 NONE
                }
                set pin [odb::dbBTerm_create $net metal_anchor_[incr anchors_made]]
                $pin setIoType INOUT
                set shape [odb::dbBPin_create $pin]
                odb::dbBox_create $shape $layer {*}$middle
                $shape setPlacementStatus PLACED
            }
            puts "  $name: $count shapes held, [llength $keep] terminals and [llength $segments] segments to join"
        }
        incr routed
    }

    # Route the changed nets
    # A router that cures antennas by adding diodes must be told not to,
    # through METAL_ROUTE_EXTRA_ARGS: a metal-only change adds no cell, and
    # antennas may be mended by routing alone.
    # Give the spaced nets their rule
    set spaced {}
    dict for {name line} $plan {
        if {[dict exists $line spaced] && [dict get $line spaced]} {
            lappend spaced $name
        }
    }
    if {[llength $spaced]} {
        create_ndr -name metal_spaced -spacing {met2:met3 *2}
        foreach name $spaced {
            assign_ndr -ndr metal_spaced -net $name
        }
        puts "[llength $spaced] nets spaced: [join $spaced {, }]"
    }

    set violations 0
    set cells [llength [$block getInsts]]
    if {$routed} {
        set_thread_count $route_threads
        set_routing_layers -signal $bottom_layer-$top_layer
        global_route -verbose
        puts "global route of $routed nets done ([elapsed])"
        detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
            -droute_end_iter $route_iterations -or_seed $route_seed -output_drc $reports/metal_drc_check.rpt -verbose 1 \
            {*}[setting METAL_ROUTE_EXTRA_ARGS ""]
        if {[llength [$block getInsts]] != $cells} {
            fail "the router added [expr {[llength [$block getInsts]] - $cells}] cells, antenna diodes most likely;\
                give it the option that leaves antennas alone in METAL_ROUTE_EXTRA_ARGS"
        }
        # Markers between held shapes alone, and shorts between a net and
        # its own held wire, are left to the check of the finished layout,
        # where the two are one net.
        set held_only 0
        set file [open $reports/metal_drc_check.rpt]
        set type ""
        set sources ""
        while {[gets $file line] >= 0} {
            regexp {^violation type: (.*)$} [string trim $line] -> type
            regexp {^\s*srcs:(.*)$} $line -> sources
            if {![regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
                -> marker_x1 marker_y1 marker_x2 marker_y2 marker_layer]} continue
            set routed_nets {}
            set final_nets {}
            foreach source [regexp -all -inline {\S+} $sources] {
                if {![regexp {^net:(.*)$} $source -> source_net]} {
                    lappend final_nets $source
                    continue
                }
                if {[dict exists $holder_of $source_net]} {
                    lappend final_nets [dict get $holder_of $source_net]
                    continue
                }
                if {[to_route $plan $source_net]} {
                    lappend routed_nets $source_net
                }
                lappend final_nets $source_net
            }
            # The pin in the middle of an anchor segment meets the held
            # ends of the same segment.
            set joint 0
            foreach routed_net $routed_nets {
                if {![dict exists $anchor_boxes $routed_net]} continue
                foreach box [dict get $anchor_boxes $routed_net] {
                    lassign $box layer x1 y1 x2 y2
                    set reach [dbu $anchor_clearance]
                    if {$layer eq $marker_layer && [dbu $marker_x1] >= $x1 - $reach && [dbu $marker_x2] <= $x2 + $reach \
                        && [dbu $marker_y1] >= $y1 - $reach && [dbu $marker_y2] <= $y2 + $reach} {
                        set joint 1
                    }
                }
            }
            set own [expr {[llength [lsort -unique $final_nets]] == 1}]
            if {[llength $routed_nets] && !($own && ($type eq "Short" || $joint))} {
                incr violations
            } else {
                incr held_only
            }
        }
        close $file
        puts "router violations on the changed nets $violations, on held shapes or within one final net $held_only\
            ([elapsed])"
    } else {
        puts "no net to route"
    }

    # Drop the held shapes before the DEF is written
    # Some of the router's patches are odd in both directions, which a
    # special wire in DEF cannot express.
    foreach net [$block getNets] {
        if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        foreach special [$net getSWires] {
            odb::dbSWire_destroy $special
        }
    }

    # Take the rule off the nets and out of the DEF, which must keep the
    # base's sections. The wires stay where the router put them, at the
    # default width that the rule keeps.
    foreach name $spaced {
        [$block findNet $name] setNonDefaultRule NULL
    }
    write_def $metal_dir/routed.def
    if {[llength $spaced]} {
        set routed_def [read_def_text $metal_dir/routed.def]
        set patched_def [read_def_text $metal_dir/patched.def]
        foreach key {count:NONDEFAULTRULES section:NONDEFAULTRULES} {
            dict set routed_def $key [dict get $patched_def $key]
        }
        set nets [dict get $routed_def nets]
        foreach name $spaced {
            dict set nets $name [string map {" TAPERRULE metal_spaced  " " " " TAPERRULE metal_spaced " " "} \
                [dict get $nets $name]]
        }
        write_def_text $routed_def $nets $metal_dir/routed.def
    }
    if {$violations > 0} {
        fail "the router left $violations violations on the changed nets"
    }
}

finish {
    # Splice the new wires into the patched layout
    # Where the router reached the old terminal of an extended net through
    # the via that the old wire has there, the copy is dropped: two equal
    # cuts on one net are a cut short to the router's check.
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs {
        read_lef $lef
    }
    set tech [ord::get_db_tech]
    proc via_key {line} {
        global tech
        if {![regexp {^      (?:NEW|\+ ROUTED) \S+ \( (-?[0-9]+) (-?[0-9]+) \) (\S+)(?: ;)?$} $line -> x y name]} {
            return ""
        }
        set via [$tech findVia $name]
        if {$via eq "NULL"} {
            return ""
        }
        foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getType] eq "CUT"} {
                return "$x $y [[$box getTechLayer] getName]"
            }
        }
        return ""
    }
    set base [read_def_text $flow_dir/final.def]
    set patched [read_def_text $metal_dir/patched.def]
    set routed [read_def_text $metal_dir/routed.def]
    puts "read the base, patched and routed DEF ([elapsed])"
    set plan [read_plan]
    foreach section {VIAS NONDEFAULTRULES} {
        if {[dict get $patched section:$section] ne [dict get $routed section:$section]} {
            fail "the router wrote a $section section of its own, which the splice does not carry"
        }
    }
    proc as_new {line} {
        regsub {^      \+ ROUTED } [strip_end $line] {      NEW }
    }
    set nets [dict get $patched nets]
    set added_lines {}
    set removed_lines {}
    dict for {name line} $plan {
        lassign [split_entry [dict get $nets $name]] head routing
        set base_routing {}
        if {[dict exists $base nets $name]} {
            set base_routing [lindex [split_entry [dict get $base nets $name]] 1]
        }
        set kept {}
        for {set index 0} {$index < [llength $base_routing]} {incr index} {
            if {[dict get $line kind] eq "extend" && $index ni [dict get $line drop]} {
                lappend kept [as_new [lindex $base_routing $index]]
            } else {
                lappend removed_lines [lindex $base_routing $index]
            }
        }
        if {[lmap routing_line $routing {as_new $routing_line}] ne $kept} {
            fail "net $name: the patched layout does not hold the part of the base's wire that it keeps"
        }
        set new {}
        if {[dict get $line kind] eq "reroute" || [llength [dict get $line anchors]]} {
            if {![dict exists $routed nets $name]} {
                fail "net $name is missing from the routed layout"
            }
            set new [lmap routed_line [lindex [split_entry [dict get $routed nets $name]] 1] {as_new $routed_line}]
            if {![llength $new]} {
                fail "net $name was not routed"
            }
        }
        set old_vias [lmap kept_line $kept {via_key $kept_line}]
        set unique {}
        foreach new_line $new {
            set key [via_key $new_line]
            if {$key ne "" && $key in $old_vias} {
                lassign $key x y cut
                puts [format "  %s: dropped the new %s cut at (%.3f, %.3f), which the old wire has" $name $cut \
                    [microns $x] [microns $y]]
                continue
            }
            lappend unique $new_line
        }
        set added_lines [concat $added_lines $unique]
        set wire [concat $kept $unique]
        set head [lreplace $head end end [strip_end [lindex $head end]]]
        if {[llength $wire]} {
            set wire [lreplace $wire 0 0 [regsub {^      NEW } [lindex $wire 0] {      + ROUTED }]]
            set wire [lreplace $wire end end "[lindex $wire end] ;"]
        } else {
            set head [lreplace $head end end "[lindex $head end] ;"]
        }
        dict set nets $name [join [concat $head $wire] \n]
    }

    # Write the spliced DEF
    set spliced $metal_dir/spliced.def
    write_def_text $patched $nets $spliced
    puts "spliced [dict size $plan] nets into $spliced ([elapsed])"

    # Save the layout
    read_def $spliced
    set block [ord::get_db_block]
    write_db $metal_dir/final.odb
    write_def $metal_dir/final.def
    set final [read_def_text $metal_dir/final.def]
    if {[dict get $final nets] ne $nets} {
        fail "the saved DEF differs from the spliced one in its nets"
    }
    puts "saved $metal_dir/final.odb and $metal_dir/final.def ([elapsed])"

    # Compare the cells with the base
    # Fill and decap are cells too, so every line of COMPONENTS must stand
    # as it was.
    proc components {def} {
        set cells [dict create]
        foreach line [dict get $def section:COMPONENTS] {
            if {[regexp {^    - (\S+) (\S+) (.*)$} $line -> name master rest]} {
                dict set cells $name [list $master $rest]
            }
        }
        return $cells
    }
    set before [components $base]
    set after [components $final]
    set count_added 0
    set count_removed 0
    set count_resized 0
    set count_moved 0
    dict for {name cell} $after {
        if {![dict exists $before $name]} {
            incr count_added
            continue
        }
        lassign [dict get $before $name] old_master old_rest
        lassign $cell master rest
        if {$master ne $old_master} {
            incr count_resized
        }
        if {$rest ne $old_rest} {
            incr count_moved
        }
    }
    dict for {name cell} $before {
        if {![dict exists $after $name]} {
            incr count_removed
        }
    }
    puts "cells added $count_added, removed $count_removed, resized $count_resized, moved $count_moved\
        ([dict size $after] cells, fill and decap included)"

    # Compare the other sections and every held net with the base
    set sections_changed {}
    if {[dict get $base head] ne [dict get $final head]} {
        lappend sections_changed header
    }
    foreach section [dict get $base order] {
        if {$section eq "NETS"} continue
        if {![dict exists $final section:$section] || [dict get $base section:$section] ne [dict get $final section:$section]} {
            lappend sections_changed $section
        }
    }
    set held_changed {}
    dict for {name entry} [dict get $base nets] {
        if {[dict exists $plan $name]} continue
        if {![dict exists $final nets $name] || [dict get $final nets $name] ne $entry} {
            lappend held_changed $name
        }
    }
    set new_nets [expr {[dict size [dict get $final nets]] - [dict size [dict get $base nets]]}]
    puts "nets rerouted [dict size $plan] ($new_nets new), held nets changed [llength $held_changed],\
        sections changed: [expr {[llength $sections_changed] ? [join $sections_changed {, }] : {none}}]"

    # Check that each changed net joins all its terminals
    set open_nets {}
    dict for {name line} $plan {
        if {[dict get $line kind] eq "clear"} continue
        set routing [lindex [split_entry [dict get $final nets $name]] 1]
        set left [unjoined_terminals $routing [with_boxes [terminals [$block findNet $name]]]]
        if {[llength $left]} {
            lappend open_nets "$name ([join [lmap term $left {join $term /}] {, }])"
        }
    }
    puts "changed nets that leave terminals unjoined: [llength $open_nets]"

    # Tell which layers the change touched
    proc layers_of {lines} {
        set layers {}
        foreach line $lines {
            foreach box [line_boxes $line] {
                lappend layers [lindex $box 0]
            }
        }
        lsort -unique $layers
    }
    set added_layers [layers_of $added_lines]
    set removed_layers [layers_of $removed_lines]
    set touched [lsort -unique [concat $added_layers $removed_layers]]
    set top_level [routing_level [$tech findLayer $top_layer]]
    set above {}
    foreach name $touched {
        if {[routing_level [$tech findLayer $name]] > $top_level} {
            lappend above $name
        }
    }
    puts "layers with new wires: [join $added_layers {, }]; with wires taken off: [join $removed_layers {, }]"

    # Check the routing
    drt::check_drc -output_file $reports/final_drc.rpt
    set violations [marker_count $reports/final_drc.rpt]
    set antennas [check_antennas -report_file $reports/antenna_final.txt]
    puts "final router violations $violations, antenna violations $antennas"

    set failures {}
    if {$count_added || $count_removed || $count_resized || $count_moved} {
        lappend failures "cells added $count_added, removed $count_removed, resized $count_resized, moved $count_moved"
    }
    if {[llength $open_nets]} {
        lappend failures "open nets: [join [lrange $open_nets 0 9] {; }]"
    }
    if {[llength $held_changed]} {
        lappend failures "[llength $held_changed] held nets changed: [join [lrange $held_changed 0 9] {, }]"
    }
    if {[llength $sections_changed]} {
        lappend failures "sections changed: [join $sections_changed {, }]"
    }
    if {[llength $above]} {
        lappend failures "the change touched [join $above {, }] above $top_layer"
    }
    if {$violations > 0 || $antennas > 0} {
        lappend failures "$violations router violations and $antennas antenna violations"
    }
    if {[llength $failures]} {
        fail "the metal layout fails: [join $failures {; }]"
    }
    puts "metal layout passed ([elapsed])"
}

timing {
    # Time the metal layout on extracted wires
    set flow_dir $metal_dir
    load_corners final
    load_built_timing
    set plan [read_plan]
    extract_wires $metal_dir/final.spef
    corner_summary "metal final"
    report_checks -path_delay max -scene slow -group_path_count 20 -digits 3 > $reports/final_setup.txt
    report_checks -path_delay min -scene fast -group_path_count 20 -digits 3 > $reports/final_hold.txt
    set changed {}
    dict for {name line} $plan {
        if {[dict get $line kind] ne "clear"} {
            lappend changed [get_nets [string map {\\ {}} $name]]
        }
    }
    if {![llength $changed]} {
        puts "every changed net was left without wire, so no path runs through one"
    }
    foreach side {max min} scene {slow fast} file {changed_setup changed_hold} {
        if {![llength $changed]} break
        report_checks -path_delay $side -scene $scene -through $changed -group_path_count 20 -digits 3 \
            > $reports/$file.txt
        set paths [find_timing_paths -path_delay $side -scenes $scene -through $changed -sort_by_slack -group_path_count 1]
        if {![llength $paths]} {
            fail "no $side path through the changed nets at $scene"
        }
        puts [format "worst %s slack through the changed nets at %s %.3f ns (%s)" $side $scene \
            [get_property [lindex $paths 0] slack] $reports/$file.txt]
    }
}

default {
    fail "unknown step $step"
}
}
