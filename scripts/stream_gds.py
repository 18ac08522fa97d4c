"""Stream a routed DEF to GDS with the cells' own layouts.

klayout -zz -r scripts/stream_gds.py -rd tech=LYT -rd lefs="..." -rd in_def=DEF -rd cells="GDS ..."
        -rd top=NAME -rd out=GDS [-rd allow_empty=REGEX]
"""

import re
import sys

import pya

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def main():
    technology = pya.Technology()
    technology.load(tech)
    options = technology.load_layout_options
    # The technology names its LEFs relative to the DEF's folder; give them by full path instead,
    # or a DEF streamed from elsewhere loses its vias with only a warning.
    options.lefdef_config.lef_files = lefs.split()

    layout = pya.Layout()
    layout.read(in_def, options)
    top_cell = layout.cell(top)
    if top_cell is None:
        sys.exit(f"stream_gds: {in_def} has no cell {top}")

    # Cells come from their GDS, vias stay as the DEF drew them. A block's GDS brings the kit's cells
    # again; a later file replaces a cell rather than adding its shapes a second time.
    for cell in layout.each_cell():
        if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    replace = pya.LoadLayoutOptions()
    replace.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
    for path in cells.split():
        layout.read(path, replace)

    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(top).copy_tree(layout.cell(top))
    result_top = result.cell(top)

    allowed = re.compile(allow_empty) if allow_empty else None
    errors = 0
    for cell in result.each_cell():
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            print(f"stream_gds: cell {cell.name} has no layout")
            errors += 1
        if cell.cell_index() != result_top.cell_index() and cell.parent_cells() == 0:
            print(f"stream_gds: cell {cell.name} is placed nowhere")
            errors += 1

    # Block pins are drawn on the pin datatype only. Copy them to the drawn one, so that the checks
    # and the wires of a parent see them as metal.
    copied = 0
    for index in result.layer_indexes():
        info = result.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        drawn = result.layer(info.layer, DRAWN_DATATYPE)
        for shape in result_top.shapes(index).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                result_top.shapes(drawn).insert(shape)
                copied += 1

    result.write(out)
    print(f"stream_gds: {out}, {copied} pin shapes copied to datatype {DRAWN_DATATYPE}, {errors} faults")
    if errors:
        sys.exit(1)


allow_empty = globals().get("allow_empty", "")
main()
