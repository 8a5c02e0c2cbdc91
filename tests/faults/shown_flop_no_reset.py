# Deliberate fault for the reset X check: a release 2.2 shown flop takes its own QN as D, so it has no reset source.
# usage: shown_flop_no_reset.py SOURCE TARGET [order|sequence|break]
import re
import sys

source, target = sys.argv[1:3]
bit = sys.argv[3] if len(sys.argv) > 3 else "break"
text = open(source).read()

# The synthesized netlist keeps the RTL name; the layout holds the flop in the
# spare that eco/spares_used.txt gives.
names = [f"\\u_seq.{bit}_shown$_DFF_P_"]
for line in open("eco/spares_used.txt"):
    if re.match(rf"spare_\w+_flop\t{bit} shown:", line):
        names.append(line.split("\t")[0])

cell = None
for name in names:
    cell = re.search(rf"\n *\w+ {re.escape(name)} *\((.*?)\);", text, re.S)
    if cell:
        break
if not cell:
    sys.exit(f"no {bit} shown flop ({', '.join(names)}) in {source}")

body = cell.group(1)
output = re.search(r"\.QN\((\S+?)\)", body)
data = re.search(r"\.D\((\S+?)\)", body)
if not output or not data:
    sys.exit(f"{name} in {source} has no QN or D connection")

faulted = body.replace(data.group(0), f".D({output.group(1)})", 1)
text = text[:cell.start(1)] + faulted + text[cell.end(1):]
open(target, "w").write(text)
print(f"{name}/D takes its own QN ({output.group(1)}) in place of {data.group(1)}")
