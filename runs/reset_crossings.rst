Reset crossings and the divided clock
=====================================

The crossing check of sign-off was run on the placed layout once the
configuration listed both asynchronous resets. Each reset has an entry of
scheme ``reset`` in functional mode. A first draft also had one entry of
scheme ``other`` in shift mode that named both resets.

::

    FAIL  crossings    3 of 5 items passed, 36 s
      fail unlisted/func: 187 crossings with no [[crossing]] entry: u_regs.ack_q (clk)
           to u_regs.u_front.u_w.spare_valid_q (axil_clk), ...
      fail other/rst_n: axil_rst_n: matches no crossing that an earlier entry has not taken
      note: if axil_clk and clk keep a fixed phase, say so: related_clocks = [["axil_clk", "clk"]]

Cause
-----

The 187 crossings are the hand-off between the core and the AXI4-Lite
register front end. ``axil_clk`` is divided from ``clk`` by the chip's
clock controller with the rising edges aligned, so these are single-cycle
paths that the constraints time. The check took the two clocks as
unrelated because the configuration did not say otherwise.

In shift mode ``scan_mode`` bypasses every synchronizer. ``rst_n`` then
reaches the asynchronous clears of the lanes, demultiplexer and packer.
``axil_rst_n`` reaches only the register file and the front end, which are
cleared synchronously, and the shift constraints time it as a synchronous
input. So no crossing exists for it in shift mode.

Fix
---

The configuration declares ``related_clocks = [["axil_clk", "clk"]]``, and
the shift-mode entry names ``rst_n`` alone.

=========================  ===========  ===========
figure                     first draft  fixed
=========================  ===========  ===========
unlisted crossings         187          0
crossing items failing     2            0
=========================  ===========  ===========

Unchecked
---------

Shift mode only shifts the chains and is not searched by the check, so its
entry is taken on its reason and is not verified. The same run failed the
structure check with 6 constant outputs and 44 unread inputs of the
AXI4-Lite port, which need ``[[allow]]`` entries with their reasons.
