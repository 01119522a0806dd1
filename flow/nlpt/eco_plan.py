#!/usr/bin/env python3
"""Release 1.4's long-tap freeze on release 1.3's spare cells: the cut points
found in the routed netlist, the spare groups nearest them, and the edits."""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import netlist  # noqa: E402

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "L", "H"}
REPEATERS = ("BUF", "HB", "INV", "CKINV")
SHORT_TAPS = 10
ACC_WIDTH = 24


class PlanError(Exception):
    pass


class Design:
    def __init__(self, path):
        modules = netlist.read(path)
        self.instances = modules["nlpt"].instances
        self.drivers = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if pin in OUTPUTS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.reach_memo = {}

    def cell(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        return self.instances[name][1].get(pin)

    def register(self, pattern):
        found = [name for name in self.instances if re.fullmatch(pattern, name)]
        if len(found) != 1:
            raise PlanError(f"{len(found)} instances match {pattern}")
        return found[0]

    def driver(self, net):
        if net not in self.drivers:
            raise PlanError(f"net {net} has no driver")
        return self.drivers[net]

    def through_inverter(self, net):
        """The output of the one inverter that net feeds."""
        inverters = [name for name, pin in self.loads.get(net, []) if self.cell(name).startswith("INV")]
        if len(inverters) != 1:
            raise PlanError(f"net {net} feeds {len(inverters)} inverters")
        return self.pin(inverters[0], "Y")

    def repeater_tree(self, root):
        """{net: polarity} under root through buffers and inverters, and the
        other pins there as (instance, pin, polarity)."""
        nets = {root: 0}
        leaves = []
        stack = [root]
        while stack:
            net = stack.pop()
            for name, pin in self.loads.get(net, []):
                cell = self.cell(name)
                if cell.startswith(REPEATERS) and not name.startswith("spare_"):
                    out = self.pin(name, "Y")
                    nets[out] = nets[net] ^ (1 if "INV" in cell else 0)
                    stack.append(out)
                else:
                    leaves.append((name, pin, nets[net]))
        return nets, leaves

    def is_register(self, cell):
        return cell.startswith(("SDF", "DFF", "ICG", "DHL", "DLL", "fakeregfile", "nlpt_tile"))

    def reach(self, name):
        """Register pins in the combinational fan-out of an instance."""
        if name in self.reach_memo:
            return self.reach_memo[name]
        self.reach_memo[name] = set()
        found = set()
        cell, pins = self.instances[name]
        for pin, net in pins.items():
            if pin not in OUTPUTS or net is None:
                continue
            for load, load_pin in self.loads.get(net, []):
                if self.is_register(self.cell(load)):
                    found.add(f"{load}/{load_pin}")
                else:
                    found |= self.reach(load)
        self.reach_memo[name] = found
        return found


def tap_of(register_pin):
    match = re.match(r"u_lms\.accumulators\[(\d+)\]", register_pin)
    return int(match.group(1)) // ACC_WIDTH if match else None


def read_places(path):
    """{instance: (x um, y um)} from a DEF's components."""
    places = {}
    units = 1000
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    if not places:
        raise PlanError(f"{path} holds no placed component")
    return places


def spare_groups(design, places):
    """{group: {'cells': {kind_index: (name, cell)}, 'clock': net, 'place': (x, y)}}"""
    groups = {}
    for name, (cell, pins) in design.instances.items():
        match = re.fullmatch(r"spare_(\d+)_(\w+?)_(\d)", name)
        if not match:
            continue
        group = groups.setdefault(int(match.group(1)), {"cells": {}, "clock": None})
        group["cells"][f"{match.group(2)}_{match.group(3)}"] = (name, cell)
        if match.group(2) == "flop":
            group["clock"] = pins.get("CLK")
    for group in groups.values():
        points = [places[name] for name, cell in group["cells"].values()]
        group["place"] = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
    return groups


def clock_root(design, net):
    """The port behind a clock net, through buffers, inverters and gates."""
    while True:
        if net in ("clk", "pclk"):
            return net
        if net not in design.drivers:
            return net
        name, pin = design.drivers[net]
        cell = design.cell(name)
        if cell.startswith(REPEATERS):
            net = design.pin(name, "A")
        elif cell.startswith("ICG"):
            net = design.pin(name, "CLK")
        else:
            return None


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    design = Design(args.netlist)
    places = read_places(args.def_file)
    report = []

    def say(text=""):
        report.append(text)

    # compute side: the freeze register, its apply terms and its tree
    freeze = design.register(r"u_config_sync\.freeze\$\S*")
    freeze_n = design.pin(freeze, "QN")
    apply_cell, _ = design.driver(design.pin(freeze, "D"))
    apply_pins = design.instances[apply_cell][1]
    if not design.cell(apply_cell).startswith("AO32"):
        raise PlanError(f"freeze's next state comes from {design.cell(apply_cell)}, not an AO32")
    control_zero = design.register(r"u_apb_regs\.control\[0\]\$\S*")
    control_zero_true = design.through_inverter(design.pin(control_zero, "QN"))
    tree, leaves = design.repeater_tree(freeze_n)
    freeze_true = [net for net, polarity in tree.items() if polarity == 1]
    # AO32: A1 & A2 & A3 | B1 & B2, with A2 = A3 = CONTROL bit 0 and B1 = freeze
    if apply_pins["A2"] != control_zero_true or apply_pins["B1"] not in freeze_true:
        raise PlanError(f"{apply_cell} is not the apply select of CONTROL bit 0 and of freeze")
    load_select = apply_pins["A1"]
    hold_select = apply_pins["B2"]

    long_pins = []
    other = []
    for name, pin, polarity in leaves:
        cell = design.cell(name)
        if design.is_register(cell):
            other.append((name, pin, polarity, {f"{name}/{pin}"}))
            continue
        reached = design.reach(name)
        taps = {tap_of(item) for item in reached}
        if taps and None not in taps and min(taps) >= SHORT_TAPS:
            long_pins.append((name, pin, polarity))
        elif any(tap is not None and tap >= SHORT_TAPS for tap in taps):
            raise PlanError(f"{name}/{pin} reaches a long tap and other registers: {sorted(reached)[:6]}")
        else:
            other.append((name, pin, polarity, reached))
    if not long_pins:
        raise PlanError("no pin of freeze's tree reaches the long taps alone")

    # APB side: CONTROL's write enable, the APB reset, write data bit 1
    control_gate = design.register(r"u_apb_regs\.u_control_gate\.\S*icg\S*")
    control_enable = design.pin(control_gate, "ENA")
    apb_reset_sync = design.register(r"u_apb_reset_sync\.reset\$\S*")
    apb_reset = design.through_inverter(design.pin(apb_reset_sync, "QN"))
    data_port = "apb_pwdata[1]"
    port_loads = design.loads.get(data_port, [])
    if len(port_loads) != 1 or not design.cell(port_loads[0][0]).startswith("BUF"):
        raise PlanError(f"{data_port} has no single port buffer")
    # the end of the port's chain of buffers, whose delay holds the new
    # register's input at FF as it holds the TAP value's
    write_data = design.pin(port_loads[0][0], "Y")
    while len(design.loads.get(write_data, [])) == 1:
        name, pin = design.loads[write_data][0]
        if not design.cell(name).startswith("BUF"):
            break
        write_data = design.pin(name, "Y")

    # readback: bit 1 of the read data register, and the CONTROL read term
    # of bit 4, which returns CONTROL's bit 1 (step) there
    read_one = design.register(r"u_apb_regs\.apb_prdata\[1\]\$\S*")
    read_one_cell, _ = design.driver(design.pin(read_one, "D"))
    read_one_pins = design.instances[read_one_cell][1]
    hold_one = design.register(r"u_config_sync\.hold\[1\]\$\S*")
    hold_one_true = design.through_inverter(design.pin(hold_one, "QN"))
    if not design.cell(read_one_cell).startswith("AO32") or read_one_pins["A1"] != hold_one_true:
        raise PlanError(f"read data bit 1 is not loaded by an AO32 with the hold register on A1 ({read_one_cell})")
    read_enable = read_one_pins["A2"]
    tap_read = read_one_pins["A3"]
    read_four = design.register(r"u_apb_regs\.apb_prdata\[4\]\$\S*")
    read_four_cell, _ = design.driver(design.pin(read_four, "D"))
    inner_four, _ = design.driver(design.pin(read_four_cell, "A1"))
    inner_pins = design.instances[inner_four][1]
    control_one = design.register(r"u_apb_regs\.control\[1\]\$\S*")
    control_one_true = design.through_inverter(design.pin(control_one, "QN"))
    if not design.cell(inner_four).startswith("AO32") or inner_pins["A3"] != control_one_true:
        raise PlanError(f"read data bit 4 does not take CONTROL bit 1 through an AO32's A3 ({inner_four})")
    control_read = (inner_pins["A1"], inner_pins["A2"])
    tap_read_four = inner_pins["B1"]

    # spare groups by clock, nearest to each side's cut points
    groups = spare_groups(design, places)
    for group in groups.values():
        group["root"] = clock_root(design, group["clock"]) if group["clock"] else None

    def centre(names):
        points = [places[name] for name in names]
        return (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))

    def nearest(clock, names, kinds):
        point = centre(names)
        choices = sorted((distance(group["place"], point), number) for number, group in groups.items()
                         if group["root"] == clock and all(kind in group["cells"] for kind in kinds))
        if not choices:
            raise PlanError(f"no spare group on {clock} holds {kinds}")
        return choices

    apb_cuts = [control_gate, apb_reset_sync, read_one_cell, inner_four, port_loads[0][0]]
    apb_kinds = ["flop_0", "nor_0", "aoi_0", "aoi_1", "inv_0", "nand_0", "nor_1", "mux_0"]
    apb_choices = nearest("pclk", apb_cuts, apb_kinds)
    apb_group = apb_choices[0][1]
    compute_cuts = [freeze, apply_cell] + [name for name, pin, polarity in long_pins]
    compute_kinds = ["flop_0", "inv_0", "mux_0", "nand_1", "nor_1"]
    compute_choices = nearest("clk", compute_cuts, compute_kinds)
    compute_group = compute_choices[0][1]

    def spare(group, kind):
        return groups[group]["cells"][kind][0]

    # edits: {instance: {pin: net}}, new nets, renamed nets
    edits = []
    new_nets = []
    renames = []

    def connect(name, pin, net):
        edits.append((name, pin, net))

    long_request = spare(apb_group, "flop_0")
    long_request_n = "u_apb_regs.freeze_long_n"
    renames.append((design.pin(long_request, "QN"), long_request_n))
    long_copy = spare(compute_group, "flop_0")
    long_copy_n = "u_config_sync.freeze_long_n"
    renames.append((design.pin(long_copy, "QN"), long_copy_n))
    new_nets += ["eco_freeze_long_kept", "eco_freeze_long_next_n", "eco_freeze_long_next", "eco_freeze_long",
                 "eco_control_read_n", "eco_freeze_long_read", "eco_read_data_1",
                 "eco_freeze_long_copy", "eco_freeze_long_copy_next", "eco_long_held", "eco_long_held_n"]

    # CONTROL bit 1: next = enable ? !reset & data : kept
    nor = spare(apb_group, "nor_0")
    connect(nor, "A", control_enable)
    connect(nor, "B", long_request_n)
    connect(nor, "Y", "eco_freeze_long_kept")
    aoi = spare(apb_group, "aoi_0")
    connect(aoi, "A1", control_enable)
    connect(aoi, "A2", write_data)
    connect(aoi, "B", "eco_freeze_long_kept")
    connect(aoi, "Y", "eco_freeze_long_next_n")
    aoi = spare(apb_group, "aoi_1")
    connect(aoi, "A1", apb_reset)
    connect(aoi, "A2", apb_reset)
    connect(aoi, "B", "eco_freeze_long_next_n")
    connect(aoi, "Y", "eco_freeze_long_next")
    connect(long_request, "D", "eco_freeze_long_next")
    inverter = spare(apb_group, "inv_0")
    connect(inverter, "A", long_request_n)
    connect(inverter, "Y", "eco_freeze_long")

    # readback of bit 1 on a CONTROL read
    nand = spare(apb_group, "nand_0")
    connect(nand, "A", control_read[0])
    connect(nand, "B", control_read[1])
    connect(nand, "Y", "eco_control_read_n")
    nor = spare(apb_group, "nor_1")
    connect(nor, "A", "eco_control_read_n")
    connect(nor, "B", long_request_n)
    connect(nor, "Y", "eco_freeze_long_read")
    mux = spare(apb_group, "mux_0")
    connect(mux, "A1", tap_read)
    connect(mux, "A2", hold_one_true)
    connect(mux, "B1", "eco_freeze_long_read")
    connect(mux, "B2", "eco_freeze_long_read")
    connect(mux, "Y", "eco_read_data_1")
    connect(read_one_cell, "A1", "eco_read_data_1")
    connect(read_one_cell, "A3", read_enable)

    # compute-side copy: next = load ? request : hold ? copy : 0
    inverter = spare(compute_group, "inv_0")
    connect(inverter, "A", long_copy_n)
    connect(inverter, "Y", "eco_freeze_long_copy")
    mux = spare(compute_group, "mux_0")
    connect(mux, "A1", load_select)
    connect(mux, "A2", "eco_freeze_long")
    connect(mux, "B1", hold_select)
    connect(mux, "B2", "eco_freeze_long_copy")
    connect(mux, "Y", "eco_freeze_long_copy_next")
    connect(long_copy, "D", "eco_freeze_long_copy_next")

    # the long taps' freeze: freeze or the copy, in both polarities
    def nearest_net(nets, point):
        def place_of(net):
            name, pin = design.driver(net)
            return places[name]
        return min(nets, key=lambda net: distance(place_of(net), point))

    compute_place = groups[compute_group]["place"]
    freeze_false = [net for net, polarity in tree.items() if polarity == 0]
    nand = spare(compute_group, "nand_1")
    connect(nand, "A", nearest_net(freeze_false, compute_place))
    connect(nand, "B", long_copy_n)
    connect(nand, "Y", "eco_long_held")
    nor = spare(compute_group, "nor_1")
    connect(nor, "A", nearest_net(freeze_true, compute_place))
    connect(nor, "B", "eco_freeze_long_copy")
    connect(nor, "Y", "eco_long_held_n")
    for name, pin, polarity in long_pins:
        connect(name, pin, "eco_long_held" if polarity else "eco_long_held_n")

    # the report
    say("cut points")
    say(f"  freeze register {freeze}, complement {freeze_n}, its tree {len(tree)} nets and {len(leaves)} pins")
    say(f"  pins of the tree that reach only the long taps: {len(long_pins)} "
        f"({sum(1 for _, _, p in long_pins if p)} of freeze, {sum(1 for _, _, p in long_pins if not p)} of its complement)")
    say(f"  pins that reach no long tap: {len(other)}")
    for name, pin, polarity in long_pins:
        say(f"    {name}/{pin} ({design.cell(name)}) {'freeze' if polarity else 'complement'} at {places[name][0]:.2f} {places[name][1]:.2f}")
    say(f"  apply select {load_select} and hold select {hold_select} of {apply_cell} ({design.cell(apply_cell)})")
    say(f"  CONTROL write enable {control_enable} ({control_gate}/ENA), APB reset {apb_reset}, write data bit 1 {write_data}")
    say(f"  read data bit 1 {read_one_cell} ({design.cell(read_one_cell)}): load enable {read_enable}, TAP read {tap_read}, "
        f"hold bit 1 {hold_one_true}")
    say(f"  CONTROL read term {control_read[0]} and {control_read[1]} of {inner_four} (bit 4, TAP read {tap_read_four})")
    say("")
    say("spare groups")
    for side, choices, cuts in (("pclk", apb_choices, apb_cuts), ("clk", compute_choices, compute_cuts)):
        for rank, (gap, number) in enumerate(choices[:3]):
            x, y = groups[number]["place"]
            say(f"  {side}: group {number:02d} at {x:.2f} {y:.2f}, {gap:.1f} um from the cut points' centre"
                f"{' (used)' if rank == 0 else ''}")
    say("")
    say("cells and connections")
    by_cell = {}
    for name, pin, net in edits:
        by_cell.setdefault(name, []).append(f"{pin}={net}")

    # each net's driver after the change: the plan's own outputs, the
    # renamed flops' outputs, else release 1.3's
    new_driver = {net: name for name, pin, net in edits if pin in OUTPUTS}
    for old, new in renames:
        new_driver[new] = design.driver(old)[0]

    def driver_after(net):
        if net in new_driver:
            return new_driver[net]
        return design.driver(net)[0] if net in design.drivers else None

    for name, pins in by_cell.items():
        where = places[name]
        used = name.startswith("spare_")
        gaps = []
        for pin, net in [item.split("=", 1) for item in pins]:
            source = driver_after(net)
            if source and pin not in OUTPUTS:
                gaps.append(distance(places[source], where))
        far = f", farthest driver {max(gaps):.1f} um" if gaps else ""
        say(f"  {name} ({design.cell(name)}{', spare' if used else ''}) at {where[0]:.2f} {where[1]:.2f}: {' '.join(pins)}{far}")
    say("")
    say("renamed nets")
    for old, new in renames:
        say(f"  {old} -> {new}")
    changed = set(net for _, _, net in edits) | set(new for _, new in renames)
    for name, pin, net in edits:
        old = design.pin(name, pin)
        if old:
            changed.add(old)
    changed -= {old for old, _ in renames}
    say("")
    spares_used = [name for name in by_cell if name.startswith("spare_")]
    say(f"spare cells used {len(spares_used)}, released cells rewired "
        f"{len(by_cell) - len(spares_used)}, nets routed {len(changed)}, "
        f"nets rerouted under their old and new names {len(changed) + len(renames)}")
    os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
    with open(args.report, "w") as file:
        file.write("\n".join(report) + "\n")
    print("\n".join(report))

    # the edits for the stage
    def quoted(text):
        return "{" + text + "}"

    with open(args.tcl, "w") as file:
        file.write("set eco_new_nets {" + " ".join(quoted(net) for net in new_nets) + "}\n")
        file.write("set eco_renames {" + " ".join(f"{{{quoted(old)} {quoted(new)}}}" for old, new in renames) + "}\n")
        file.write("set eco_edits {\n")
        for name, pin, net in edits:
            file.write(f"  {{{quoted(name)} {pin} {quoted(net)}}}\n")
        file.write("}\n")
        file.write("set eco_spares {" + " ".join(quoted(name) for name in by_cell if name.startswith("spare_")) + "}\n")
        file.write("set eco_changed_nets {" + " ".join(quoted(net) for net in sorted(changed)) + "}\n")


if __name__ == "__main__":
    try:
        main()
    except (PlanError, netlist.NetlistError, KeyError) as error:
        print(f"eco_plan: {error}", file=sys.stderr)
        sys.exit(1)
