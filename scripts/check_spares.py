#!/usr/bin/env python3
"""Spare-cell groups of the final layouts: cover of the registers by spare flops on their clocks and by gate
groups, share and structure."""

import argparse
import math
import re
import sys

from views import ViewError

CLOCKS = {"nlpt_tile": ("clk",), "nlpt": ("clk", "pclk")}
GATES = ("inv", "buf", "nand", "nor", "aoi", "oai", "xor", "mux")
FAMILIES = {"tie": ("TIELO",), "flop": ("SDF",), "inv": ("INV",), "buf": ("BUF",), "nand": ("NAND",),
            "nor": ("NOR",), "aoi": ("AOI",), "oai": ("OAI",), "xor": ("XOR", "XNOR"), "mux": ("AO22", "MUX")}
SPARE = re.compile(r"spare_([fg]?\d\d)_([a-z]+)_([01])$")

# a mixed group serves both as a flop group and as a gate group
KINDS = {"": "mixed", "f": "flop", "g": "gate"}
MEMBERS = {
    "mixed": {("tie", "0")} | {(kind, drive) for kind in ("flop",) + GATES for drive in "01"},
    "flop": {("tie", "0"), ("flop", "0"), ("inv", "0")},
    "gate": {("tie", "0")} | {(kind, drive) for kind in GATES for drive in "01"},
}
# a flop group on a clock with few groups holds a second flop
OPTIONAL = {"mixed": set(), "flop": {("flop", "1")}, "gate": set()}

# the planned cells of the top's groups (specification, Spare cells); every
# spare, the tile's mixed groups too, is LVT
LVT = "_ASAP7_75t_L"
PLANNED = {
    ("flop", "flop"): "SDFHx1", ("flop", "inv"): "INVx1", ("flop", "tie"): "TIELOx1", ("gate", "tie"): "TIELOx1",
    ("gate", "inv_0"): "INVx1", ("gate", "inv_1"): "INVx2", ("gate", "buf_0"): "BUFx2", ("gate", "buf_1"): "BUFx4",
    ("gate", "nand_0"): "NAND2x1", ("gate", "nand_1"): "NAND2x2", ("gate", "nor_0"): "NOR2x1",
    ("gate", "nor_1"): "NOR2x2", ("gate", "aoi_0"): "AOI21xp5", ("gate", "aoi_1"): "AOI21x1",
    ("gate", "oai_0"): "OAI21xp5", ("gate", "oai_1"): "OAI21x1", ("gate", "xor_0"): "XOR2x1",
    ("gate", "xor_1"): "XOR2x2", ("gate", "mux_0"): "AO22x1", ("gate", "mux_1"): "AO22x2",
}


def planned(group_kind, kind, drive):
    """The planned cell of a member of the top's groups, or None."""
    key = (group_kind, kind) if group_kind == "flop" or kind == "tie" else (group_kind, f"{kind}_{drive}")
    return PLANNED[key] + LVT if key in PLANNED else None
REGISTER = re.compile(r"(SDF|DFF|DFH|DHL|DLL|ASYNC)")
PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)")
REPEATER = re.compile(r"(BUF|HB|INV|CKINV)")
SHOWN = 20


def read(path):
    with open(path) as file:
        return file.read()


class Library:
    """Size and signal pin directions of every MACRO of the LEF files."""

    def __init__(self, tech, paths):
        units = re.search(r"^\s*DATABASE\s+MICRONS\s+(\d+)\s*;", read(tech), re.M)
        if not units:
            raise ViewError(f"{tech} has no DATABASE MICRONS")
        self.units = int(units.group(1))
        self.cells = {}
        for path in paths:
            text = read(path)
            macros = list(re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S))
            announced = len(re.findall(r"^\s*MACRO\s", text, re.M))
            if not macros or len(macros) != announced:
                raise ViewError(f"{path}: {len(macros)} of {announced} MACRO blocks read")
            for macro in macros:
                name, body = macro.groups()
                size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
                if not size:
                    raise ViewError(f"{path}: {name} has no SIZE")
                pins = {}
                for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                    if re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", pin.group(2), re.M):
                        continue
                    direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin.group(2), re.M)
                    if not direction:
                        raise ViewError(f"{path}: pin {pin.group(1)} of {name} has no DIRECTION")
                    pins[pin.group(1)] = direction.group(1)
                self.cells[name] = (float(size.group(1)), float(size.group(2)), pins)


