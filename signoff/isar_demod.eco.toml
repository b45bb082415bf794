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
