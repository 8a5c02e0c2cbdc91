#!/usr/bin/env python3
"""Routing keep-out of an ECO from the abstract of the layout it starts from.

For each named layer the keep-out is the part of a box that lies outside
every obstruction rectangle of the abstract's macro grown by the layer's
band, given in x and in y. A route kept out of it can still use the
bands, so whether the old abstract covers the changed layout is for a
check of the abstract written from it.

  lef_keepout.py ABSTRACT.lef --box X0 Y0 X1 Y1 --band LAYER=X,Y ... > OUT.tsv

Writes one line a rectangle, 'LAYER x0 y0 x1 y1' in um, after header
lines that name the input, the box ('# box x0 y0 x1 y1') and each layer's
band ('# band LAYER x y'). Exit 1 when a named layer has no obstruction in the
abstract, 2 when the file or an argument cannot be read."""
import sys


def fail(message, code=2):
    print(f"lef_keepout: FAIL: {message}", file=sys.stderr)
    sys.exit(code)


def obstructions(path):
    """Obstruction rectangles of the first macro, by layer, in nm."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(str(error))
    macro = None
    in_obs = False
    layer = None
    boxes = {}
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) > 1 and macro is None:
            macro = words[1]
        elif macro is None:
            continue
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            break
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif in_obs and words[0] == "LAYER" and len(words) > 1:
            layer = words[1]
        elif in_obs and words[0] == "RECT":
            if layer is None or len(words) != 5:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            try:
                x0, y0, x1, y1 = (round(float(word) * 1000) for word in words[1:5])
            except ValueError:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            boxes.setdefault(layer, []).append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif in_obs:
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
    if macro is None:
        fail(f"no MACRO in {path}")
    return macro, boxes


def merged(intervals):
    out = []
    for low, high in sorted(intervals):
        if out and low <= out[-1][1]:
            out[-1][1] = max(out[-1][1], high)
        else:
            out.append([low, high])
    return out


def keepout(boxes, box, band):
    """Rectangles of the box that every one of boxes, grown by the band's
    x and y, leaves free."""
    bx0, by0, bx1, by1 = box
    bx, by = band
    grown = [(x0 - bx, y0 - by, x1 + bx, y1 + by) for x0, y0, x1, y1 in boxes]
    grown = [b for b in grown if b[2] > bx0 and b[0] < bx1 and b[3] > by0 and b[1] < by1]
    xs = sorted({bx0, bx1} | {min(max(x, bx0), bx1) for b in grown for x in (b[0], b[2])})
    slabs = []
    for left, right in zip(xs, xs[1:]):
        spans = merged([(b[1], b[3]) for b in grown if b[0] <= left and b[2] >= right])
        free = []
        low = by0
        for s_low, s_high in spans:
            if s_low > low:
                free.append((low, min(s_low, by1)))
            low = max(low, s_high)
            if low >= by1:
                break
        if low < by1:
            free.append((low, by1))
        slabs.append((left, right, [span for span in free if span[1] > span[0]]))
    # Neighbouring slabs with the same free spans become one rectangle.
    rectangles = []
    current = None
    for left, right, free in slabs:
        if current and current[2] == free and current[1] == left:
            current[1] = right
        else:
            if current:
                rectangles += [(current[0], low, current[1], high) for low, high in current[2]]
            current = [left, right, free]
    if current:
        rectangles += [(current[0], low, current[1], high) for low, high in current[2]]
    return rectangles


def main():
    arguments = sys.argv[1:]
    if not arguments or arguments[0].startswith("-"):
        fail("usage: lef_keepout.py ABSTRACT.lef --box X0 Y0 X1 Y1 --band LAYER=X,Y ...")
    path = arguments.pop(0)
    box = None
    bands = {}
    while arguments:
        option = arguments.pop(0)
        if option == "--box" and len(arguments) >= 4:
            try:
                box = tuple(round(float(value) * 1000) for value in arguments[:4])
            except ValueError:
                fail(f"cannot read the box {' '.join(arguments[:4])}")
            arguments = arguments[4:]
        elif option == "--band" and arguments:
            layer, _, value = arguments.pop(0).partition("=")
            try:
                bands[layer] = tuple(round(float(part) * 1000) for part in value.split(","))
                if len(bands[layer]) != 2 or min(bands[layer]) < 0:
                    raise ValueError
            except ValueError:
                fail(f"cannot read the band '{layer}={value}'")
        else:
            fail(f"cannot read the argument '{option}'")
    if box is None or not bands or box[2] <= box[0] or box[3] <= box[1]:
        fail("give a box with x0 < x1, y0 < y1 and at least one --band LAYER=X,Y")
    macro, boxes = obstructions(path)
    missing = [layer for layer in bands if not boxes.get(layer)]
    if missing:
        fail(f"{path} has no obstruction on {' '.join(missing)}", 1)
    print(f"# keep-out from the obstructions of macro {macro} in {path}, generated by scripts/lef_keepout.py")
    print(f"# box {' '.join(f'{value / 1000:.3f}' for value in box)}")
    for layer, band in bands.items():
        print(f"# band {layer} {band[0] / 1000:.3f} {band[1] / 1000:.3f}")
    for layer, band in bands.items():
        for x0, y0, x1, y1 in keepout(boxes[layer], box, band):
            print(f"{layer} {x0 / 1000:.3f} {y0 / 1000:.3f} {x1 / 1000:.3f} {y1 / 1000:.3f}")


main()
