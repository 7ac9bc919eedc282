"""Stream the final DEF of cse with the kit's cell layouts into one GDS."""

import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--tech", required=True, help="KLayout technology file, for the layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--empty", action="append", default=[], help="pattern of a cell that has no layout")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    # The technology file names its LEF relative to the DEF's folder, so the views are given here.
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")

    # Cells drawn from LEF are emptied and then filled from the kit's layouts, by name.
    drawn = set()
    for path in args.gds:
        cells = db.Layout()
        cells.read(path)
        drawn.update(cell.name for cell in cells.each_cell())
    used = {layout.cell(index).name for index in top.called_cells()}
    for name in used:
        if name in drawn or any(fnmatch.fnmatch(name, pattern) for pattern in args.empty):
            layout.cell(name).clear()
    for path in args.gds:
        layout.read(path)

    missing = sorted(name for name in used if name not in drawn and layout.cell(name).is_empty()
                     and not any(fnmatch.fnmatch(name, pattern) for pattern in args.empty))
    if missing:
        sys.exit(f"merge_gds: {len(missing)} cells without a layout, such as {' '.join(missing[:5])}")

    # Only the design's own tree is written, not the rest of the kit's cells.
    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(args.top).copy_tree(top)
    output.write(args.output)
    empty = sorted(name for name in used if any(fnmatch.fnmatch(name, pattern) for pattern in args.empty))
    print(f"gds: {args.output}, {len(used)} cells under {args.top}, left empty: {' '.join(empty) or 'none'}")


if __name__ == "__main__":
    main()
