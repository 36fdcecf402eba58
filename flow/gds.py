# ============================================================================
# gds.py  Routed DEF merged with the kit's cell layouts
# ============================================================================

# Run by KLayout (-zz -r), which defines the settings below from its -rd
# options. lef_files, cell_gds and block_gds are lists separated by spaces,
# and allow_empty is a regular expression of the cells that have no layout.

import os
import re
import sys

import pya

SETTINGS = ("def_file", "gds_out", "top", "technology", "lef_files", "cell_gds", "block_gds", "allow_empty")


def fail(text):
    # KLayout takes SystemExit as a normal end, so the exit status is set here.
    print(f"gds.py: {text}", flush=True)
    os._exit(1)


def shape_set(layout, cell):
    # In microns, since a block's layout may come in another database unit
    shapes = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            drawn = shape.dtext if shape.is_text() else shape.dpolygon
            shapes.add((info.layer, info.datatype, str(drawn)))
    for instance in cell.each_inst():
        shapes.add((instance.cell.name, str(instance.dcplx_trans)))
    return shapes


def merge(settings):
    technology = pya.Technology()
    technology.load(settings["technology"])
    options = technology.load_layout_options

    # The technology names its LEF files relative to a folder of its own,
    # which a DEF read from elsewhere would lose with its vias, so every LEF
    # is named by its full path.
    options.lefdef_config.lef_files = settings["lef_files"].split()
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(settings["def_file"], options)
    top_name = settings["top"]
    top = layout.cell(top_name)
    if top is None:
        fail(f"no cell {top_name} in {settings['def_file']}")

    # Cell bodies drawn from the LEF are emptied, so that the kit's layouts
    # fill them. The vias that the DEF reader made stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in settings["cell_gds"].split():
        layout.read(path)

    # A hardened block's layout replaces its cell whole. It carries the kit's
    # cells and vias of its own under the same names, which must then be
    # the same shapes as the top's, or the top's would change with it.
    for path in settings["block_gds"].split():
        block = pya.Layout()
        block.read(path)
        for cell in block.each_cell():
            mine = layout.cell(cell.name)
            if mine is None or mine.is_empty() or cell.name == top_name:
                continue
            if shape_set(layout, mine) != shape_set(block, cell):
                fail(f"cell {cell.name} of {path} differs from the top's own")
        replace = pya.LoadLayoutOptions()
        replace.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
        layout.read(path, replace)

    # Only the top's own tree is written.
    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top_name).copy_tree(layout.cell(top_name))

    allowed = re.compile(settings["allow_empty"])
    faults = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed.fullmatch(cell.name):
                print(f"gds.py: {cell.name} has no layout and stays empty, as allowed")
            else:
                print(f"gds.py: {cell.name} has no layout")
                faults += 1
        elif cell.name != top_name and cell.parent_cells() == 0:
            print(f"gds.py: {cell.name} is not placed in {top_name}")
            faults += 1
    if faults:
        fail(f"{faults} faults, no GDS written")

    merged.write(settings["gds_out"])
    print(f"gds.py: wrote {settings['gds_out']} with {merged.cells()} cells")


missing = [name for name in SETTINGS if name not in globals()]
if missing:
    fail(f"no value for {', '.join(missing)}")
merge({name: globals()[name] for name in SETTINGS})
