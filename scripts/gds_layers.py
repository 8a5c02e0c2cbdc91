import argparse
import sys

import klayout.db as db


def read_arguments():
    parser = argparse.ArgumentParser(
        description="Layers whose shapes differ between two GDS files, by XOR of the flattened top cells.")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--top", default="dceg")
    parser.add_argument("--threads", type=int, default=4)
    return parser.parse_args()


def read_top(path, name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(name)
    if top is None:
        raise RuntimeError(f"no cell {name} in {path}")
    return layout, top


def layer_texts(layout, top, index):
    texts = set()
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        texts.add((text.string, text.x, text.y))
        shapes.next()
    return texts


def main():
    arguments = read_arguments()
    first, first_top = read_top(arguments.first, arguments.top)
    second, second_top = read_top(arguments.second, arguments.top)
    if first.dbu != second.dbu:
        print(f"gds_layers: FAIL: database units differ ({first.dbu} and {second.dbu} um)")
        return 2

    # Deep regions keep the hierarchy, so identical cells cancel without
    # being flattened.
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    layers = {(info.layer, info.datatype) for layout in (first, second) for info in layout.layer_infos()}

    rows = []
    for key in sorted(layers):
        info = db.LayerInfo(*key)
        first_index = first.find_layer(info)
        second_index = second.find_layer(info)
        first_region = db.Region() if first_index is None else db.Region(first_top.begin_shapes_rec(first_index), store)
        second_region = db.Region() if second_index is None else db.Region(second_top.begin_shapes_rec(second_index), store)
        difference = first_region ^ second_region
        area = difference.area() * first.dbu * first.dbu

        first_texts = set() if first_index is None else layer_texts(first, first_top, first_index)
        second_texts = set() if second_index is None else layer_texts(second, second_top, second_index)
        texts = len(first_texts ^ second_texts)

        polygons = difference.count()
        rows.append((key, polygons, area, texts))

    print(f"gds_layers: {arguments.first} against {arguments.second}, top cell {arguments.top}")
    print("layer/datatype   XOR polygons   XOR area (um2)   texts in one only")
    changed = []
    for key, polygons, area, texts in rows:
        print(f"{key[0]:>5}/{key[1]:<9}  {polygons:>13}  {area:>15.6f}  {texts:>17}")
        if polygons or texts:
            changed.append(f"{key[0]}/{key[1]}")
    if changed:
        print(f"gds_layers: DIFFERENT: {len(changed)} of {len(rows)} layers differ: {' '.join(changed)}")
        return 1
    print(f"gds_layers: SAME: no shape or text differs on any of {len(rows)} layers")
    return 0


if __name__ == "__main__":
    # A file that cannot be read ends the comparison with neither verdict.
    try:
        sys.exit(main())
    except RuntimeError as error:
        print(f"gds_layers: FAIL: {error}")
        sys.exit(2)
