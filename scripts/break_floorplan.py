#!/usr/bin/env python3
"""Bad copies of the good placed DEF for the floorplan check's self-test, written from it since a whole DEF is too large to keep."""

import argparse
import os
import re
import sys

from check_floorplan import Connections, read_def, read_settings, read_views

CASES = {}
SAMPLE_BUFFER = r"g_lane\[{}\].u_lane.u_buffer.u_sram.u_macro"
HYPOTHESIS = r"g_lane\[{}\].u_lane.u_select.u_sram.u_macro"
EXTRA_CELL = "sky130_fd_sc_hd__buf_16"


def case(function):
    CASES[function.__name__] = function
    return function


class DefText:
    """Lines of a DEF, with the statements of its sections found by name."""

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.lines = handle.readlines()
        self.statements = {}
        self.ends = {}
        section = None
        start = None
        for index, line in enumerate(self.lines):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS", "REGIONS", "BLOCKAGES", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                self.ends[section] = index
                section = None
                continue
            if words[0] == "-" and start is None:
                start = index
                self.statements[(section, words[1])] = start
            if line.rstrip().endswith(";"):
                start = None
        self.changed = False

    def statement(self, section, name):
        """Line numbers of a statement, from its first to its last."""
        first = self.statements[(section, name)]
        last = first
        while not self.lines[last].rstrip().endswith(";"):
            last += 1
        return first, last

    def text(self, section, name):
        first, last = self.statement(section, name)
        return "".join(self.lines[first:last + 1])

    def replace(self, section, name, text):
        first, last = self.statement(section, name)
        self.lines[first:last + 1] = [text] + [""] * (last - first)
        self.changed = True

    def edit(self, section, name, old, new):
        """Replace text that occurs exactly once in a statement."""
        text = self.text(section, name)
        if text.count(old) != 1:
            sys.exit(f"{self.path}: '{old}' is not found exactly once in {section} {name}")
        self.replace(section, name, text.replace(old, new))

    def first(self, section, pattern, contains):
        """Name of the first statement whose name matches and whose text contains a string."""
        for (where, name), _ in sorted(self.statements.items(), key=lambda item: item[1]):
            if where == section and re.fullmatch(pattern, name) and contains in self.text(section, name):
                return name
        sys.exit(f"{self.path}: no statement in {section} named like {pattern} holds '{contains}'")

    def drop(self, section, name):
        self.replace(section, name, "")

    def add(self, section, lines):
        end = self.ends[section]
        self.lines[end:end] = lines
        self.changed = True

    def move(self, name, dx, dy):
        """Move a component by a number of database units."""
        text = self.text("COMPONENTS", name)
        match = re.search(r"\( (-?\d+) (-?\d+) \)", text)
        self.edit("COMPONENTS", name, match.group(0),
                  f"( {int(match.group(1)) + dx} {int(match.group(2)) + dy} )")

    def disconnect(self, net, instance, pin):
        self.edit("NETS", net, f" ( {instance} {pin} )", "")

    def connect(self, net, instance, pin):
        self.edit("NETS", net, f"- {net} ", f"- {net} ( {instance} {pin} ) ")

    def write(self, path):
        with open(path, "w") as handle:
            handle.writelines(self.lines)


class Inputs:
    """The good inputs of the check, and the copies a case has changed."""

    def __init__(self, arguments):
        self.arguments = arguments
        self.placed = DefText(arguments.def_file)
        self.start_text = None
        self.config = open(arguments.config).read()
        self.signoff = open(arguments.signoff).read()
        self.config_changed = False
        self.signoff_changed = False
        self.design = None

    @property
    def start(self):
        if self.start_text is None:
            self.start_text = DefText(self.arguments.start)
        return self.start_text

    def chains(self):
        """Flops of every scan chain and the nets between them, from the good DEF."""
        if self.design is None:
            self.design = read_def(self.arguments.def_file)
            self.connections = Connections(self.design, read_views())
            count = int(read_settings(self.arguments.config)["scan_chains"])
            self.orders = [order for order, _ in self.connections.chains(count)]
        return self.connections, self.orders

    def change_config(self, old, new):
        if self.config.count(old) != 1:
            sys.exit(f"'{old}' is not found exactly once in {self.arguments.config}")
        self.config = self.config.replace(old, new)
        self.config_changed = True

    def change_signoff(self, old, new):
        if self.signoff.count(old) != 1:
            sys.exit(f"'{old}' is not found exactly once in {self.arguments.signoff}")
        self.signoff = self.signoff.replace(old, new)
        self.signoff_changed = True

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        outputs = (("placed.def", self.placed.changed, self.placed.write, self.arguments.def_file),
                   ("floorplan.def", self.start_text is not None and self.start_text.changed,
                    lambda path: self.start_text.write(path), self.arguments.start),
                   ("config.tcl", self.config_changed, lambda path: open(path, "w").write(self.config),
                    self.arguments.config),
                   ("signoff.toml", self.signoff_changed, lambda path: open(path, "w").write(self.signoff),
                    self.arguments.signoff))
        for name, changed, write, good in outputs:
            path = os.path.join(folder, name)
            if os.path.lexists(path):
                os.remove(path)
            if changed:
                write(path)
            else:
                os.symlink(os.path.abspath(good), path)


