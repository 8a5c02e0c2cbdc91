# Deliberate faults for the used-spare rules: a copy of the list of used spares, spoilt in one of four ways.
import re
import sys

mode, source, target = sys.argv[1:4]
entries = [line.split("\t", 1) for line in open(source).read().splitlines() if line.strip()]
group = re.match(r"(spare_x\d+_y\d+(?:_[we])?)_", entries[0][0]).group(1)

if mode == "unused":
    entries.append([f"{group}_xor", "deliberate fault: a spare that no fix took"])
elif mode == "dropped":
    dropped = next(entry for entry in entries if entry[0].endswith("_nor_a"))
    entries.remove(dropped)
elif mode == "tie":
    entries.append([f"{group}_tie_lo", "deliberate fault: a tie cell"])
elif mode == "unknown":
    entries.append(["spare_x99_y99_inv_l", "deliberate fault: no such spare"])
else:
    sys.exit(f"mode {mode} is none of unused, dropped, tie, unknown")

open(target, "w").write("".join(f"{name}\t{use}\n" for name, use in entries))
print(f"{target}: {mode}, {len(entries)} entries")
