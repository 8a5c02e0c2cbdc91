# Deliberate fault for the spare check: a spare flop's output reaches a functional NAND2 input through a new buffer.
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

flop = re.search(r"SDFHx1_ASAP7_75t_R (spare_\w+_flop) \(\.CLK\(\S+?\),\s*\.QN\((\w+)\)", text)
functional = re.search(r"\n NAND2\w+ ((?!spare_)\S+) +\(\.A\((\S+?)\),", text)
if not flop or not functional:
    sys.exit("no spare flop or no functional NAND2 in " + source)

text = text.replace(functional.group(0), functional.group(0).replace(f".A({functional.group(2)})", ".A(fault_flop_y)"), 1)
text = text.replace("\n wire ", "\n wire fault_flop_y;\n wire ", 1)
text = text.replace("\nendmodule", f"\n BUFx2_ASAP7_75t_R fault_flop_buffer (.A({flop.group(2)}),\n    .Y(fault_flop_y));\nendmodule", 1)
open(target, "w").write(text)
print(f"{flop.group(1)}/QN drives {functional.group(1)}/A through fault_flop_buffer, in place of {functional.group(2)}")
