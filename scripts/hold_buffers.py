#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# hold_buffers.py : hold buffer share of standard-cell area
# -----------------------------------------------------------------------------

import argparse
import re
import sys

LIMIT_PCT = 8.0

# Hold repair in the layout flow names each buffer it inserts hold<N>
HOLD_NAME = re.compile(r"hold[0-9]+")

# Fill, decap and tap cells are not logic and stay out of the cell area
EXCLUDED_CLASSES = {"CORE SPACER", "CORE WELLTAP"}

ORIENT = r"(N|S|E|W|FN|FS|FE|FW)"
COMPONENT_OPTIONS = [
    re.compile(r"SOURCE (NETLIST|DIST|USER|TIMING)"),
    re.compile(r"(PLACED|FIXED|COVER) \( -?[0-9]+ -?[0-9]+ \) " + ORIENT),
    re.compile(r"UNPLACED"),
    re.compile(r"WEIGHT [0-9]+"),
    re.compile(r"REGION \S+"),
    re.compile(r"HALO (SOFT )?-?[0-9]+ -?[0-9]+ -?[0-9]+ -?[0-9]+"),
    re.compile(r"ROUTEHALO [0-9]+ \S+ \S+"),
    re.compile(r"EEQMASTER \S+"),
    re.compile(r"MASKSHIFT [0-9]+"),
    re.compile(r"PROPERTY .+"),
]


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
# LEF: class and size of each macro
# -----------------------------------------------------------------------------

def read_lef(path, masters):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    name = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) == 2:
            name = words[1]
            masters[name] = {"class": None, "area": None}
        elif name and words[0] == "CLASS" and masters[name]["class"] is None:
            masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
        elif name and words[0] == "SIZE":
            match = re.fullmatch(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", line.strip())
            if not match:
                raise CheckError(f"{path}:{number}: unparsed SIZE line: {line.strip()}")
            masters[name]["area"] = float(match.group(1)) * float(match.group(2))
        elif name and words[0] == "END" and len(words) == 2 and words[1] == name:
            if masters[name]["class"] is None or masters[name]["area"] is None:
                raise CheckError(f"{path}: macro {name} has no CLASS or SIZE")
            name = None


# -----------------------------------------------------------------------------
# DEF: every component statement
# -----------------------------------------------------------------------------

def read_components(path):
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    declared = None
    statement = []
    start = 0
    components = []
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if declared is None:
                if words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
                    declared = int(words[1])
                continue
            if not statement and words == ["END", "COMPONENTS"]:
                break
            if not words:
                continue
            if not statement:
                start = number
            statement.extend(words)
            if statement[-1] == ";":
                components.append(parse_component(path, start, statement))
                statement = []
        else:
            if declared is None:
                raise CheckError(f"{path}: no COMPONENTS section")
            raise CheckError(f"{path}: COMPONENTS section has no end")
    if len(components) != declared:
        raise CheckError(f"{path}: {len(components)} components read, {declared} declared")
    return components


def parse_component(path, number, words):
    text = " ".join(words)
    if len(words) < 4 or words[0] != "-" or words[-1] != ";" or "+" in words[1:3]:
        raise CheckError(f"{path}:{number}: unparsed line: {text}")
    options = " ".join(words[3:-1])
    if options:
        if not options.startswith("+ "):
            raise CheckError(f"{path}:{number}: unparsed line: {text}")
        for option in options[2:].split(" + "):
            if not any(pattern.fullmatch(option) for pattern in COMPONENT_OPTIONS):
                raise CheckError(f"{path}:{number}: unparsed line: {text}")
    return words[1], words[2]


# -----------------------------------------------------------------------------
# Share of hold buffers
# -----------------------------------------------------------------------------

def measure(def_path, lef_paths):
    masters = {}
    for path in lef_paths:
        read_lef(path, masters)
    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    for name, master in read_components(def_path):
        if master not in masters:
            raise CheckError(f"{def_path}: {name} is a {master}, which no LEF defines")
        kind = masters[master]["class"]
        area = masters[master]["area"]
        is_cell = kind.startswith("CORE") and kind not in EXCLUDED_CLASSES
        if HOLD_NAME.fullmatch(name):
            if not is_cell:
                raise CheckError(f"{def_path}: hold buffer {name} is a {master} of class {kind}")
            hold_area += area
            hold_count += 1
        if is_cell:
            cell_area += area
    if cell_area <= 0.0:
        raise CheckError(f"{def_path}: no standard cells")
    return cell_area, hold_area, hold_count


def main():
    parser = argparse.ArgumentParser(description="Hold buffer area against standard-cell area")
    parser.add_argument("def_file")
    parser.add_argument("lef_files", nargs="+")
    arguments = parser.parse_args()

    try:
        cell_area, hold_area, hold_count = measure(arguments.def_file, arguments.lef_files)
    except CheckError as error:
        print(f"hold buffers FAIL  {error}")
        return 1

    share = 100.0 * hold_area / cell_area
    verdict = "pass" if share < LIMIT_PCT else "FAIL"
    print(f"standard cells  {cell_area:14.1f} um2")
    print(f"hold buffers    {hold_area:14.1f} um2  {hold_count} cells")
    print(f"hold buffers {verdict}  {share:.2f} % of cell area, limit {LIMIT_PCT:.1f} %")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
