# Isar-Demod sign-off, base revision

design = "design.json"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[6]"]
reason = """HYP_CTRL[6:4] is reserved in the base revision, so write data bit 6
is not stored."""

# Clock gate and flush step checks
# Both checks watch the design from inside, which the design's own bench
# may not do, so they run as a second bench of the same top. Each gated
# clock must run exactly when its enable was high, and the gates of a lane
# that has had no sample since the core reset must stay closed. Each
# payload that completes without a step across the 7/0 boundary must make
# its flush steps and its last push as the specification's lane schedule
# gives. The mutant runs simulate a flattened netlist, in which no lane
# sequencer is left to watch, so the define lets the flush check report
# itself not run there instead of failing every run.
[[extra_bench]]
top = "isar_demod_tb"
files = ["tb/isar_demod_tb.sv", "tb/isar_gate_check.sv", "tb/isar_flush_check.sv"]
defines = ["FLUSH_CHECK_SKIP_NETLIST"]
timescale = "1ns/1ps"
plusargs = [
    "+test=workload", "+test=dqpsk", "+test=wrap", "+test=leak", "+test=resets",
    "+test=lanes", "+test=ready", "+test=stall", "+test=mixed", "+test=counters",
]