def statements(text, section, path):
    """The '- NAME ...' statements of a DEF section, checked against its count."""
    start = re.search(rf"^\s*{section}\s+(\d+)\s*;", text, re.M)
    end = start and re.compile(rf"^\s*END\s+{section}\b", re.M).search(text, start.end())
    if not end:
        raise ViewError(f"{path} has no {section} section")
    found = re.split(r"^\s*-\s+", text[start.end():end.start()], flags=re.M)[1:]
    if len(found) != int(start.group(1)):
        raise ViewError(f"{path} announces {start.group(1)} {section} and holds {len(found)}")
    return found


class Level:
    """Components, ports and connections of one DEF, with their masters from the library."""

    def __init__(self, path, library):
        self.path = path
        self.library = library
        text = read(path)
        design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if not design or not units:
            raise ViewError(f"{path} has no DESIGN or no UNITS")
        self.design = design.group(1)
        self.units = int(units.group(1))
        if library.units % self.units:
            raise ViewError(f"{path}: {self.units} units a micron, against {library.units} in the technology LEF")

        # components
        self.components = {}
        for statement in statements(text, "COMPONENTS", path):
            match = re.match(r"(\S+)\s+(\S+)", statement)
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
            if not match or (not place and not re.search(r"\+\s*UNPLACED\b", statement)):
                raise ViewError(f"{path}: unparsed component '{' '.join(statement.split())[:80]}'")
            name, master = match.groups()
            if master not in library.cells:
                raise ViewError(f"{path}: {name} has master {master}, which no LEF holds")
            self.components[name] = (master, place and (int(place.group(1)), int(place.group(2)), place.group(3)))

        # ports and connections
        self.ports = {}
        for statement in statements(text, "PINS", path):
            direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
            self.ports[statement.split()[0]] = direction.group(1) if direction else None

        self.nets = {}
        self.net_of = {}
        for statement in statements(text, "NETS", path):
            cut = re.search(r"\s\+|;", statement)
            head = re.fullmatch(r"(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)\s*", statement[:cut.start() if cut else None])
            if not head:
                raise ViewError(f"{path}: unparsed net '{' '.join(statement.split())[:80]}'")
            net = head.group(1)
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.group(2))
            for instance, pin in pins:
                if instance == "PIN":
                    if pin not in self.ports:
                        raise ViewError(f"{path}: net {net} names port {pin}, which PINS lacks")
                elif self.direction(instance, pin) is None:
                    raise ViewError(f"{path}: net {net} names {instance} {pin}, which is not a signal pin of a component")
                self.net_of[(instance, pin)] = net
            self.nets[net] = pins
        self.traced = {}

    def master(self, instance):
        return self.components[instance][0]

    def direction(self, instance, pin):
        if instance not in self.components:
            return None
        return self.library.cells[self.master(instance)][2].get(pin)

    def centre(self, instance):
        master, place = self.components[instance]
        if not place:
            raise ViewError(f"{self.path}: {instance} is not placed")
        width, height, _ = self.library.cells[master]
        x, y, orient = place
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / self.units + width / 2, y / self.units + height / 2

    def drivers(self, net):
        return [(instance, pin) for instance, pin in self.nets.get(net, [])
                if (instance == "PIN" and self.ports[pin] == "INPUT")
                or (instance != "PIN" and self.direction(instance, pin) == "OUTPUT")]

    def clock(self, instance):
        """(port, None) at the root of the CLK pin's net, or (None, why not)."""
        net = self.net_of.get((instance, "CLK"))
        trail = []
        while net not in self.traced:
            if net is None or net in trail:
                self.traced[net] = (None, "its clock is on no net" if net is None else f"net {net} is in a loop")
                break
            trail.append(net)
            drivers = self.drivers(net)
            if len(drivers) != 1:
                self.traced[net] = (None, f"net {net} has {len(drivers)} drivers")
                break
            source, pin = drivers[0]
            if source == "PIN":
                self.traced[net] = (pin, None)
                break
            master = self.master(source)
            if REPEATER.match(master) and pin == "Y":
                net = self.net_of.get((source, "A"))
            elif master.startswith("ICG") and pin == "GCLK":
                net = self.net_of.get((source, "CLK"))
            else:
                self.traced[net] = (None, f"net {net} is driven by {source} {pin} ({master})")
                break
        for step in trail:
            self.traced[step] = self.traced[net]
        return self.traced[net]

    def tie_of(self, instance, pin):
        """The TIE cell that drives a pin's net, or None."""
        drivers = self.drivers(self.net_of.get((instance, pin)))
        if len(drivers) == 1 and drivers[0][0] != "PIN" and self.master(drivers[0][0]).startswith("TIE"):
            return drivers[0][0]
        return None


