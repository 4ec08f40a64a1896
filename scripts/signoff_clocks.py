#!/usr/bin/env python3
# =============================================================================
# signoff_clocks.py : the sign-off command's own clock figures, explained
# =============================================================================
"""Print what the clocks check of a sign-off report measured, for the clock report."""

import json
import math
import re
import sys
import textwrap


def fail(message):
    sys.exit(f"signoff_clocks: FAIL {message}")


def figure(figures, name, path):
    entry = figures.get(name)
    value = entry.get("value") if isinstance(entry, dict) else None
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        fail(f"{path} has no figure {name}")
    return float(value)


def main(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    check = report.get("checks", {}).get("clocks") if isinstance(report, dict) else None
    if not isinstance(check, dict):
        fail(f"{path} has no clocks check")
    figures = check.get("figures", {})
    latency = figure(figures, "clock_latency_ns", path)
    skew = figure(figures, "clock_skew_ns", path)

    # The arrival figure that the latency repeats names its clock, mode and corner
    source = None
    for name in sorted(figures):
        match = re.fullmatch(r"clock_arrival_(\w+?_clk)_(func|shift)_(\w+)_ns", name)
        if match and abs(figure(figures, name, path) - latency) < 1e-9:
            source = match.groups()
    if source is None:
        fail(f"{path}: clock_latency_ns matches no clock_arrival figure")
    arrivals = sum(1 for name in figures if name.startswith("clock_arrival_"))

    pins = set()
    registers = None
    for item in check.get("items", []):
        name, text = item.get("name", ""), item.get("text", "")
        if name.startswith("tree/"):
            found = re.match(r"(\d+) clock pins", text)
            if found:
                pins.add(int(found.group(1)))
        if name == f"port_skew/{source[1]}/{source[2]}/{source[0]}":
            found = re.search(r"of (\d+) port registers", text)
            if found:
                registers = int(found.group(1))
    if len(pins) != 1 or registers is None:
        fail(f"{path}: the items give no count of clock pins or port registers")

    clock, mode, corner = source
    text = (
        f"The sign-off command's clocks check (clocks {check.get('status')} in a run "
        f"whose verdict was {report.get('verdict')}) "
        f"measures other things than the table above. Its clock_latency_ns, {latency:.3f} ns, "
        f"is the largest of its {arrivals} mean arrivals at the registers on port paths, one "
        f"for each clock, mode and corner: that of the {registers} {clock} registers on port "
        f"paths in {mode} at {corner}, not the latest core_clk sink. Its clock_skew_ns, "
        f"{skew:.3f} ns, is one figure for the whole check, whose tree items count "
        f"{pins.pop():,} clock pins in each mode, the sinks of all three trees together, and "
        f"in shift host_clk drives all of them. Neither is held against the 3.5 ns insertion "
        f"or the 0.6 ns skew target, which only the figures above are.")
    print("4. Sign-off clock figures\n")
    print("\n".join(textwrap.wrap(text, 80)))


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: signoff_clocks.py REPORT_JSON")
    main(sys.argv[1])
