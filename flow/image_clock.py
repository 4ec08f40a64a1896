# =============================================================================
# image_clock.py : routed core_clk tree from the final DEF
# =============================================================================

import os
import re

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
sram_macros = os.environ["SRAM_MACROS"].split()
lef_files = [
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_io", "lef", "sg13g2_io.lef"),
] + [os.path.join(kit, "sg13g2_sram", "lef", f"{macro}.lef") for macro in sram_macros]

# -----------------------------------------------------------------------------
# Cells: size and output pins
# -----------------------------------------------------------------------------

sizes = {}
outputs = {}
for path in lef_files:
    for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", open(path).read(), re.M | re.S):
        size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
        sizes[name] = (float(size.group(1)), float(size.group(2)))
        outputs[name] = {pin for pin in re.findall(r"^\s*PIN (\S+)", body, re.M)
                         if re.search(rf"^\s*PIN {re.escape(pin)}\b.*?DIRECTION OUTPUT.*?^\s*END {re.escape(pin)}\b",
                                      body, re.M | re.S)}

text = open(def_file).read()  # noqa: F821, given by -rd
dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = [int(value) / dbu for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]

masters = {}
boxes = {}
components = text.split("\nCOMPONENTS")[1].split("\nEND COMPONENTS")[0]
for name, master, x, y, orient in re.findall(
        r"^\s*- (\S+) (\S+) \+ (?:SOURCE \S+ \+ )?(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
    masters[name] = master
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = int(x) / dbu, int(y) / dbu
    boxes[name] = pya.DBox(x, y, x + width, y + height)

# -----------------------------------------------------------------------------
# Nets: pins and routed segments
# -----------------------------------------------------------------------------

net_pins = {}
net_routes = {}
pin_net = {}
nets = text.split("\nNETS")[1].split("\nEND NETS")[0]
for name, body in re.findall(r"^\s*- (\S+)(.*?);", nets, re.M | re.S):
    connections = re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0])
    net_pins[name] = connections
    for inst, pin in connections:
        pin_net[(inst, pin)] = name
    net_routes[name] = body

# The tree from the pad through the functional input of the test clock mux,
# buffers, inverters and clock gates. A net is a branch once it lies below a
# clock gate.
TREE_CELL = re.compile(r"^sg13g2_(buf|inv|clk|dlygate|mux2|\w*lgcp)")
pad = next(inst for inst, pin in net_pins["core_clk"] if pin == "pad")
tree = {}
gates = []
frontier = [(pin_net[(pad, "p2c")], "trunk")]
while frontier:
    net, kind = frontier.pop()
    if net in tree:
        continue
    tree[net] = kind
    for inst, pin in net_pins.get(net, []):
        master = masters.get(inst, "")
        if not TREE_CELL.match(master) or pin in outputs.get(master, ()):
            continue
        if "mux2" in master and pin != "A0":
            continue
        if "lgcp" in master:
            if pin != "CLK":
                continue
            gates.append(inst)
        below = "branch" if "lgcp" in master or kind == "branch" else "trunk"
        for out in outputs[master]:
            if (inst, out) in pin_net:
                frontier.append((pin_net[(inst, out)], below))


def segments(body):
    if "+ ROUTED" not in body:
        return
    for statement in re.split(r"\bNEW\b", body.split("+ ROUTED", 1)[1]):
        last = None
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", statement):
            point = (int(x) if x != "*" else last[0], int(y) if y != "*" else last[1])
            if last is not None and point != last:
                yield last, point
            last = point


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


ring = layer(0xc8c8c8)
srams = layer(0x909090, fill=False, width=2)
outline = layer(0x000000, fill=False, width=2)
wires = {"trunk": layer(0xd62728, width=2), "branch": layer(0x1f77b4, width=1)}
gate_marks = layer(0x000000)
words = layer(0x000000, fill=False)

outline.insert(pya.DBox(*die))
for name, master in masters.items():
    if master.startswith(("sg13g2_IOPad", "sg13g2_Corner")):
        ring.insert(boxes[name])
    elif master.startswith("RM_IHPSG13"):
        srams.insert(boxes[name])

# Wires are drawn 3 um wide, about one pixel of the picture
for net, kind in tree.items():
    for start, end in segments(net_routes.get(net, "")):
        path = pya.DPath([pya.DPoint(start[0] / dbu, start[1] / dbu), pya.DPoint(end[0] / dbu, end[1] / dbu)], 3.0)
        wires[kind].insert(path)
for inst in gates:
    centre = boxes[inst].center()
    gate_marks.insert(pya.DBox(centre.x - 8, centre.y - 8, centre.x + 8, centre.y + 8))


def label(string, x, y):
    item = pya.DText(string, pya.DTrans(x, y))
    item.size = 44
    item.valign = pya.VAlign.VAlignCenter
    words.insert(item)


legend_x = die[2] + 80
legend_y = die[3] - 120
for string, shapes in (("ungated, from the pad", wires["trunk"]), ("below a clock gate", wires["branch"]),
                       ("clock gate", gate_marks), ("SRAM", srams)):
    shapes.insert(pya.DBox(legend_x, legend_y - 20, legend_x + 70, legend_y + 20))
    label(string, legend_x + 100, legend_y)
    legend_y -= 120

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
view.zoom_box(pya.DBox(die[0] - 40, die[1] - 40, die[2] + 1000, die[3] + 40))
width = int(image_width)  # noqa: F821, given by -rd
view.save_image(image_file, width, int(width * (die[3] - die[1] + 80) / (die[2] - die[0] + 1040)))  # noqa: F821

trunk = sum(1 for kind in tree.values() if kind == "trunk")
print(f"core_clk tree: {len(tree)} nets, {trunk} above the clock gates, {len(gates)} clock gates")
print(f"wrote {image_file}")  # noqa: F821
