#!/usr/bin/env bash
# usage: scripts/eco_copy.sh COPY_DIR ECO_DIR PATCH...
# Copies the frozen design's RTL, bench, cases, constraints, models and
# design files to COPY_DIR, applies the ECO's patches in order, and writes
# ECO_DIR/design.json and ECO_DIR/design_1g.json naming the copy's files from
# the project's root. The copy is built beside the old one and takes its
# place only when its content differs, so a run that reads the old copy
# meanwhile still finds whole files.
set -u -o pipefail
copy=$1
eco_dir=$2
shift 2

work="$copy.new.$$"
trap 'rm -rf "$work"' EXIT
rm -rf "$work"
mkdir -p "$work" "$eco_dir"
cp -r rtl tb tests constraints models design.json design_1g.json "$work/" || exit 1

# PATCHES
# Each must apply exactly: an offset, fuzz or rejected hunk means that the
# patch no longer matches the frozen files. patch is not run silent, since
# its silent mode leaves out the lines that report an offset; every line
# other than the name of a patched file then counts as a fault.
status=0
for patch_file in "$@"; do
    if [ ! -s "$patch_file" ]; then
        echo "eco_copy: $patch_file is missing or empty"
        exit 1
    fi
    output=$(patch -p1 -F0 -N --no-backup-if-mismatch -r - -d "$work" < "$patch_file" 2>&1)
    result=$?
    if [ $result -ne 0 ] || grep -v '^patching file ' <<< "$output" | grep -q .; then
        echo "eco_copy: $patch_file does not apply exactly"
        echo "$output"
        status=1
    else
        echo "eco_copy: $patch_file applied"
    fi
done
[ $status -eq 0 ] || exit 1

if [ -d "$copy" ] && diff -r -q "$copy" "$work" > /dev/null; then
    echo "eco_copy: $copy is unchanged"
else
    rm -rf "$copy.old.$$"
    [ -d "$copy" ] && mv "$copy" "$copy.old.$$"
    mv "$work" "$copy"
    rm -rf "$copy.old.$$"
    echo "eco_copy: $copy written"
fi

# RELOCATED DESIGN FILES
for name in design design_1g; do
    python3 - "$copy" "$copy/$name.json" "$eco_dir/$name.json" <<'PYTHON' || exit 1
import json, sys
copy, source_path, target = sys.argv[1:4]
with open(source_path) as source:
    design = json.load(source)
def moved(path):
    return path if path.startswith("$") or path.startswith("/") else f"{copy}/{path}"
design["files"] = [moved(path) for path in design["files"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["data"] = [moved(path) for path in bench["data"]]
bench["plusargs"] = [f"{line} +cases={copy}/tests/cases/" for line in bench["plusargs"]]
design["model"] = moved(design["model"])
design["generated"] = (f"by scripts/eco_copy.sh from {source_path.split('/')[-1]} of the patched copy, "
                       f"with every file named from the project's root")
text = json.dumps(design, indent=2) + "\n"
try:
    old = open(target).read()
except OSError:
    old = None
if old != text:
    with open(target, "w") as output:
        output.write(text)
PYTHON
done