def extra_cells(prefix, count, x, y, region=None, placed=True, master=EXTRA_CELL):
    """Lines of new components, stacked in ten rows of 2.72 um from (x, y) in database units."""
    place = " + PLACED ( {} {} ) N" if placed else ""
    tail = f" + REGION {region}" if region else ""
    return [f"    - {prefix}_{index} {master}" + place.format(x, y + (index % 10) * 2720) + f"{tail} ;\n"
            for index in range(count)]


# Outline and macros

@case
def views(inputs):
    """A cell of a master that has no LEF view"""
    name = inputs.placed.first("COMPONENTS", r"_\d+_", " sky130_fd_sc_hd__buf_1 + PLACED")
    inputs.placed.edit("COMPONENTS", name, "sky130_fd_sc_hd__buf_1 ", "sky130_fd_sc_hd__buf_99 ")


@case
def orientation(inputs):
    """The south hypothesis SRAM of lane 3 turned to face the die edge"""
    inputs.placed.edit("COMPONENTS", HYPOTHESIS.format(3), ") FS ;", ") N ;")


@case
def south_gcell(inputs):
    """The south sample buffer of lane 2 lowered 0.5 um, so its top edge cuts into a gcell"""
    inputs.placed.move(SAMPLE_BUFFER.format(2), 0, -500)


@case
def north_gcell(inputs):
    """The north sample buffer of lane 1 raised 0.5 um off the gcell rule"""
    inputs.placed.move(SAMPLE_BUFFER.format(1), 0, 500)


@case
def lane_order(inputs):
    """The south sample buffers of lanes 0 and 2 swapped"""
    first = SAMPLE_BUFFER.format(0)
    second = SAMPLE_BUFFER.format(2)
    first_place = re.search(r"\( -?\d+ -?\d+ \)", inputs.placed.text("COMPONENTS", first)).group(0)
    second_place = re.search(r"\( -?\d+ -?\d+ \)", inputs.placed.text("COMPONENTS", second)).group(0)
    inputs.placed.edit("COMPONENTS", first, first_place, second_place)
    inputs.placed.edit("COMPONENTS", second, second_place, first_place)


@case
def narrow_channel(inputs):
    """The south hypothesis SRAM of lane 5 moved 70 um east, into the cells and rows of the east channel"""
    inputs.placed.move(HYPOTHESIS.format(5), 70000, 0)


@case
def crowded(inputs):
    """2,500 more buffers in the band, which lift the cells well past 55% of the rows"""
    inputs.placed.add("COMPONENTS", extra_cells("crowd", 2500, 1300000, 480000, "band"))


# Halos, mouths and regions

@case
def halo_cell(inputs):
    """A tap cell in the halo above the south sample buffer of lane 0"""
    inputs.placed.edit("COMPONENTS", "TAP_TAPCELL_ROW_0_1_14795", "( 23920 10880 )", "( 400000 430000 )")


@case
def halo_row(inputs):
    """A row across the south sample buffer of lane 0"""
    line = next(index for index, line in enumerate(inputs.placed.lines) if line.startswith("ROW "))
    inputs.placed.lines.insert(line, "ROW ROW_CROSSING unithd 200000 200000 N DO 200 BY 1 STEP 460 0 ;\n")
    inputs.placed.changed = True


