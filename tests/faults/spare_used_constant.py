# Deliberate fault for the used-spare netlist rules: input A of the used spare_x00_y01_e_nor_a is moved onto a wire that an assign holds at 1'b0.
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

used = re.search(r"\n NOR2\w+ spare_x00_y01_e_nor_a \(\.A\((\S+?)\),", text)
if not used or "\nendmodule" not in text:
    sys.exit("no spare_x00_y01_e_nor_a with an A connection in " + source)

text = text.replace(used.group(0), used.group(0).replace(f".A({used.group(1)})", ".A(fault_constant)"), 1)
text = text.replace("\n wire ", "\n wire fault_constant;\n wire ", 1)
text = text.replace("\nendmodule", "\n assign fault_constant = 1'b0;\nendmodule", 1)
open(target, "w").write(text)
print(f"spare_x00_y01_e_nor_a/A on fault_constant (1'b0) in place of {used.group(1)}")
