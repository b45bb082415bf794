# Isar-Demod metal trial edits, long wires spaced

source flow/metal_edits.tcl

# Space the long wires of lanes 0 and 2
# Their register outputs carry 480 to 750 um of new wire to the spares, and
# on extracted wires broke the slew and load limits of three of them.
edit lane_0_spacing {
    space {pin done_0 Q}
    space {pin begin_0 Q}
}

edit lane_2_spacing {
    space {pin done_2 Q}
    space {pin begin_2 Q}
}
