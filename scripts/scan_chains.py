#!/usr/bin/env python3
"""Scan chains of a netlist, traced from each scan input, as plusargs for the shift bench."""

import argparse
import re
import sys

import netlist

REPEATER = re.compile(r"^(BUF|HB\d|INV)")


def trace(module, first, last, tiles=None, seen=None):
    """(flops, inverters) from input port first to output port last; a tile counts as its own chain.
    The instances on the chain are added to seen."""
    alias = module.aliases()
    net_of = lambda net: alias.get(net, net)
    loads = {}
    for name, (cell, pins) in module.instances.items():
        for pin in ("SI", "A", "scan_in"):
            if pins.get(pin):
                loads.setdefault(net_of(pins[pin]), []).append((name, cell, pin))
    end = net_of(last)

    def reached(net, inverters):
        """[(instance or None for the output port, inverters)] behind a net, through repeaters."""
        found = [(None, inverters)] if net == end else []
        for name, cell, pin in loads.get(net, []):
            if pin == "SI" and cell.startswith("SDF") or pin == "scan_in" and tiles and cell == "nlpt_tile":
                found.append((name, inverters))
            elif pin == "A" and REPEATER.match(cell):
                output = module.instances[name][1].get("Y")
                if output:
                    found += reached(net_of(output), inverters + cell.startswith("INV"))
        return found

    net = net_of(first)
    flops = inverters = 0
    seen = set() if seen is None else seen
    while True:
        found = reached(net, 0)
        if len(found) != 1:
            raise netlist.NetlistError(f"{first}: {len(found)} chain loads on {net} after {flops} flops")
        name, more = found[0]
        inverters += more
        if name is None:
            return flops, inverters
        if name in seen:
            raise netlist.NetlistError(f"{first}: the chain meets {name} twice")
        seen.add(name)
        cell, pins = module.instances[name]
        if cell == "nlpt_tile":
            flops += tiles[0]
            inverters += tiles[1]
            output = pins.get("scan_out")
        else:
            flops += 1
            output = pins.get("QN")
        if not output:
            raise netlist.NetlistError(f"{first}: {name} has no scan output")
        net = net_of(output)


def unchained(module, on_chain):
    """Every scan flop and tile of the module must be on a chain."""
    left = [name for name, (cell, _) in module.instances.items()
            if (cell.startswith("SDF") or cell == "nlpt_tile") and name not in on_chain]
    if left:
        raise netlist.NetlistError(f"{module.name}: {len(left)} scan flops or tiles are on no chain, such as {left[:3]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, choices=["nlpt_tile", "nlpt"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tile-netlist", help="the tile's netlist, for the top")
    args = parser.parse_args()

    try:
        tile = netlist.read(args.tile_netlist or args.netlist)["nlpt_tile"]
        on_chain = set()
        tile_chain = trace(tile, "scan_in", "scan_out", seen=on_chain)
        unchained(tile, on_chain)
        if args.design == "nlpt_tile":
            chains = [tile_chain]
        else:
            top = netlist.read(args.netlist)["nlpt"]
            width = top.ports.get("scan_in", (None, None))[1]
            if not width:
                raise netlist.NetlistError(f"{args.netlist}: nlpt has no scan_in bus")
            on_chain = set()
            chains = [trace(top, f"scan_in[{chain}]", f"scan_out[{chain}]", tile_chain, on_chain)
                      for chain in range(width[0] - width[1] + 1)]
            unchained(top, on_chain)
    except (OSError, KeyError, netlist.NetlistError) as error:
        print(f"FAIL scan_shift {args.design}: {error}", file=sys.stderr)
        return 1

    print(f"+chains={len(chains)}")
    for chain, (flops, inverters) in enumerate(chains):
        print(f"+length{chain}={flops}")
        print(f"scan_shift {args.design}: chain {chain} holds {flops} flops and {inverters} inverters", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
