Isar-Demod interface
====================

This document specifies what you see at the ports and registers of
``isar_demod``. The function behind them is in the design specification
(*Isar-Demod design specification*). ``LANES`` is the number of lanes, 6 as
built.

Ports
-----

==========================  ====  =====  ==========  ===================================================
port                        dir   width  clock       function
==========================  ====  =====  ==========  ===================================================
``clk``                     in    1                  core clock, 105 MHz
``axil_clk``                in    1                  AXI4-Lite clock, ``clk`` divided by 2, rising edges aligned
``rst_n``                   in    1      async       core reset, active low
``axil_rst_n``              in    1      async       AXI4-Lite reset, active low
``s_axis_smp_tdata``        in    32     clk         sample word
``s_axis_smp_tvalid``       in    1      clk         sample valid
``s_axis_smp_tready``       out   1      clk         sample ready
``s_axis_smp_tdest``        in    3      clk         lane of the sample
``m_axis_dec_tdata``        out   8      clk         decision byte
``m_axis_dec_tvalid``       out   1      clk         byte valid
``m_axis_dec_tready``       in    1      clk         byte ready
``m_axis_dec_tdest``        out   3      clk         lane of the byte
``m_axis_dec_tlast``        out   1      clk         last byte of a packet
``m_axis_dec_tuser``        out   1      clk         packet aborted, valid with TLAST
``s_axil_awaddr``           in    12     axil_clk    write address
``s_axil_awprot``           in    3      axil_clk    write protection, ignored
``s_axil_awvalid``          in    1      axil_clk
``s_axil_awready``          out   1      axil_clk
``s_axil_wdata``            in    32     axil_clk
``s_axil_wstrb``            in    4      axil_clk    byte enables
``s_axil_wvalid``           in    1      axil_clk
``s_axil_wready``           out   1      axil_clk
``s_axil_bresp``            out   2      axil_clk    OKAY (0) or SLVERR (2)
``s_axil_bvalid``           out   1      axil_clk
``s_axil_bready``           in    1      axil_clk
``s_axil_araddr``           in    12     axil_clk    read address
``s_axil_arprot``           in    3      axil_clk    read protection, ignored
``s_axil_arvalid``          in    1      axil_clk
``s_axil_arready``          out   1      axil_clk
``s_axil_rdata``            out   32     axil_clk
``s_axil_rresp``            out   2      axil_clk    OKAY (0) or SLVERR (2)
``s_axil_rvalid``           out   1      axil_clk
``s_axil_rready``           in    1      axil_clk
``scan_en``                 in    1                  scan shift enable, 0 in functional mode
``scan_mode``               in    1                  scan mode, bypasses the reset synchronizers
``scan_in``                 in    16                 scan chain inputs, chain 15 in ``axil_clk``
``scan_out``                out   16                 scan chain outputs, tied low until scan insertion
==========================  ====  =====  ==========  ===================================================

Every output comes from a register. The exceptions are
``s_axil_rdata[31:29]``, ``s_axil_rdata[27]``, ``s_axil_bresp[0]`` and
``s_axil_rresp[0]``, which are zero in every response and tied low, with no
register behind them, and ``scan_out``, which is tied low in the RTL and
driven by the last flip-flop of its chain once the chains are stitched. Each incoming ready (``m_axis_dec_tready``,
``s_axil_bready``, ``s_axil_rready``) drives only the load enable of its
output register. Incoming valid and data of the AXI4-Lite channels land in
two-entry skid buffers, so each outgoing ready comes from a flip-flop. The
sample stream's ready depends only on the core reset, so its beats land in a
plain input register. No port accepts a transfer while the logic behind it is
in reset.

Sample stream
-------------

The sample stream is an AXI4-Stream slave. Each beat is one sample of the
lane given by TDEST, in the format of the design specification, *Sample
word*. ``s_axis_smp_tready`` is high whenever the core is out of reset: the
stream never stalls on a lane. A beat is taken when TVALID and TREADY are both
high at a rising edge of ``clk``.

