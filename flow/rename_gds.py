# =============================================================================
# rename_gds.py : GDS copy with its top cell renamed for hand-off
# =============================================================================
import pya

layout = pya.Layout()
layout.read(input)  # noqa: F821, given by -rd
tops = [cell.name for cell in layout.top_cells()]
if tops != [old_name]:  # noqa: F821
    raise SystemExit(f"expected the one top cell {old_name}, found {tops}")  # noqa: F821
if new_name != old_name and layout.cell(new_name) is not None:  # noqa: F821
    raise SystemExit(f"a cell named {new_name} already exists")  # noqa: F821
layout.top_cell().name = new_name  # noqa: F821
layout.write(output)  # noqa: F821
print(f"{output}: top cell {new_name}, {layout.cells()} cells")  # noqa: F821
