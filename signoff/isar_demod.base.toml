# Isar-Demod sign-off, base revision

design = "design.json"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[6]"]
reason = """HYP_CTRL[6:4] is reserved in the base revision, so write data bit 6
is not stored."""

# Clock gate check
# The check watches every clock gate cell from inside, which the design's
# own bench may not do, so it runs as a second bench of the same top: each
# gated clock must run exactly when its enable was high, and the gates of a
# lane that has had no sample since the core reset must stay closed.
[[extra_bench]]
top = "isar_demod_tb"
files = ["tb/isar_demod_tb.sv", "tb/isar_gate_check.sv"]
timescale = "1ns/1ps"
plusargs = [
    "+test=workload", "+test=dqpsk", "+test=wrap", "+test=leak", "+test=resets",
    "+test=lanes", "+test=ready", "+test=stall", "+test=mixed", "+test=counters",
    "+test=credits",
]
