# Isar-Demod metal-only edits

# Each edit binds cells and nets by query, checks what it found, and then
# reconnects pins. Names bound by cell and net hold for the whole list.
#
#   cell NAME register RTL_NAME              the register of an RTL name
#   cell NAME driver NET [-master PATTERN]   the cell that drives a net
#   cell NAME load NET [-pin PIN] [-master PATTERN]
#                                            the one cell that reads a net
#   cell NAME spare REGION MASTER [-name INSTANCE]
#                                            a free spare of a cluster, or
#                                            the unused one of that name
#   net NAME                                 a new net
#   connect CELL PIN NET                     a pin onto a net, off its old one
#   disconnect CELL PIN
#   expect NET reaches PORT ...              through buffers, to every port
#   expect NET is NET                        both on one net
#   expect NET unloaded                      no gate input on the net
#
# A NET is {port NAME}, {pin CELL PIN}, {net NAME} or {tie REGION low|high}.

# Abort of a payload that has just begun (DR39)
# In each lane a spare multiplexer takes the place of frames_done at input
# A1 of the lane controller's abort gate. It passes frames_done (A0) but
# for the cycle after a begin (S on payload_begin), in which it gives the
# cluster's low tie (A1). Each lane takes the multiplexer that the
# placement trial chose, by name, because the spare query's pin test fails
# both multiplexers of select_4 at A1, where the low tie that the edit puts
# on that pin runs. Lane 0 is the exception: A1 of spare_select_1_12 has no
# clear landing even on the low tie, so the lane takes spare_select_1_13,
# 20 um farther from its gate.

edit lane_0_abort {
    cell done_0 register {g_lane[0].u_lane.u_ctrl.frames_done}
    cell begin_0 register {g_lane[0].u_lane.u_ctrl.payload_begin}
    cell gate_0 load {pin done_0 Q} -pin A1 -master sky130_fd_sc_hd__o221ai_1
    cell mux_0 spare select_1 sky130_fd_sc_hd__mux2_2 -name spare_select_1_13
    net abort_held_0
    connect mux_0 A0 {pin done_0 Q}
    connect mux_0 S {pin begin_0 Q}
    connect mux_0 A1 {tie select_1 low}
    connect gate_0 A1 {net abort_held_0}
    connect mux_0 X {net abort_held_0}
    expect {pin gate_0 A1} is {pin mux_0 X}
}

edit lane_1_abort {
    cell done_1 register {g_lane[1].u_lane.u_ctrl.frames_done}
    cell begin_1 register {g_lane[1].u_lane.u_ctrl.payload_begin}
    cell gate_1 load {pin done_1 Q} -pin A1 -master sky130_fd_sc_hd__o221ai_1
    cell mux_1 spare select_2 sky130_fd_sc_hd__mux2_2 -name spare_select_2_12
    net abort_held_1
    connect mux_1 A0 {pin done_1 Q}
    connect mux_1 S {pin begin_1 Q}
    connect mux_1 A1 {tie select_2 low}
    connect gate_1 A1 {net abort_held_1}
    connect mux_1 X {net abort_held_1}
    expect {pin gate_1 A1} is {pin mux_1 X}
}

edit lane_2_abort {
    cell done_2 register {g_lane[2].u_lane.u_ctrl.frames_done}
    cell begin_2 register {g_lane[2].u_lane.u_ctrl.payload_begin}
    cell gate_2 load {pin done_2 Q} -pin A1 -master sky130_fd_sc_hd__o221ai_1
    cell mux_2 spare control sky130_fd_sc_hd__mux2_2 -name spare_control_12
    net abort_held_2
    connect mux_2 A0 {pin done_2 Q}
    connect mux_2 S {pin begin_2 Q}
    connect mux_2 A1 {tie control low}
    connect gate_2 A1 {net abort_held_2}
    connect mux_2 X {net abort_held_2}
    expect {pin gate_2 A1} is {pin mux_2 X}
}

edit lane_3_abort {
    # Take payload_begin from the buffer beside its register, which stands
    # nearer the spare
    cell done_3 register {g_lane[3].u_lane.u_ctrl.frames_done}
    cell begin_3 register {g_lane[3].u_lane.u_ctrl.payload_begin}
    cell gate_3 load {pin done_3 Q} -pin A1 -master sky130_fd_sc_hd__o221ai_1
    cell mux_3 spare select_3 sky130_fd_sc_hd__mux2_2 -name spare_select_3_12
    cell begin_copy_3 load {pin begin_3 Q} -master sky130_fd_sc_hd__buf_2
    net abort_held_3
    connect mux_3 A0 {pin done_3 Q}
    connect mux_3 S {pin begin_copy_3 X}
    connect mux_3 A1 {tie select_3 low}
    connect gate_3 A1 {net abort_held_3}
    connect mux_3 X {net abort_held_3}
    expect {pin gate_3 A1} is {pin mux_3 X}
}

edit lane_4_abort {
    cell done_4 register {g_lane[4].u_lane.u_ctrl.frames_done}
    cell begin_4 register {g_lane[4].u_lane.u_ctrl.payload_begin}
    cell gate_4 load {pin done_4 Q} -pin A1 -master sky130_fd_sc_hd__o221ai_1
    cell mux_4 spare select_4 sky130_fd_sc_hd__mux2_2 -name spare_select_4_13
    net abort_held_4
    connect mux_4 A0 {pin done_4 Q}
    connect mux_4 S {pin begin_4 Q}
    connect mux_4 A1 {tie select_4 low}
    connect gate_4 A1 {net abort_held_4}
    connect mux_4 X {net abort_held_4}
    expect {pin gate_4 A1} is {pin mux_4 X}
}

edit lane_5_abort {
    cell done_5 register {g_lane[5].u_lane.u_ctrl.frames_done}
    cell begin_5 register {g_lane[5].u_lane.u_ctrl.payload_begin}
    cell gate_5 load {pin done_5 Q} -pin A1 -master sky130_fd_sc_hd__o221ai_1
    cell mux_5 spare select_5 sky130_fd_sc_hd__mux2_2 -name spare_select_5_12
    net abort_held_5
    connect mux_5 A0 {pin done_5 Q}
    connect mux_5 S {pin begin_5 Q}
    connect mux_5 A1 {tie select_5 low}
    connect gate_5 A1 {net abort_held_5}
    connect mux_5 X {net abort_held_5}
    expect {pin gate_5 A1} is {pin mux_5 X}
}