def blockage(inputs, box):
    """Line number of the soft blockage with this box."""
    text = f"- PLACEMENT + SOFT RECT ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} ) ;"
    for index, line in enumerate(inputs.placed.lines):
        if line.strip() == text:
            return index
    sys.exit(f"no soft blockage {box}")


@case
def mouth_missing(inputs):
    """No soft blockage in the mouth of the south centre channel"""
    inputs.placed.lines[blockage(inputs, (2239220, 378380, 2355720, 428600))] = ""
    inputs.placed.changed = True


@case
def mouth_shallow(inputs):
    """The mouth of the north channel at the west end only 20 um deep"""
    pattern = re.compile(r"- PLACEMENT \+ SOFT RECT \( 10120 689200 \) \( (\d+) 719200 \) ;")
    index = next((n for n, line in enumerate(inputs.placed.lines) if pattern.fullmatch(line.strip())), None)
    if index is None:
        sys.exit("no soft blockage in the mouth of the north channel at the west end")
    east = pattern.fullmatch(inputs.placed.lines[index].strip()).group(1)
    inputs.placed.lines[index] = inputs.placed.lines[index].replace(f"( {east} 719200 )", f"( {east} 709200 )")
    inputs.placed.changed = True


@case
def regions_missing(inputs):
    """The reset region left out"""
    inputs.placed.drop("REGIONS", "reset")


@case
def lane_unit(inputs):
    """A selection cell of lane 2 in no region"""
    name = inputs.placed.first("COMPONENTS", r"g_lane\\\[2\\\]\.u_lane\.u_select\._\d+_", " + REGION select_2")
    inputs.placed.edit("COMPONENTS", name, " + REGION select_2", "")


@case
def region_bounds(inputs):
    """A band cell placed in the control region"""
    name = inputs.placed.first("COMPONENTS", r"_\d+_", " + REGION band ;")
    text = inputs.placed.text("COMPONENTS", name)
    inputs.placed.edit("COMPONENTS", name, re.search(r"\( -?\d+ -?\d+ \)", text).group(0), "( 2000000 800000 )")


@case
def placed_density(inputs):
    """80 more buffers in the demultiplexer's region"""
    inputs.placed.add("COMPONENTS", extra_cells("packed", 80, 2260000, 434000, "demux"))


@case
def start_density(inputs):
    """80 more buffers in the demultiplexer's region of the floorplan"""
    inputs.start.add("COMPONENTS", extra_cells("packed", 80, 0, 0, "demux", placed=False))


# Pins and routing

@case
def pin_edge(inputs):
    """m_axis_dec_tlast on the south edge"""
    place = re.search(r"PLACED (\( -?\d+ -?\d+ \))", inputs.placed.text("PINS", "m_axis_dec_tlast")).group(1)
    inputs.placed.edit("PINS", "m_axis_dec_tlast", place, f"( {place.split()[1]} 243 )")


@case
def pin_layer(inputs):
    """m_axis_dec_tlast on met3"""
    inputs.placed.edit("PINS", "m_axis_dec_tlast", "LAYER met2", "LAYER met3")


@case
def pin_channel(inputs):
    """s_axis_smp_tdata[0] west of the south centre channel"""
    inputs.placed.edit("PINS", "s_axis_smp_tdata[0]", "( 2245030 242 )", "( 2000030 242 )")


@case
def east_span(inputs):
    """scan_in[3] 300 um above the south die edge"""
    text = inputs.placed.text("PINS", "scan_in[3]")
    place = re.search(r"\( (\d+) \d+ \) N ;", text)
    inputs.placed.edit("PINS", "scan_in[3]", place.group(0), f"( {place.group(1)} 300000 ) N ;")


@case
def clock_pin(inputs):
    """clk 11.58 um up the east edge, off the middle of the band"""
    inputs.placed.edit("PINS", "clk", "( 4391600 548420 )", "( 4391600 560000 )")


@case
def routing_setting(inputs):
    """Signals routed up to met5 by the settings"""
    inputs.change_config("set routing_layers met1-met4", "set routing_layers met1-met5")


# Power grid and its feeds

@case
def strap_missing(inputs):
    """The VGND strap at y 517.5 um left out"""
    inputs.placed.edit("SPECIALNETS", "VGND", "      NEW met5 3200 + SHAPE STRIPE ( 0 517500 ) ( 4392000 517500 )\n", "")


