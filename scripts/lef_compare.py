#!/usr/bin/env python3
"""Compare two abstracts of one block: size, class, every PIN block and the
obstructions of each layer. Exit 0 when size, class and pins are equal
(obstructions may differ and are listed), 1 when they differ, 2 when a
file cannot be read or holds no macro."""
import sys


def sections(path):
    try:
        lines = [line.strip() for line in open(path)]
    except OSError as error:
        print(f"lef_compare: FAIL: {error}")
        sys.exit(2)
    macro = None
    parts = {}
    where = None
    layer = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) > 1:
            macro = words[1]
            where = ("macro",)
        elif macro is None:
            continue
        elif words[0] == "PIN" and len(words) > 1:
            where = ("pin", words[1])
        elif words[0] == "OBS":
            where = ("obs", None)
            layer = None
        elif words[0] == "LAYER" and where and where[0] == "obs":
            layer = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            where = None
            continue
        if where is None:
            continue
        key = ("obs", layer) if where[0] == "obs" else where
        parts.setdefault(key, []).append(line)
    if macro is None:
        print(f"lef_compare: FAIL: no MACRO in {path}")
        sys.exit(2)
    return macro, parts


def main():
    if len(sys.argv) != 3:
        print("usage: lef_compare.py OLD.lef NEW.lef")
        sys.exit(2)
    old_name, old = sections(sys.argv[1])
    new_name, new = sections(sys.argv[2])
    faults = []
    if old_name != new_name:
        faults.append(f"macro {old_name} against {new_name}")
    if old.get(("macro",)) != new.get(("macro",)):
        faults.append("macro header (class, size, origin, site) differs")
    old_pins = {key for key in old if key[0] == "pin"}
    new_pins = {key for key in new if key[0] == "pin"}
    for key in sorted(old_pins ^ new_pins):
        faults.append(f"pin {key[1]} in one file only")
    changed_pins = [key[1] for key in sorted(old_pins & new_pins) if old[key] != new[key]]
    if changed_pins:
        faults.append(f"{len(changed_pins)} pins differ: {' '.join(changed_pins[:10])}")
    obs_layers = sorted({key[1] for key in list(old) + list(new) if key[0] == "obs" and key[1]})
    changed_obs = []
    for layer in obs_layers:
        a = old.get(("obs", layer), [])
        b = new.get(("obs", layer), [])
        if a != b:
            changed_obs.append(f"{layer} ({len(set(a) - set(b))} lines only in the old, {len(set(b) - set(a))} only in the new)")
    print(f"lef_compare: {sys.argv[1]} against {sys.argv[2]}, macro {old_name}")
    print(f"pins: {len(old_pins)} and {len(new_pins)}, {len(changed_pins)} differ")
    print(f"obstruction layers: {len(obs_layers)}, differing: {', '.join(changed_obs) if changed_obs else 'none'}")
    if faults:
        print("lef_compare: FAIL: " + "; ".join(faults))
        sys.exit(1)
    print("lef_compare: PASS: same macro header and pins" + (", obstructions differ" if changed_obs else ", same obstructions"))


main()
