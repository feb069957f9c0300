"""Stream a finished level to GDS: its DEF, the kit's cell layouts and the partitions' own GDS."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="the kit's cell layouts")
    parser.add_argument("--block", action="append", default=[], help="NAME=GDS of a hardened partition")
    parser.add_argument("--allow-empty", default="", help="cells that may stay without layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The LEF paths are given in full: relative ones in the technology file count
    # from the DEF's folder, and a missing technology LEF loses every via.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: {args.def_file} has no cell {args.top}")

    # Cells come in with their LEF outlines; their content is taken from the layouts
    # below. Vias that the DEF reader built stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()

    # A partition's abstract is swapped for its own GDS. Reading with SkipNewCell
    # keeps the kit's cells that already stand, so none is drawn twice.
    blocks = dict(entry.split("=", 1) for entry in args.block)
    abstracts = {}
    for name in blocks:
        abstract = layout.cell(name)
        if abstract is None:
            sys.exit(f"gds: the DEF places no partition {name}")
        abstract.name = name + "_abstract"
        abstracts[name] = abstract.cell_index()

    for path in args.gds:
        layout.read(path)

    skip = db.LoadLayoutOptions()
    skip.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for name, path in blocks.items():
        layout.read(path, skip)
        partition = layout.cell(name)
        if partition is None:
            sys.exit(f"gds: {path} has no cell {name}")
        for instance in list(top.each_inst()):
            if instance.cell_index == abstracts[name]:
                instance.cell_index = partition.cell_index()
        layout.delete_cell(abstracts[name])

    # Only what the top cell reaches goes out
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    faults = 0
    for cell in result.each_cell():
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            print(f"gds: cell {cell.name} has no layout")
            faults += 1

    # The routing's vias must be drawn: V2 to V5 (GDS layers 25 to 55) each have shapes
    for number in (25, 35, 45, 55):
        layer = result.find_layer(number, 0)
        if layer is None or result.top_cell().begin_shapes_rec(layer).at_end():
            print(f"gds: no via on layer {number}/0")
            faults += 1

    if faults:
        sys.exit(f"gds: {faults} faults, {args.out} not written")
    result.write(args.out)
    print(f"gds: wrote {args.out} with {result.cells()} cells")


if __name__ == "__main__":
    main()
