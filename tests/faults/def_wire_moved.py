# deliberate test bug: the first vertical routed M3 segment of the DEF moves 36 nm (36 DEF units) up along its track.
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

segment = re.search(r"ROUTED M3 \( (\d+) (\d+) \) \( \* (\d+) \)", text)
if not segment:
    sys.exit("no vertical M3 segment in " + source)
x, start, end = (int(value) for value in segment.groups())
moved = f"ROUTED M3 ( {x} {start + 36} ) ( * {end + 36} )"
open(target, "w").write(text[:segment.start()] + moved + text[segment.end():])
print(f"moved {segment.group(0)} to {moved}")
