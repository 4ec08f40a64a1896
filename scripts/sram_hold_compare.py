#!/usr/bin/env python3
# =============================================================================
# sram_hold_compare.py : hold at SRAM inputs, flow wires against sign-off's
# =============================================================================
"""Compares the hold slack of every SRAM input under the flow's extracted
wires with that under the sign-off's parasitics, both at the fast corner, and
gives the hold uncertainty at the SRAM clock pins that covers the largest
difference over the constraints' own."""

import argparse
import math
import sys


def load(path):
    slacks = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 2:
            sys.exit(f"FAIL {path}:{number}: unparsed line")
        slacks[fields[0]] = float(fields[1])
    if not slacks:
        sys.exit(f"FAIL {path}: no SRAM input")
    return slacks


parser = argparse.ArgumentParser()
parser.add_argument("flow")
parser.add_argument("signoff")
parser.add_argument("--base", type=float, default=0.05, help="the constraints' hold uncertainty, ns")
parser.add_argument("--set", type=float, required=True, help="the flow's present setting, ns")
args = parser.parse_args()

flow, signoff = load(args.flow), load(args.signoff)
if set(flow) != set(signoff):
    sys.exit(f"FAIL the two runs time different pins: {len(set(flow) ^ set(signoff))} differ")

differences = sorted(((flow[pin] - signoff[pin], pin) for pin in flow), reverse=True)
worst, worst_pin = differences[0]
values = [value for value, _ in differences]
print(f"SRAM inputs timed          {len(values)}")
print(f"flow minus sign-off slack  largest {worst:+.3f} ns ({worst_pin})")
print(f"                           median  {values[len(values) // 2]:+.3f} ns, smallest {values[-1]:+.3f} ns")
print(f"inputs where the flow is more optimistic by 0.05 ns or more: {sum(v >= 0.05 for v in values)}")
print(f"lowest sign-off slack      {min(signoff.values()):+.3f} ns")
needed = math.ceil((args.base + max(worst, 0.0)) * 100 - 1e-9) / 100
print(f"uncertainty needed         {needed:.2f} ns (the constraints' {args.base:.2f} and the largest difference)")
print(f"uncertainty set            {args.set:.2f} ns")
if args.set + 1e-9 < needed:
    print("FAIL the setting is below what the largest difference needs")
    sys.exit(1)
print("PASS")
