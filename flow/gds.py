"""GDS of the final layout"""

import argparse
import re
import sys

import klayout.db as db


def lefdef_layer_map(lyt):
    """The LEF/DEF layer map of the platform's KLayout technology."""
    technology = db.Technology()
    technology.load(lyt)
    return technology


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lyt", required=True, help="platform KLayout technology, for its layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--top", default="prx")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # read the DEF with the platform's layer map and every LEF, by absolute path,
    # since the technology's own LEF paths count from wherever the DEF lies
    technology = lefdef_layer_map(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = list(args.lef)
    config.read_lef_with_def = False
    # leave out the placement blockages, which the map puts on a layer that is not the kit's
    config.produce_placement_blockages = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.dbu = technology.dbu
    print(f"gds: reading {args.def_path}")
    layout.read(args.def_path, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no top cell {args.top} in {args.def_path}")

    # empty every cell but the top and the vias, whose layouts come from the cell GDS
    via = re.compile(r"^VIA|_VIA|^via", re.I)
    cells = [cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and not via.search(cell.name)]
    for cell in cells:
        cell.clear()
    print(f"gds: {len(cells)} cells to fill from {len(args.cells)} GDS files")

    # copy each cell's layout from the library GDS
    found = set()
    for path in args.cells:
        library = db.Layout()
        library.read(path)
        for cell in cells:
            if cell.name in found:
                continue
            source = library.cell(cell.name)
            if source is None:
                continue
            cell.copy_tree(source)
            found.add(cell.name)

    # every cell needs a layout, unless it is allowed to be empty
    allow = re.compile(args.allow_empty) if args.allow_empty else None
    missing = [cell.name for cell in cells if cell.name not in found]
    empty = [name for name in missing if allow and allow.match(name)]
    errors = [name for name in missing if name not in empty]
    for name in empty:
        print(f"gds: {name} has no layout and stays an empty cell")
    for name in errors:
        print(f"gds: ERROR no layout for {name}")
    if errors:
        sys.exit(f"gds: {len(errors)} cells without layout")

    # drop cells that nothing places, and write the stream
    layout.cleanup()
    layout.write(args.out)
    print(f"gds: wrote {args.out} with {len(found)} cells from GDS")


if __name__ == "__main__":
    main()
