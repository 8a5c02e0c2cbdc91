# Deliberate fault for the spare check: a functional NAND2 input is moved onto the output of a spare NAND2.
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

spare = re.search(r"(NAND2xp5_ASAP7_75t_L (spare_\w+_nand_l) \(\.A\(\w+\),\s*\.B\(\w+\))\);", text)
functional = re.search(r"\n NAND2\w+ ((?!spare_)\S+) +\(\.A\((\S+?)\),", text)
if not spare or not functional:
    sys.exit("no spare NAND2 or no functional NAND2 in " + source)

text = text.replace(spare.group(0), spare.group(1) + ",\n    .Y(fault_spare_y));", 1)
text = text.replace(functional.group(0), functional.group(0).replace(f".A({functional.group(2)})", ".A(fault_spare_y)"), 1)
text = text.replace("\n wire ", "\n wire fault_spare_y;\n wire ", 1)
open(target, "w").write(text)
print(f"{spare.group(2)}/Y drives {functional.group(1)}/A in place of {functional.group(2)}")