def kind_of(group):
    return KINDS[group[:-2]]


def groups_of(level, problems):
    """{group: {(type, drive): instance}} of every spare_* component; a group
    is NN (mixed), fNN (flop) or gNN (gate)."""
    groups = {}
    for name in level.components:
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match:
            problems.append(f"{name} reads as none of spare_NN_type_n, spare_fNN_type_n, spare_gNN_type_n")
            continue
        group, kind, drive = match.groups()
        if (kind, drive) not in MEMBERS[kind_of(group)] | OPTIONAL[kind_of(group)]:
            problems.append(f"{name} is not a member of a {kind_of(group)} group")
            continue
        groups.setdefault(group, {})[(kind, drive)] = name
    return groups


def used(level, name, kind, group):
    """Whether a late change has taken the spare: a flop whose D is no longer
    tied by its group, a gate with an input off the tie or an output on a net."""
    pins = level.library.cells[level.master(name)][2]
    if kind == "flop":
        tie = level.tie_of(name, "D")
        return not tie or not tie.startswith(f"spare_{group}_tie_")
    for pin, direction in pins.items():
        net = level.net_of.get((name, pin))
        if direction == "INPUT" and not level.tie_of(name, pin):
            return True
        if direction == "OUTPUT" and net and len(level.nets[net]) > 1:
            return True
    return False


def structure(level, groups, problems, taken):
    """Free spare flops as (name, clock) and free gates of the gate and mixed
    groups as (name, group, type), after the group checks; the spares that a
    change used go to taken."""
    flops = []
    gates = []
    for group, members in sorted(groups.items()):
        group_kind = kind_of(group)
        for kind, drive in sorted(MEMBERS[group_kind] - members.keys()):
            problems.append(f"{group_kind} group {group} has no {kind}_{drive}")

        clocks = set()
        for (kind, drive), name in sorted(members.items()):
            master = level.master(name)
            pins = level.library.cells[master][2]
            if not master.startswith(FAMILIES[kind]):
                problems.append(f"{name} is a {master}, not a {' or '.join(FAMILIES[kind])} cell")
                continue
            cell = planned(group_kind, kind, drive)
            if cell and master != cell:
                problems.append(f"{name} is a {master}, not the planned {cell}")
            elif not master.endswith(LVT):
                problems.append(f"{name} is a {master}, not LVT")
            if kind == "tie":
                continue
            if used(level, name, kind, group):
                taken.append(name)
                continue
            if kind == "flop":
                tie = level.tie_of(name, "D")
                if not tie or not level.master(tie).startswith("TIELO") or not tie.startswith(f"spare_{group}_tie_"):
                    problems.append(f"{name} D is not tied low by the tie cell of group {group}")
                clock, reason = level.clock(name)
                if clock:
                    flops.append((name, clock))
                    clocks.add(clock)
                else:
                    problems.append(f"{name} has no clock: {reason}")
                continue

            for pin, direction in sorted(pins.items()):
                net = level.net_of.get((name, pin))
                tie = level.tie_of(name, pin)
                if direction == "INPUT" and not (tie and tie.startswith(f"spare_{group}_tie_")):
                    problems.append(f"{name} input {pin} is not tied by the tie cell of group {group} (net {net})")
                elif direction == "OUTPUT" and net and len(level.nets[net]) > 1:
                    problems.append(f"{name} output {pin} drives net {net}")
            if group_kind != "flop":
                gates.append((name, group, kind))
        if len(clocks) > 1:
            problems.append(f"group {group} has flops on {' and '.join(sorted(clocks))}")
    return flops, gates


