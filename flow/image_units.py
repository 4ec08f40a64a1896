# =============================================================================
# image_units.py : placement picture, standard cells coloured by unit
# =============================================================================

import collections
import os
import re

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
sram_macros = os.environ["SRAM_MACROS"].split()
lef_files = [
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_io", "lef", "sg13g2_io.lef"),
] + [os.path.join(kit, "sg13g2_sram", "lef", f"{macro}.lef") for macro in sram_macros]

UNITS = [
    ("g_lane[0].u_lane", "lane 0", 0xe6194b),
    ("g_lane[1].u_lane", "lane 1", 0xf58231),
    ("u_loop_engine", "loop engine", 0x3cb44b),
    ("u_slip_test", "slip test", 0x008080),
    ("u_filter_engine", "filter engine", 0x4363d8),
    ("u_record_writer", "record writer", 0x911eb4),
    ("u_host_link", "host link", 0xf032e6),
    ("u_config_regs", "config registers", 0xbcbd22),
    ("u_dump_queue", "dump queue", 0x9a6324),
    ("u_sample_bus", "sample bus", 0x42d4f4),
    ("u_sample_if", "sample interface", 0x000075),
    ("u_clock_reset", "clocks and resets", 0x800000),
]
SRAM_UNITS = {
    "u_detrend_l1": "filter engine", "u_detrend_l2": "filter engine", "u_stats": "filter engine",
    "u_loop_state": "loop engine", "u_slip_hist0": "slip test", "u_slip_hist1": "slip test",
    "u_record_buf": "record writer",
}
SKIPPED = re.compile(r"^sg13g2_(fill|decap|Filler)")

# -----------------------------------------------------------------------------
# Cell sizes and the placed design
# -----------------------------------------------------------------------------

sizes = {}
for path in lef_files:
    for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)",
                                          open(path).read(), re.M | re.S):
        sizes[name] = (float(width), float(height))

text = open(def_file).read()  # noqa: F821, given by -rd
dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = [int(value) / dbu for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]

components = text.split("\nCOMPONENTS")[1].split("\nEND COMPONENTS")[0]
cells = {}
for name, master, x, y, orient in re.findall(
        r"^\s*- (\S+) (\S+) \+ (?:SOURCE \S+ \+ )?(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
    if SKIPPED.match(master):
        continue
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = int(x) / dbu, int(y) / dbu
    cells[name.replace("\\", "")] = (master, pya.DBox(x, y, x + width, y + height))

# A third lane only in the nine-channel level
if any(name.startswith("u_core.g_lane[2].u_lane.") for name in cells):
    UNITS.insert(2, ("g_lane[2].u_lane", "lane 2", 0xdaa520))

# -----------------------------------------------------------------------------
# Unit of each cell
# -----------------------------------------------------------------------------

# Registers, gates and SRAMs keep their RTL names, but the logic between them
# was flattened in synthesis. Each unnamed cell takes the unit of the nearest
# named cell over nets of at most 24 pins, so that clocks, resets, scan enable
# and the wide broadcast nets do not carry a unit across the core.
unit = {}
for name in cells:
    for prefix, label, _ in UNITS:
        if name.startswith(f"u_core.{prefix}."):
            unit[name] = label
            break

neighbours = collections.defaultdict(list)
nets = text.split("\nNETS")[1].split("\nEND NETS")[0]
for body in re.findall(r"^\s*- \S+(.*?);", nets, re.M | re.S):
    pins = [inst.replace("\\", "") for inst in re.findall(r"\( (\S+) \S+ \)", body) if inst != "PIN"]
    pins = [inst for inst in pins if inst in cells]
    if 2 <= len(pins) <= 24:
        for inst in pins:
            neighbours[inst].extend(pins)

frontier = sorted(unit)
while frontier:
    reached = []
    for inst in frontier:
        for other in neighbours[inst]:
            if other not in unit:
                unit[other] = unit[inst]
                reached.append(other)
    frontier = reached

# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("sora_pissodes")
styles = []


def layer(color, fill=True, width=1):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((index, color, fill, width))
    return top.shapes(index)


def label(shapes, string, x, y, size, halign=pya.HAlign.HAlignLeft):
    item = pya.DText(string, pya.DTrans(x, y))
    item.size = size
    item.halign = halign
    item.valign = pya.VAlign.VAlignCenter
    shapes.insert(item)


unit_shapes = {label_text: layer(color) for _, label_text, color in UNITS}
other_shapes = layer(0xa9a9a9)
ring_shapes = layer(0x707070)
sram_shapes = layer(0x000000, fill=False, width=3)
text_shapes = layer(0x000000, fill=False)
outline = layer(0x000000, fill=False, width=2)

outline.insert(pya.DBox(*die))
srams = []
for name, (master, box) in cells.items():
    if master.startswith("RM_IHPSG13"):
        srams.append((name, box))
    elif master.startswith("sg13g2_IOPad") or master.startswith("sg13g2_Corner"):
        ring_shapes.insert(box)
    elif name in unit:
        unit_shapes[unit[name]].insert(box)
    else:
        other_shapes.insert(box)

for name, box in srams:
    sram_shapes.insert(box)
    short = name.split(".")[-2]
    centre = box.center()
    label(text_shapes, short, centre.x, centre.y + 24, 40, pya.HAlign.HAlignCenter)
    label(text_shapes, SRAM_UNITS.get(short, ""), centre.x, centre.y - 24, 32, pya.HAlign.HAlignCenter)

# Legend to the right of the die
legend_x = die[2] + 80
legend_y = die[3] - 120
rows = [(label_text, unit_shapes[label_text]) for _, label_text, _ in UNITS]
rows += [("unassigned logic", other_shapes), ("pad ring", ring_shapes)]
for label_text, shapes in rows:
    shapes.insert(pya.DBox(legend_x, legend_y - 35, legend_x + 70, legend_y + 35))
    label(text_shapes, label_text, legend_x + 100, legend_y, 44)
    legend_y -= 120
sram_shapes.insert(pya.DBox(legend_x, legend_y - 35, legend_x + 70, legend_y + 35))
label(text_shapes, "SRAM and its unit", legend_x + 100, legend_y, 44)

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for index, color, fill, width in styles:
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(index).layer}/0@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0 if fill else 1
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.max_hier()
view.zoom_box(pya.DBox(die[0] - 40, die[1] - 40, die[2] + 1100, die[3] + 40))
width = int(image_width)  # noqa: F821, given by -rd
view.save_image(image_file, width, int(width * (die[3] - die[1] + 80) / (die[2] - die[0] + 1140)))  # noqa: F821

counts = collections.Counter(unit.get(name, "unassigned") for name, (master, _) in cells.items()
                             if master.startswith("sg13g2_") and not master.startswith(("sg13g2_IOPad", "sg13g2_Corner")))
for label_text, count in sorted(counts.items()):
    print(f"{label_text:20s} {count:7d} cells")
print(f"wrote {image_file}")  # noqa: F821
