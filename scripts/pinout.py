#!/usr/bin/env python3
# =============================================================================
# pinout.py : pad list of the routed DEF for the package drawing
# =============================================================================
"""Print the pads of a DEF as CSV: side, place on the side, net, cell, origin."""

import re
import sys

SUPPLY = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}

SIDES = {"N": "south", "FS": "north", "W": "east", "FW": "west"}


def main(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))

    # Signal pads take the name of the net on their pad pin
    nets = {}
    for name, body in re.findall(r"^\s*- (\S+)(.*?);", text.split("\nNETS")[1], re.M | re.S):
        for inst in re.findall(r"\( (\S+) pad \)", body):
            nets[inst] = name

    pads = []
    for inst, cell, x, y, orient in re.findall(
            r"^\s*- (\S+) (sg13g2_IOPad\w+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        x, y = int(x), int(y)
        net = SUPPLY.get(cell) or nets.get(inst)
        if net is None:
            sys.exit(f"pad {inst} has no net on its pad pin")
        # The ring's rows face the core: north pads are flipped, east pads
        # turned west and west pads turned and flipped
        side = SIDES.get(orient)
        if side is None:
            sys.exit(f"pad {inst} has orientation {orient}, which no side of the ring uses")
        key = x if side in ("south", "north") else y
        pads.append((side, key, net, cell, x / units, y / units))

    if len(pads) != 64:
        sys.exit(f"{len(pads)} pads in {path}, not 64")

    print("side,place,net,cell,origin_x_um,origin_y_um")
    for side in ("west", "south", "east", "north"):
        row = sorted(p for p in pads if p[0] == side)
        if len(row) != 16:
            sys.exit(f"{len(row)} pads on the {side} side, not 16")
        for place, (_, _, net, cell, x, y) in enumerate(row, 1):
            print(f"{side},{place},{net},{cell},{x:.3f},{y:.3f}")


if __name__ == "__main__":
    main(sys.argv[1])