============================================  ======================================================
case                                          outcome
============================================  ======================================================
TDEST names an enabled lane                   the sample enters the lane's write FIFO
TDEST names a disabled lane                   dropped, counted in that lane's ``DROPS``
TDEST is ``LANES`` or more                    dropped, counted in ``BAD_DEST``
the lane's write FIFO or ring is full         dropped, counted in the lane's ``DROPS``
a sample of a payload in progress dropped     the payload is aborted (see *Decision stream*)
a start flag before the end flag of the       the payload in progress is aborted, and the new one
payload in progress                           is in progress from this flag, also while the
                                              aborted one's end entry waits
a start flag after an end flag, lane busy     waits, its payload begins when the lane is idle
a start flag while another one waits          passed over, its payload gives no packet
a start flag in the first ten samples after   ignored
reset or after the lane is enabled
a start flag on a dropped sample              starts nothing
a sample dropped or the lane disabled while   the waiting payload is aborted and gives an aborted
a start waits                                 packet of its own. A disable aborts the payload in
                                              progress as well, a drop only while that payload's
                                              frames still run
============================================  ======================================================

Only one start can wait, so you must not send a start flag while another one
waits. With the decision stream flowing, send each start flag at least 64
samples after the end flag of the payload two before it, when that payload
did not wait itself and made at most one net step of its hypothesis from 7
to 0, and 4 samples later for each further net step. A payload that waited
finishes later by as long as it waited (see the design specification, *Idle
and abort*). A start flag that breaks this rule can reach the lane in the
cycle in which the waiting payload begins, and its outcome is then not
specified.

The write FIFO drains into the ring one sample every other cycle, from the
cycle after a beat arrives. A lane between payloads, with an empty FIFO,
therefore keeps the first seven beats of a back-to-back burst and every other
beat after them (a burst of 12 loses beats 8, 10 and 12). During a payload a
ring read can hold back one write, so one more beat of a burst can be lost.
The channelizer interleaves channels, so a lane normally sees a beat every 26
cycles.

Decision stream
---------------

The decision stream is an AXI4-Stream master. Each byte carries the decided
bits of one lane (TDEST), first bit in bit 0. A packet is the decisions of one
payload and ends with one TLAST byte. TUSER is set on the TLAST byte of an
aborted packet and is zero on every other byte.

=============================================  ====================================================
case                                           outcome
=============================================  ====================================================
TREADY low                                     TVALID, TDATA, TDEST, TLAST and TUSER hold
TREADY drops mid-packet                        the packet pauses; nothing is lost or repeated
TREADY low for long                            each lane's decision FIFO fills, its frames wait
                                               and its samples collect in the ring
TREADY low for more than 120 symbol periods    a lane in a payload may fill its ring, drop a
                                               sample and abort the payload
payload aborted                                the packet ends with TLAST and TUSER
payload aborted before any decision            one zero byte with TLAST and TUSER
=============================================  ====================================================

The bits of a packet fill each byte from bit 0, and the last byte is
padded with zeros above its last bit.

Bytes of one lane keep their order. Bytes of different lanes interleave in
round-robin order, and you must not rely on that order.

Control interface
-----------------

The control interface is an AXI4-Lite slave with a 12-bit byte address. Only
aligned 32-bit accesses are meaningful: address bits [1:0] are ignored.
``WSTRB`` enables each byte of a write. Reads and writes of addresses that no
register uses complete with OKAY, reads return zero and writes do nothing.
Reserved bits read as zero and ignore writes.

Each access is handed to the core domain, where the register file lives, and
its response comes back to the ``axil_clk`` domain. The interface takes one
access at a time.

=============================================  ====================================================
case                                           outcome
=============================================  ====================================================
write and read presented in one cycle          the write is performed first, so a read of the same
                                               register returns the new value
a write with address and data, and a read,     the write is performed first, also when the read
both waiting                                   came earlier, so reads wait while complete writes
                                               keep arriving
