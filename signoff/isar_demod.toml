include = ["signoff/isar_demod.limits.toml", "signoff/isar_demod.$rev.toml"]
name = "isar_demod-$rev"

# axil_clk is divided from clk by the chip's clock controller, with both
# rising edges aligned, so every transfer between them is timed.
related_clocks = [["axil_clk", "clk"]]

# The revision's own file holds its design, its unread inputs and, for the
# ECO, what it keeps of the base layout.
[vars]
rev = "base"
flow = "build/flow"

# Quiet models with the kit's timing: inputs registered on the rising edge,
# write and read on the falling edge, read data 3 ns after it. The LEF
# copies of the flow give each input an antenna gate area.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "$flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "$flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# Flow results
# A trial layout in another folder is judged with -D flow=FOLDER.
[files]
synth = "$flow/synth/isar_demod.v"
def = "$flow/final.def"
gds = "$flow/isar_demod.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM pin limits
[[timing.macro_pin]]
name = [
    "g_lane[*].u_lane.u_buffer.u_sram.u_macro/addr0[*]",
    "g_lane[*].u_lane.u_buffer.u_sram.u_macro/addr1[*]",
    "g_lane[*].u_lane.u_buffer.u_sram.u_macro/wmask0[*]",
    "g_lane[*].u_lane.u_select.u_sram.u_macro/addr0[*]",
    "g_lane[*].u_lane.u_select.u_sram.u_macro/addr1[*]",
    "g_lane[*].u_lane.u_select.u_sram.u_macro/wmask0[*]",
]
reason = """The SRAM views give the address and write-mask pins a 0.04 ns input
transition limit that no cell of the kit meets through a wire, and their
delay tables end at 0.04 ns. These pins are held to the constraints' 1.5 ns
limit instead. The port 1 address pins are tied to zero."""

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = """The flops are swapped for their scan twins after the floorplan and
the 16 chains are stitched after global placement, so the synthesized
netlist has neither. The RTL ties scan_out low and leaves scan_in unread."""

# Constant outputs and unread inputs of the register interface
[[allow]]
what = "constant_output"
names = ["s_axil_rdata[27]", "s_axil_rdata[29]", "s_axil_rdata[30]", "s_axil_rdata[31]"]
reason = """No register has these read data bits. ID (0x15AD0106) has them at
zero and every other register ends at bit 25 or below, so they are tied low."""

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = """Every response is OKAY (0) or SLVERR (2), so bit 0 of BRESP and RRESP
is tied low."""

[[allow]]
what = "unread_input"
names = ["s_axil_awprot", "s_axil_arprot"]
reason = """The interface specification ignores the protection attributes."""

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = """Only aligned 32-bit accesses are meaningful, and address bits [1:0] are
ignored by the interface specification."""

[[allow]]
what = "unread_input"
names = [
    "s_axil_wdata[7]", "s_axil_wdata[8]", "s_axil_wdata[9]",
    "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]",
    "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]",
    "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]",
    "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]",
    "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]",
    "s_axil_wdata[30]", "s_axil_wdata[31]",
]
reason = """The widest writable field ends at bit 6 (the margin of HYP_CTRL in the
ECO revision, LANE_EN [5:0] in the base), and a write clears a counter
whatever its data, so write data above bit 6 is never stored."""

[[allow]]
what = "unread_input"
names = ["s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = """Every writable field lies in byte 0, so only WSTRB[0] gates a write, and
a counter is cleared by any write to it."""

[[allow]]
what = "unread_input"
names = ["s_axis_smp_tdata[27]", "s_axis_smp_tdata[28]", "s_axis_smp_tdata[29]",
         "s_axis_smp_tdata[30]", "s_axis_smp_tdata[31]"]
reason = """Bits [31:27] of the sample word are reserved and ignored."""

# Reset crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = """Asynchronous core reset from the chip. It reaches the flops only
through two-flop synchronizers in clk and in axil_clk."""

[[crossing]]
scheme = "reset"
from = ["axil_rst_n"]
modes = ["func"]
reason = """Asynchronous AXI4-Lite reset from the chip. It reaches the flops
only through two-flop synchronizers in axil_clk and in clk."""

[[crossing]]
scheme = "other"
from = ["rst_n", "axil_rst_n"]
modes = ["shift"]
reason = """scan_mode passes both resets around their synchronizers. rst_n
reaches the asynchronous clears of the lanes, demultiplexer and packer, and
both reach those of the AXI4-Lite readies, axil_rst_n also those of the
response valids. The tester holds both released for the whole shift."""

# Supply feeds at both ends of every met5 strap
[power]
sources.VPWR = [
    ["met5", 1.6, 22.5], ["met5", 4390.40, 22.5],
    ["met5", 1.6, 112.5], ["met5", 4390.40, 112.5],
    ["met5", 1.6, 202.5], ["met5", 4390.40, 202.5],
    ["met5", 1.6, 292.5], ["met5", 4390.40, 292.5],
    ["met5", 1.6, 382.5], ["met5", 4390.40, 382.5],
    ["met5", 1.6, 472.5], ["met5", 4390.40, 472.5],
    ["met5", 1.6, 562.5], ["met5", 4390.40, 562.5],
    ["met5", 1.6, 652.5], ["met5", 4390.40, 652.5],
    ["met5", 1.6, 742.5], ["met5", 4390.40, 742.5],
    ["met5", 1.6, 832.5], ["met5", 4390.40, 832.5],
    ["met5", 1.6, 922.5], ["met5", 4390.40, 922.5],
    ["met5", 1.6, 1012.5], ["met5", 4390.40, 1012.5],
]
sources.VGND = [
    ["met5", 1.6, 67.5], ["met5", 4390.40, 67.5],
    ["met5", 1.6, 157.5], ["met5", 4390.40, 157.5],
    ["met5", 1.6, 247.5], ["met5", 4390.40, 247.5],
    ["met5", 1.6, 337.5], ["met5", 4390.40, 337.5],
    ["met5", 1.6, 427.5], ["met5", 4390.40, 427.5],
    ["met5", 1.6, 517.5], ["met5", 4390.40, 517.5],
    ["met5", 1.6, 607.5], ["met5", 4390.40, 607.5],
    ["met5", 1.6, 697.5], ["met5", 4390.40, 697.5],
    ["met5", 1.6, 787.5], ["met5", 4390.40, 787.5],
    ["met5", 1.6, 877.5], ["met5", 4390.40, 877.5],
    ["met5", 1.6, 967.5], ["met5", 4390.40, 967.5],
    ["met5", 1.6, 1057.5], ["met5", 4390.40, 1057.5],
]
