#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# idle_power.py : idle against full-load standard-cell power
# -----------------------------------------------------------------------------

import argparse
import json
import math
import re
import sys

LIMIT_PCT = 15.0
FIGURES = ("power_mw", "macro_power_mw", "pad_power_mw")


class CheckError(Exception):
    pass


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise CheckError(f"{path} is not JSON: {error}")
    if not isinstance(report, dict):
        raise CheckError(f"{path} holds no report")
    return report


def power_check(path, report):
    power = report.get("checks", {}).get("power")
    if not isinstance(power, dict):
        raise CheckError(f"{path} has no power check")
    if power.get("status") != "pass":
        raise CheckError(f"{path}: the power check ended as {power.get('status')!r}")
    return power


# Standard-cell power is what remains once the SRAMs and the pad ring are taken out
def cell_power(path, power):
    figures = power.get("figures", {})
    values = {}
    for name in FIGURES:
        entry = figures.get(name)
        value = entry.get("value") if isinstance(entry, dict) else None
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise CheckError(f"{path} has no figure {name}")
        values[name] = float(value)
    cells = values["power_mw"] - values["macro_power_mw"] - values["pad_power_mw"]
    if cells <= 0.0:
        raise CheckError(f"{path}: standard-cell power {cells:.4f} mW is not positive")
    return values, cells


def run_name(path, power):
    for item in power.get("items", []):
        if item.get("name") == "total":
            match = re.search(r" on the run (\S+), ", item.get("text", ""))
            if match:
                return match.group(1)
    raise CheckError(f"{path} does not say which bench run it measured")


# Both runs must measure one layout, or the ratio compares two designs
def layout_input(path, report):
    inputs = report.get("inputs")
    if not isinstance(inputs, dict):
        raise CheckError(f"{path} lists no inputs")
    layouts = {name: digest for name, digest in inputs.items() if name.endswith((".def", ".odb"))}
    if not layouts:
        raise CheckError(f"{path} names no layout among its inputs")
    return layouts


def main():
    parser = argparse.ArgumentParser(description="Idle standard-cell power against full load")
    parser.add_argument("workload_report")
    parser.add_argument("idle_report")
    parser.add_argument("--workload-run", default="test=workload")
    parser.add_argument("--idle-run", default="test=idle")
    arguments = parser.parse_args()

    runs = (("workload", arguments.workload_report, arguments.workload_run),
            ("idle", arguments.idle_report, arguments.idle_run))
    try:
        rows = []
        layouts = []
        for label, path, wanted in runs:
            report = read_report(path)
            power = power_check(path, report)
            measured = run_name(path, power)
            if measured != wanted:
                raise CheckError(f"{path} measured the run {measured}, not {wanted}")
            values, cells = cell_power(path, power)
            layouts.append(layout_input(path, report))
            rows.append((label, values, cells))
        if layouts[0] != layouts[1]:
            raise CheckError("the two reports were measured on different layouts")
    except CheckError as error:
        print(f"idle power FAIL  {error}")
        return 1

    print(f"{'run':10s} {'total mW':>10s} {'macros mW':>10s} {'pads mW':>10s} {'cells mW':>10s}")
    for label, values, cells in rows:
        print(f"{label:10s} {values['power_mw']:10.3f} {values['macro_power_mw']:10.3f} "
              f"{values['pad_power_mw']:10.3f} {cells:10.3f}")
    share = 100.0 * rows[1][2] / rows[0][2]
    verdict = "pass" if share <= LIMIT_PCT else "FAIL"
    print(f"idle power {verdict}  {share:.1f} % of full load, limit {LIMIT_PCT:.0f} %")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
