#!/usr/bin/env python3
"""GDS merge of a routed layout."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="routed layout")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells")
    parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout (regular expression)")
    parser.add_argument("--out", required=True, help="merged GDS")
    args = parser.parse_args()

    # Take the platform's layer map and reader settings
    print(f"merge_gds: reading the technology {args.tech}")
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.paths_relative_to_cwd = True
    config.read_lef_with_def = False
    config.lef_files = args.lef
    config.macro_layout_files = args.gds

    # Read the layout with the cells' own layouts
    # Cells found in the GDS files come in as they are and stay instances. LEF geometry is
    # never drawn for a cell, so a macro without a layout is left as an empty cell.
    config.macro_resolution_mode = 2
    print(f"merge_gds: reading {args.layout} with {len(args.lef)} LEF and {len(args.gds)} GDS files")
    layout = db.Layout()
    layout.read(args.layout, options)
    top = layout.top_cell()

    # Check that every cell has a layout
    allowed = re.compile(args.allow_empty)
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.child_cells() == 0)
    missing = [name for name in empty if not allowed.search(name)]
    print(f"merge_gds: {layout.cells()} cells, {len(empty)} without a layout")
    if missing:
        print(f"merge_gds: FAIL no layout for {', '.join(missing[:10])}")
        return 1

    # Write without time stamps
    # The GDS2 header and every cell carry dates, so two merges of the same layout differ. Zero
    # dates make the file a function of its inputs alone.
    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    save_options.gds2_write_timestamps = False
    layout.write(args.out, save_options)
    print(f"merge_gds: wrote {args.out} (top cell {top.name}, {top.child_instances()} instances)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
