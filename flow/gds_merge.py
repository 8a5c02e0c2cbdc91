import argparse
import re
import sys

import klayout.db as db


def read_arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell LEFs")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    arguments = read_arguments()

    # DEF WITH LEF VIEWS
    # The LEF files are named here, not in the technology file, whose paths
    # count from the DEF's folder and would drop the vias unnoticed.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"no cell {arguments.top} in {arguments.def_file}")

    # CELL LAYOUTS
    drawn = set()
    for path in arguments.gds:
        library = db.Layout()
        library.read(path)
        drawn.update(cell.name for cell in library.each_cell())

    macros = set()
    for path in arguments.lef:
        with open(path) as lef:
            macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))

    # Vias of the DEF keep their shapes; every placed cell takes its drawn
    # layout, or stays empty where that is allowed.
    used = [layout.cell(index) for index in top.called_cells()]
    empty_allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    missing = []
    for cell in used:
        if cell.name not in macros:
            continue
        if cell.name in drawn:
            cell.clear()
        elif empty_allowed and empty_allowed.fullmatch(cell.name):
            cell.clear()
            print(f"cell {cell.name} has no layout and stays empty")
        else:
            missing.append(cell.name)
    if missing:
        sys.exit(f"{len(missing)} cells have no layout, such as {sorted(missing)[:5]}")

    # Reading into the same layout adds each drawn cell's shapes to the
    # cleared cell of its name, so placements stay instances.
    for path in arguments.gds:
        layout.read(path)
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    layout.write(arguments.out)
    print(f"wrote {arguments.out}: {len(used)} cells under {arguments.top}")


if __name__ == "__main__":
    main()
