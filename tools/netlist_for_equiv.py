# =============================================================================
# netlist_for_equiv.py : netlist copy with pads as wires, for eqcheck
# =============================================================================

"""Copy a netlist for eqcheck. Signal pads become assignments and supply pads
go, so that the constant on scan_en reaches the scan flops (a pad is a black
box to the checker, whose outputs would be free). Listed output ports leave
the port list, and cells without a logic view (bond pads, I/O fillers,
corners, fill cells) are dropped."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
dropped_ports = [port for port in (sys.argv[3].split(",") if len(sys.argv) > 3 else []) if port]

text = open(source).read()
header_end = text.index(";") + 1
header = text[:header_end]
for port in dropped_ports:
    header = re.sub(r"\s*\b%s\b\s*,?" % re.escape(port), " ", header)
header = re.sub(r",\s*\)", ")", header)
body = text[header_end:]
for port in dropped_ports:
    declared = re.search(r"\bwire(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port), body)
    body = re.sub(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port), "" if declared else r"wire\1 %s;" % port, body)

instance = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
pin = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
physical = re.compile(r"^(bondpad_\w+|sg13g2_Filler\w+|sg13g2_Corner|sg13g2_fill_\w+|sg13g2_decap_\w+)$")


def rewrite(match):
    cell, connections = match.group(1), match.group(3)
    if physical.match(cell) or cell in ("sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"):
        return ""
    pins = dict(pin.findall(connections + ","))
    # A trailing space ends an escaped name before the semicolon
    if cell == "sg13g2_IOPadIn":
        return "\n  assign %s = %s ;" % (pins["p2c"], pins["pad"]) if pins.get("p2c") and pins.get("pad") else ""
    if cell.startswith("sg13g2_IOPadOut"):
        return "\n  assign %s = %s ;" % (pins["pad"], pins["c2p"]) if pins.get("c2p") and pins.get("pad") else ""
    return match.group(0)


body = instance.sub(rewrite, body)
open(target, "w").write(header + body)
