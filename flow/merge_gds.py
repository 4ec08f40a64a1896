# =============================================================================
# merge_gds.py : routed DEF and cell layouts into one GDS
# =============================================================================

import os
import sys

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
refs = os.path.join(kit, "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_macros = os.environ["SRAM_MACROS"].split()

lef_files = [
    os.path.join(refs, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(refs, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(refs, "sg13g2_io", "lef", "sg13g2_io.lef"),
] + [os.path.join(refs, "sg13g2_sram", "lef", f"{macro}.lef") for macro in sram_macros]

gds_files = [
    os.path.join(refs, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(refs, "sg13g2_io", "gds", "sg13g2_io.gds"),
] + [os.path.join(refs, "sg13g2_sram", "gds", f"{macro}.gds") for macro in sram_macros]

# -----------------------------------------------------------------------------
# DEF with the kit's layer map; cells take their GDS layouts
# -----------------------------------------------------------------------------

technology = pya.Technology()
technology.load(os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layout_files = gds_files

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821, given by -rd

# Every placed cell must have drawn a layout; an empty one means a missing GDS.
top = layout.top_cell()
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() or cell.bbox().empty():
        empty.append(cell.name)
if empty:
    print("cells without layout: " + " ".join(sorted(empty)))
    sys.exit(1)

# -----------------------------------------------------------------------------
# Bond pads: one beside the bond edge of each pad, as instances of the
# platform's bond pad cell, joined to the pad by a bridge on every metal
# -----------------------------------------------------------------------------

# The I/O cells carry their pad metal only 3 um into the cell on Metal3 to
# TopMetal1, so a bond pad that abuts them leaves less than the recommended
# 7 um of metal where it leaves the pad opening (rule Pad.fR, run r07). The
# bond pad stands 7 um off the bond edge, and a bridge as wide as its metal
# fills the gap.
bridge_um = 7.0
bridge_layers = [(10, 0), (30, 0), (50, 0), (67, 0), (126, 0), (134, 0)]

bond_layout = pya.Layout()
bond_layout.read(os.path.join(platform, "gds", "bondpad_70x70.gds"))
bond_source = bond_layout.cell("bondpad_70x70")
bond_cell = layout.create_cell("bondpad_70x70")
bond_cell.copy_tree(bond_source)

# The platform's bond pad joins TopMetal2 to TopMetal1 through TopVia2 under
# its passivation opening, where bonding can crack them (kit rule Pad.kR,
# run r12). Those vias are taken out, and two rows of TopVia2 in the bridge,
# outside the opening, join the two top metals instead.
top_via = layout.layer(133, 0)
for index in [bond_cell.cell_index()] + list(bond_cell.called_cells()):
    layout.cell(index).shapes(top_via).clear()

via_um = 0.9
via_pitch_um = 2.0
bridge_vias = []
for row_um in (-5.5, -3.5):
    for column in range(34):
        x_um = 7.0 + column * via_pitch_um
        bridge_vias.append(pya.DBox(x_um - via_um / 2, row_um - via_um / 2,
                                    x_um + via_um / 2, row_um + via_um / 2).to_itype(layout.dbu))

pads = [inst for inst in top.each_inst() if inst.cell.name.startswith("sg13g2_IOPad")]
offset = pya.Trans(int(5.0 / layout.dbu), int(-(70.0 + bridge_um) / layout.dbu))
bridge = pya.Box(int(5.0 / layout.dbu), int(-bridge_um / layout.dbu), int(75.0 / layout.dbu), 0)
for pad in pads:
    top.insert(pya.CellInstArray(bond_cell.cell_index(), pad.trans * offset))
    for layer, datatype in bridge_layers:
        top.shapes(layout.layer(layer, datatype)).insert(bridge.transformed(pad.trans))
    for via in bridge_vias:
        top.shapes(top_via).insert(via.transformed(pad.trans))
print(f"drew {len(pads)} bond pads, {len(bridge_vias)} bridge vias each")

layout.write(gds_file)  # noqa: F821, given by -rd
print(f"merged {def_file} into {gds_file}, top cell {top.name}")  # noqa: F821
