# ----------------------------------------------------------------------------
# gds.py  Stream a routed DEF to GDS with the kit's cells
# ----------------------------------------------------------------------------

import argparse
import os
import sys
import tempfile

import klayout.db as db

VIA_LAYERS = {"V1": 21, "V2": 25, "V3": 35, "V4": 45}


def read_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--technology", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--black-box", nargs="*", default=[])
    parser.add_argument("--block", nargs="*", default=[], metavar="NAME=GDS")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


# ---- DEF ----
# The LEF files are given with full paths, and none is read from the DEF's
# folder: the technology file names its LEF relative to the DEF, and a DEF
# read from elsewhere would lose its vias with a warning only. The build
# folder also holds the partition's own abstract, which would clash with the
# top cell.
def read_def(arguments):
    technology = db.Technology()
    technology.load(arguments.technology)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = arguments.lef
    config.read_lef_with_def = False
    config.produce_regions = False
    config.produce_placement_blockages = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    if not layout.has_cell(arguments.top):
        sys.exit(f"gds: the DEF has no design {arguments.top}")
    return layout


# ---- Cells ----
# Every master read from LEF is emptied and then filled from the kit's GDS,
# so that each stays an instance with the library's own layout. Via cells
# made from the DEF are kept as they are.
def merge_cells(layout, arguments):
    top = layout.cell(arguments.top)
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in arguments.gds:
        layout.read(path)

    for block in arguments.block:
        merge_block(layout, *block.split("=", 1))

    streamed = db.Layout()
    streamed.dbu = layout.dbu
    streamed.create_cell(arguments.top).copy_tree(top)
    return streamed


# ---- Hardened blocks ----
# A block's own GDS takes the place of its empty master. Cells of the same
# name in both are kept once, as the layout has them (the kit's library
# cells, the vias of the technology); a cell of the block whose drawing
# differs from the layout's cell of that name takes the block's name in
# front. The master from LEF gives way to the block's top cell, and the
# instances move over to it.
def same_drawing(first, second):
    layers = {}
    for cell in (first, second):
        layout = cell.layout()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), {})[id(cell)] = index
    for indexes in layers.values():
        regions = [db.Region(cell.begin_shapes_rec(indexes[id(cell)])) if id(cell) in indexes else db.Region()
                   for cell in (first, second)]
        if not (regions[0] ^ regions[1]).is_empty():
            return False
    return True


def merge_block(layout, name, path):
    if not layout.has_cell(name):
        sys.exit(f"gds: the DEF has no master {name} for {path}")
    master = layout.cell(name)
    if not master.is_empty():
        sys.exit(f"gds: master {name} is not empty before its GDS is merged")
    block = db.Layout()
    block.read(path)
    if not block.has_cell(name):
        sys.exit(f"gds: {path} has no cell {name}")
    renamed = 0
    for index in block.cell(name).called_cells():
        cell = block.cell(index)
        if layout.has_cell(cell.name) and not same_drawing(cell, layout.cell(cell.name)):
            cell.name = f"{name}_{cell.name}"
            renamed += 1

    with tempfile.TemporaryDirectory() as folder:
        copy = os.path.join(folder, "block.gds")
        block.write(copy)
        master.name = f"{name}$lef"
        options = db.LoadLayoutOptions()
        options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
        layout.read(copy, options)
    drawn = layout.cell(name)
    moved = 0
    for parent in layout.each_cell():
        for instance in list(parent.each_inst()):
            if instance.cell_index == master.cell_index():
                instance.cell_index = drawn.cell_index()
                moved += 1
    layout.delete_cell(master.cell_index())
    if drawn.is_empty() or not moved:
        sys.exit(f"gds: {path} did not reach the instances of {name}")
    print(f"gds: {name} from {path}, {moved} instances, {renamed} cells renamed")


# ---- Checks ----
def check(streamed, arguments):
    top = streamed.cell(arguments.top)
    faults = []

    empty = sorted(streamed.cell(index).name for index in top.each_child_cell()
                   if streamed.cell(index).is_empty() and streamed.cell(index).name not in arguments.black_box)
    if empty:
        faults.append(f"{len(empty)} masters have no layout in the GDS files: {' '.join(empty[:10])}")

    for name, number in VIA_LAYERS.items():
        index = streamed.find_layer(number, 0)
        if index is None or top.begin_shapes_rec(index).at_end():
            faults.append(f"no {name} cut in the design: the routing lost its vias")

    tops = [cell.name for cell in streamed.top_cells()]
    if tops != [arguments.top]:
        faults.append(f"top cells {' '.join(tops)}, not {arguments.top} alone")
    return faults


def main():
    arguments = read_arguments()
    streamed = merge_cells(read_def(arguments), arguments)
    faults = check(streamed, arguments)
    for fault in faults:
        print(f"gds: {fault}")
    if faults:
        sys.exit(1)

    # Without timestamps a GDS written again from the same DEF is the same
    # file, so that a sign-off run of a block still matches its GDS.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    streamed.write(arguments.out, options)
    top = streamed.cell(arguments.top)
    instances = sum(1 for _ in top.each_inst())
    print(f"gds: {arguments.out}, {instances} instances under {arguments.top}, "
          f"{sum(1 for _ in top.each_child_cell())} masters and via cells")


if __name__ == "__main__":
    main()
