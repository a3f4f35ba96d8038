# GDS of a level: the routed DEF streamed with the cell layouts merged in
#
# Run as: klayout -zz -r flow/gds_merge.py -rd design_name=NAME -rd in_def=DEF -rd in_files="GDS ..."
#         -rd tech_file=LYT -rd out_file=GDS [-rd via_prefix=PREFIX]
#
# The steps follow the flow's own stream script (util/def2stream.py of OpenROAD-flow-scripts): read the DEF through
# the technology's LEF files, clear every cell but the top and the DEF's via cells, read the layouts of the cells,
# and copy the top's tree into a new layout. One step is added: with via_prefix set, the DEF's via cells are renamed
# before the layouts are read. KLayout adds the shapes of a cell that it reads to the cell of the same name that it
# already holds, and a hardened block's GDS brings via cells under the names that the router gives (VIA45_1_2_58_58
# and so on) with other enclosures than the level's own vias of that name. Merged, both took the union of the two,
# so that the block's cell no longer matched its library GDS and the top's vias grew.
#
# GDS_ALLOW_EMPTY (environment): a regular expression of cells that may stay empty.
# Exit status: the number of errors (an empty cell that is not allowed, an orphan cell, a via cell that took shapes
# from a merged layout).
import os
import re
import sys

import pya


def merge(tech_file, in_def, design_name, in_files, out_file, via_prefix, allow_empty):
    errors = 0
    tech = pya.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options

    layout = pya.Layout()
    layout.read(in_def, options)
    top_index = layout.cell(design_name).cell_index()

    # Clear the LEF cells; keep the DEF's via cells, which hold the level's own via geometry
    via_cells = []
    for cell in layout.each_cell():
        if cell.cell_index() == top_index:
            continue
        if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
            via_cells.append(cell)
        else:
            cell.clear()

    # Give the level's via cells names of their own
    if via_prefix:
        for cell in via_cells:
            cell.name = via_prefix + cell.name
        print("[INFO] {0} via cells of the DEF renamed with the prefix {1}".format(len(via_cells), via_prefix))

    def shape_count(cell):
        return sum(cell.shapes(index).size() for index in layout.layer_indexes())

    before = {cell.cell_index(): shape_count(cell) for cell in via_cells}
    for name in in_files.split():
        print("\t{0}".format(name))
        layout.read(name)

    # A level's via cell that a read layout added to would now hold two geometries
    for cell in via_cells:
        if shape_count(cell) != before[cell.cell_index()]:
            print("[ERROR] via cell '{0}' took shapes from a merged layout".format(cell.name))
            errors += 1

    out = pya.Layout()
    out.dbu = layout.dbu
    top = out.create_cell(design_name)
    top.copy_tree(layout.cell(design_name))

    regex = re.compile(allow_empty) if allow_empty else None
    if allow_empty:
        print("[INFO] GDS_ALLOW_EMPTY={0}".format(allow_empty))
    missing = False
    for cell in out.each_cell():
        if cell.is_empty():
            missing = True
            if regex is not None and regex.match(cell.name):
                print("[WARNING] LEF Cell '{0}' ignored. Matches GDS_ALLOW_EMPTY.".format(cell.name))
            else:
                print("[ERROR] LEF Cell '{0}' has no matching GDS/OAS cell. Cell will be empty.".format(cell.name))
                errors += 1
    if not missing:
        print("[INFO] All LEF cells have matching GDS/OAS cells")

    orphans = [cell.name for cell in out.each_cell() if cell.name != design_name and cell.parent_cells() == 0]
    for name in orphans:
        print("[ERROR] Found orphan cell '{0}'".format(name))
        errors += 1
    if not orphans:
        print("[INFO] No orphan cells in the final layout")

    out.write(out_file)
    print("[INFO] wrote {0} with {1} cells".format(out_file, out.cells()))
    return errors


sys.exit(merge(tech_file, in_def, design_name, in_files, out_file,  # noqa: F821 (set by klayout -rd)
               globals().get("via_prefix", ""), os.environ.get("GDS_ALLOW_EMPTY", "")))
