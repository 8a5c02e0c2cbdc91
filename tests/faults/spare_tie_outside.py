# Deliberate fault for the spare check: a functional NAND2 input is tied to the tie_lo net of a spare group.
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

tie = re.search(r"TIELOx1_ASAP7_75t_R (spare_\w+_tie_lo) \(\.L\((\w+)\)\);", text)
functional = re.search(r"\n NAND2\w+ ((?!spare_)\S+) +\(\.A\((\S+?)\),", text)
if not tie or not functional:
    sys.exit("no spare tie cell or no functional NAND2 in " + source)

text = text.replace(functional.group(0), functional.group(0).replace(f".A({functional.group(2)})", f".A({tie.group(2)})"), 1)
open(target, "w").write(text)
print(f"{tie.group(1)} drives {functional.group(1)}/A in place of {functional.group(2)}")