def nearest(point, cells):
    """(distance, name, tag) of the nearest of (name, tag, centre) cells, Manhattan, in um."""
    best = (math.inf, None, None)
    for name, tag, (x, y) in cells:
        distance = abs(x - point[0]) + abs(y - point[1])
        if distance < best[0]:
            best = (distance, name, tag)
    return best


def check(level, args, table):
    """Failures of one level; prints its figures."""
    label = f"spares {level.design}"
    problems = []
    clocks = CLOCKS[level.design]

    # groups, their free flops and gates
    groups = groups_of(level, problems)
    spares = sum(name.startswith("spare_") for name in level.components)
    if not spares:
        raise ViewError(f"{level.path} holds no spare cell")
    taken = []
    flops, gates = structure(level, groups, problems, taken)
    flops = [(name, clock, level.centre(name)) for name, clock in flops]
    gates = [(name, group, kind, level.centre(name)) for name, group, kind in gates]
    by_type = {kind: [(name, group, centre) for name, group, gate_kind, centre in gates if gate_kind == kind]
               for kind in GATES}
    members = sum(len(cells) for cells in groups.values())
    ties = sum(kind == "tie" for cells in groups.values() for kind, _ in cells)
    print(f"{label}: {len(taken)} spare cells used, {members - ties - len(taken)} left besides the tie cells"
          + (f" ({', '.join(taken)})" if taken else ""))
    counts = []
    for group_kind in KINDS.values():
        found = [cells for group, cells in groups.items() if kind_of(group) == group_kind]
        counts.append(f"{len(found)} {group_kind} groups ({sum(map(len, found))} cells)")
    print(f"{label}: {', '.join(counts)}")

    # registers by clock, the spare flops that a change used among them
    registers = {}
    for name, (master, _) in level.components.items():
        if not REGISTER.match(master) or (name.startswith("spare_") and name not in taken):
            continue
        clock, reason = level.clock(name)
        if clock in clocks:
            registers.setdefault(clock, []).append(name)
        elif clock:
            problems.append(f"register {name} is clocked from port {clock}, not a clock of {level.design}")
        else:
            problems.append(f"register {name} has no clock: {reason}")
    total = sum(len(names) for names in registers.values())
    print(f"{label}: {total} registers, {len(groups)} groups, {len(flops)} free spare flops with a clock")

    # cover on each clock, with the second flop and the gates of each type
    # nearest to each register
    failures = 0
    cover = []
    second = []
    elsewhere = 0
    for clock in clocks:
        names = registers.get(clock, [])
        own = [flop for flop in flops if flop[1] == clock]
        if not names:
            print(f"{label} clock {clock}: no registers, {len(own)} spare flops")
            continue
        worst = (-1.0, None, None)
        over = 0
        far = []
        for name in names:
            point = level.centre(name)
            distance, flop, _ = nearest(point, own)
            other = nearest(point, flops)
            elsewhere += other[2] != clock
            over += distance > args.max_distance
            if distance > args.max_distance:
                far.append(f"{name} {distance:.1f} um from {flop or 'no flop'}")
            worst = max(worst, (distance, name, flop), key=lambda item: item[0])
            second.append((nearest(point, [entry for entry in own if entry[0] != flop])[0], name, clock))
            gate = max((nearest(point, by_type[kind]) + (kind,) for kind in GATES), key=lambda item: item[0])
            cover.append((gate[0], name, gate[1], gate[2], gate[3]))
            table.append(f"{level.design}\t{name}\t{clock}\t{flop or '-'}\t{distance:.2f}\t{other[1] or '-'}\t{other[2] or '-'}\t{other[0]:.2f}"
                         f"\t{gate[2] or '-'}\t{gate[0]:.2f}")
        line = (f"{label} clock {clock}: worst {worst[0]:.1f} um from {worst[1]} to {worst[2]}, "
                f"{over} of {len(names)} registers over {args.max_distance:g} um, {len(own)} spare flops")
        if not own:
            line = f"{label} clock {clock}: no spare flop for {len(names)} registers"
        print(f"FAIL {line}" if over else line)
        for entry in far:
            print(f"{label} clock {clock}: past {args.max_distance:g} um: {entry}")
        failures += over > 0
    print(f"{label}: {elsewhere} of {total} registers have their nearest spare flop on another clock")
    for clock in clocks:
        figures = [entry for entry in second if entry[2] == clock]
        if figures:
            distance, name, _ = max(figures)
            print(f"{label} clock {clock}: second spare flop on the clock at most {distance:.1f} um away, from {name}")

    # cover by gate groups: every type within the bound
    spread = len({group for _, group, _, _ in gates})
    far = sorted(entry for entry in cover if entry[0] > args.max_gate_distance)
    if not gates:
        print(f"FAIL {label} gates: no free gate of a gate or mixed group, for {total} registers")
        failures += 1
    elif cover:
        distance, name, gate, group, kind = max(cover)
        line = (f"{label} gates: worst {distance:.1f} um from {name} to {gate} of group {group}, the nearest free {kind}, "
                f"{len(far)} of {total} registers over {args.max_gate_distance:g} um, {spread} groups with free gates")
        print(f"FAIL {line}" if far else line)
        for distance, name, gate, group, kind in far:
            print(f"{label} gates: past {args.max_gate_distance:g} um: {name} {distance:.1f} um from a free {kind} ({gate})")
        failures += len(far) > 0
    else:
        print(f"{label} gates: no registers, {spread} groups with free gates")

    # share
    placed = sum(not PHYSICAL.match(master) for master, _ in level.components.values())
    share = 100.0 * spares / placed
    line = f"{label}: {spares} spare cells of {placed} placed cells, {share:.2f}% (at most {args.max_share:g}%)"
    print(f"FAIL {line}" if share > args.max_share else line)
    failures += share > args.max_share

    for problem in problems[:SHOWN]:
        print(f"FAIL {label}: {problem}")
    if len(problems) > SHOWN:
        print(f"FAIL {label}: {len(problems) - SHOWN} more problems")
    return failures + len(problems)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", help="the tile's final DEF")
    parser.add_argument("--top", help="the top's final DEF")
    parser.add_argument("--tech", required=True, help="the technology LEF")
    parser.add_argument("--lef", required=True, nargs="+", help="cell and macro LEFs")
    parser.add_argument("--max-distance", type=float, default=30.0, help="register to spare flop, um")
    parser.add_argument("--max-gate-distance", type=float, default=60.0, help="register to gate group, um")
    parser.add_argument("--max-share", type=float, default=2.0, help="spare cells of the placed cells, percent")
    parser.add_argument("--registers", help="table of every register's nearest spare flops and gate group")
    args = parser.parse_args()
    levels = [(design, path) for design, path in (("nlpt_tile", args.tile), ("nlpt", args.top)) if path]
    if not levels:
        print("FAIL spares: name a level's DEF with --tile or --top")
        return 1

    try:
        library = Library(args.tech, args.lef)
    except (OSError, ViewError) as error:
        print(f"FAIL spares: {error}")
        return 1

    table = ["level\tregister\tclock\tspare_flop\tdistance_um\tnearest_flop\tnearest_clock\tnearest_um\tgate_group\tgate_um"]
    failed = []
    for design, path in levels:
        try:
            level = Level(path, library)
            if level.design != design:
                raise ViewError(f"{path} holds {level.design}, not {design}")
            failures = check(level, args, table)
        except (OSError, ViewError) as error:
            print(f"FAIL spares {design}: {error}")
            failures = 1
        if failures:
            failed.append(f"{design} {failures}")

    if args.registers:
        with open(args.registers, "w") as file:
            file.write("\n".join(table) + "\n")
    if failed:
        print(f"FAIL spares: failures at {', '.join(failed)}")
        return 1
    print("PASS spares")
    return 0


if __name__ == "__main__":
    sys.exit(main())
