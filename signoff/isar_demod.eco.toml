# Isar-Demod sign-off, hysteresis ECO revision
# Run with -D rev=eco -D flow=build/eco. make eco-src writes the patched
# copy of the sources that the design file names.

design = "build/eco/src/design.json"

[vars]
base = "build/flow"

# The ECO layout is flow/eco.tcl on the base layout, which keeps the
# macros, pins, power grid and clock tree.
[frozen]
start = "$base/final.def"
keep = ["pins", "outline", "clock_tree", "ports", "placement"]
except = [
    "u_regs.margin[*]$_DFFE_PP_", "u_regs.data_q[6]$_DFFE_PP_",
    "u_regs.u_front.u_w.main_data_q[7]$_DFFE_PP_", "u_regs.u_front.u_w.spare_data_q[7]$_DFFE_PP_",
]
reason = """The ECO's six new registers, the three margin bits of HYP_CTRL and
write data bit 6 through the AXI4-Lite skid buffer and into the core
domain, join existing leaf nets of the tree. Its buffers and wires are
unchanged."""

# Clock gate check
# The check watches every clock gate cell from inside, which the design's
# own bench may not do, so it runs as a second bench of the same top: each
# gated clock must run exactly when its enable was high, and the gates of a
# lane that has had no sample since the core reset must stay closed.
[[extra_bench]]
top = "isar_demod_tb"
files = ["build/eco/src/tb/isar_demod_tb.sv", "build/eco/src/tb/isar_gate_check.sv"]
timescale = "1ns/1ps"
plusargs = [
    "+test=workload +cases=build/eco/src/tests/cases",
    "+test=dqpsk +cases=build/eco/src/tests/cases",
    "+test=wrap +cases=build/eco/src/tests/cases",
    "+test=leak +cases=build/eco/src/tests/cases",
    "+test=resets +cases=build/eco/src/tests/cases",
    "+test=lanes +cases=build/eco/src/tests/cases",
    "+test=ready +cases=build/eco/src/tests/cases",
    "+test=stall +cases=build/eco/src/tests/cases",
    "+test=mixed +cases=build/eco/src/tests/cases",
    "+test=counters +cases=build/eco/src/tests/cases",
    "+test=credits +cases=build/eco/src/tests/cases",
    "+test=margin +cases=build/eco/src/tests/cases",
]