a write that lacks its data, and a read        the read is performed first; you must not rely on
                                               the order of a read and a write that are not
                                               presented together
``AWVALID`` before ``WVALID`` or the reverse   the write waits for both, in either order
``BREADY`` or ``RREADY`` low                   the response holds; each channel still takes up to
                                               two beats into its skid buffer, and those accesses
                                               are performed in order once the response is taken
a write to a counter                           clears it, whatever its data and ``WSTRB``
a write to a read-only register                completes with OKAY and changes nothing
a write clears a counter in the cycle          the write wins and the event is not counted
that the counter counts
an access cut off by ``rst_n``                 answered with SLVERR, read data zero
either reset asserted                          ``AWREADY``, ``WREADY`` and ``ARREADY`` low until
                                               both are released
=============================================  ====================================================

Registers
---------

Counters are 16-bit, saturate at 0xFFFF, and are cleared by any write to
them. All registers reset to the values given.

=======================  ========  =======  =====  ==============================================
register                 address   bits     reset  function
=======================  ========  =======  =====  ==============================================
``ID``                   0x000     [31:0]          0x15AD0100 + LANES, read only
``LANE_EN``              0x004     [5:0]    0      lane enables, bit l for lane l
``HYP_CTRL``             0x008     [2:0]    3      leak L of the metric average, 0 to 7
                                   [6:4]    0      reserved, read as zero
``LANE_BUSY``            0x00C     [5:0]    0      read only, bit l is set while lane l is in a
                                                   payload
``BAD_DEST``             0x010     [15:0]   0      samples with TDEST of ``LANES`` or more
``DROPS`` of lane l      0x100     [15:0]   0      samples dropped for lane l
                         + 0x10 l
``PACKETS`` of lane l    0x104     [15:0]   0      packets ended with TLAST by lane l, aborted
                         + 0x10 l                  ones included
``ABORTS`` of lane l     0x108     [15:0]   0      packets aborted in lane l
                         + 0x10 l
``STATUS`` of lane l     0x10C     [2:0]    4      read only, current hypothesis
                         + 0x10 l  [25:16]  0      read only, reference phase of the last release
=======================  ========  =======  =====  ==============================================

Bits of ``LANE_EN`` and ``LANE_BUSY`` above ``LANES - 1`` are reserved.
Clearing a bit of ``LANE_EN`` aborts the lane's payload in progress and
clears the lane. A change of ``HYP_CTRL`` takes effect from the next slot
that starts.

The hypothesis in ``STATUS`` returns to 4 at the start of each payload. A
disable, and a waiting payload that is aborted before it begins, leave
``STATUS`` as it is. ``PACKETS`` and ``ABORTS`` count, and
the lane's ``LANE_BUSY`` bit falls, when the lane ends the packet, which
can be well before its TLAST byte leaves the port while TREADY is low. A
core reset in between loses that byte.

Resets
------

Each reset must be held low for at least eight ``axil_clk`` cycles.

==================  =====================================================
reset alone         what you see
==================  =====================================================
``rst_n``           lanes, counters and registers return to their reset
                    values, the decision stream drops TVALID, a packet in
                    progress is lost without TLAST, and an access in flight
                    ends with SLVERR
``axil_rst_n``      the control interface drops its valid and ready
                    outputs, an access in flight is lost without response
                    (a write cut off this way may or may not take effect),
                    and the lanes and registers keep running
==================  =====================================================

Each reset acts on the ports as soon as it falls, and ``BVALID`` and
``RVALID`` are low while ``axil_rst_n`` is low. An access that you present
during a reset waits, and is taken and answered with OKAY after both resets
are released. You may present the first access in the first ``axil_clk``
cycle after the release. ``AWREADY``, ``WREADY`` and ``ARREADY`` rise at the
fourth rising edge of ``axil_clk`` after the release, so an access presented
at once is taken at the fifth, and ``s_axis_smp_tready`` rises at the third
rising edge of ``clk``.
