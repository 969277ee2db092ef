#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of its cells merged in."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--lef", action="append", default=[], help="LEF files, technology first")
    parser.add_argument("--cells", action="append", default=[], help="GDS files of the cells and blocks")
    parser.add_argument("--abstract", action="append", default=[],
                        help="cells that have no layout and keep their LEF abstract")
    parser.add_argument("--block", action="append", default=[],
                        help="hardened blocks, placed at their DEF location in every orientation")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # read the routed design with the technology's layer map
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: FAIL no cell {args.top} in {args.def_file}")
    print(f"gds: read {args.def_file}, {top.child_instances()} instances")

    # Replace each cell's abstract by its layout.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.cells:
        layout.read(path, merge)
        print(f"gds: merged {path}")

    # The DEF reader puts a mirrored block's reference point at its DEF
    # location, where DEF means the corner of the placed outline. Move each
    # block so that its outline's lower left corner lies there.
    moved = 0
    for name in args.block:
        cell = layout.cell(name)
        if cell is None:
            sys.exit(f"gds: FAIL no block {name} in the layout")
        for instance in list(top.each_inst()):
            if instance.cell_index != cell.cell_index():
                continue
            corner = instance.bbox().p1
            shift = instance.trans.disp - db.Vector(corner.x, corner.y)
            if shift != db.Vector(0, 0):
                instance.transform(db.Trans(shift))
                moved += 1
    print(f"gds: {moved} block instances moved to their DEF location")

    # Every cell below the top needs a layout, but for the listed abstracts.
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name in args.abstract:
            continue
        if cell.is_empty() or (cell.child_instances() == 0 and cell.bbox().empty()):
            missing.append(cell.name)
    if missing:
        sys.exit(f"gds: FAIL {len(missing)} cells have no layout: {' '.join(sorted(missing)[:10])}")

    # Drop the cells that the top does not use, and write.
    used = set(top.called_cells()) | {top.cell_index()}
    for index in [cell.cell_index() for cell in layout.each_cell()]:
        if index not in used:
            layout.delete_cell(index)
    # Write no time stamps, so that the same layout gives the same file.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"gds: wrote {args.out}, {len(used)} cells")


if __name__ == "__main__":
    main()
