# Isar-Demod metal revision edits

# Each edit binds cells and nets by query, checks what it found, and then
# reconnects pins. Names bound by cell and net hold for the whole list.
#
#   cell NAME register RTL_NAME              the register of an RTL name
#   cell NAME driver NET [-master PATTERN]   the cell that drives a net
#   cell NAME load NET [-pin PIN] [-master PATTERN]
#                                            the one cell that reads a net
#   cell NAME spare REGION MASTER            a free spare of a cluster
#   net NAME                                 a new net
#   connect CELL PIN NET                     a pin onto a net, off its old one
#   disconnect CELL PIN
#   expect NET reaches PORT ...              through buffers, to every port
#   expect NET is NET                        both on one net
#   expect NET unloaded                      no gate input on the net
#
# A NET is {port NAME}, {pin CELL PIN}, {net NAME} or {tie REGION low|high}.

# Read ID with bit 27 set (0x1DAD0100 + LANES)
# The buffer of s_axil_rdata[27] takes the bit 26 read response, which is
# 1 only in a read of ID, and leaves its tie cell unloaded.
edit id_bit_27 {
    cell buffer driver {port s_axil_rdata[27]} -master sky130_fd_sc_hd__clkbuf_*
    cell tie driver {pin buffer A} -master sky130_fd_sc_hd__conb_1
    expect {pin buffer A} is {pin tie LO}
    cell response register u_regs.u_front.s_axil_rdata[26]
    expect {pin response Q} reaches s_axil_rdata[26] s_axil_rdata[28]
    connect buffer A {pin response Q}
    expect {pin tie LO} unloaded
}