@case
def strap_short(inputs):
    """The VPWR strap at y 562.5 um stopping 392 um short of the east die edge"""
    inputs.placed.edit("SPECIALNETS", "VPWR", "( 0 562500 ) ( 4392000 562500 )", "( 0 562500 ) ( 4000000 562500 )")


@case
def feed_off_strap_end(inputs):
    """An extra VPWR feed point in the middle of the strap at y 22.5 um"""
    inputs.change_signoff('["met5", 1.6, 22.5], ', '["met5", 1.6, 22.5], ["met5", 2196.0, 22.5], ')


@case
def feed_missing(inputs):
    """No feed point at the east end of the VGND strap at y 1057.5 um"""
    inputs.change_signoff('["met5", 1.6, 1057.5], ["met5", 4390.40, 1057.5],', '["met5", 1.6, 1057.5],')


# Scan chains

@case
def chain_cut(inputs):
    """The output buffer of scan_out[7] taken off its port"""
    connections, _ = inputs.chains()
    net = connections.port_net["scan_out[7]"]
    instance, pin = connections.driver[net]
    inputs.placed.disconnect(net, instance, pin)


@case
def chain_clock(inputs):
    """A flop of chain 3 clocked by axil_clk"""
    connections, orders = inputs.chains()
    flop = orders[3][500]
    inputs.placed.disconnect(connections.net_of[(flop, "CLK")], flop, "CLK")
    inputs.placed.connect(connections.port_net["axil_clk"], flop, "CLK")


@case
def chain_end(inputs):
    """Chain 14 ending on a flop that loads rst_n, the first stage of a synchronizer"""
    connections, orders = inputs.chains()
    flop = orders[14][-1]
    inputs.placed.disconnect(connections.net_of[(flop, "D")], flop, "D")
    inputs.placed.connect(connections.port_net["rst_n"], flop, "D")


@case
def chain_coverage(inputs):
    """A scan flop on no chain"""
    inputs.placed.add("COMPONENTS", extra_cells("loose", 1, 1300000, 500000, "band", master="sky130_fd_sc_hd__sdfxtp_1"))


@case
def chain_balance(inputs):
    """The first flops of chain 14 moved to the end of chain 13, as few as unbalance the core chains"""
    connections, orders = inputs.chains()
    settings = read_settings(inputs.arguments.config)
    core = [len(order) for chain, order in enumerate(orders) if chain != int(settings["control_chain"])]
    moved = 1
    while max(max(core), len(orders[13]) + moved) - (len(orders[14]) - moved) < len(core):
        moved += 1
    if len(orders[13]) + moved > int(settings["scan_chain_limit"]):
        sys.exit(f"moving {moved} flops would also make chain 13 too long")
    first, new_first = orders[14][0], orders[14][moved]
    start_net = connections.net_of[(first, "SCD")]
    inputs.placed.disconnect(start_net, first, "SCD")
    inputs.placed.disconnect(connections.net_of[(new_first, "SCD")], new_first, "SCD")
    inputs.placed.connect(start_net, new_first, "SCD")
    inputs.placed.connect(connections.net_of[(orders[13][-1], "Q")], first, "SCD")


@case
def chain_length(inputs):
    """Chain 14 stitched onto the end of chain 13"""
    connections, orders = inputs.chains()
    first = orders[14][0]
    inputs.placed.disconnect(connections.net_of[(first, "SCD")], first, "SCD")
    inputs.placed.connect(connections.net_of[(orders[13][-1], "Q")], first, "SCD")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", action="store_true", help="print the names of the cases")
    parser.add_argument("--case")
    parser.add_argument("--def", dest="def_file", help="good placed DEF")
    parser.add_argument("--start", help="good floorplan DEF")
    parser.add_argument("--config")
    parser.add_argument("--signoff")
    parser.add_argument("--out", help="folder for the inputs of the case")
    arguments = parser.parse_args()

    if arguments.list:
        print(" ".join(CASES))
        return 0
    missing = [option for option in ("case", "def_file", "start", "config", "signoff", "out")
               if getattr(arguments, option) is None]
    if missing:
        parser.error("a case needs " + ", ".join(missing))
    if arguments.case not in CASES:
        parser.error(f"no case {arguments.case}")

    inputs = Inputs(arguments)
    CASES[arguments.case](inputs)
    inputs.write(arguments.out)
    print(f"{arguments.case}: {CASES[arguments.case].__doc__}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
