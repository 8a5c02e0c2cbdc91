#!/usr/bin/env bash
# usage: scripts/eco_copy.sh COPY_DIR DESIGN_JSON PATCH...
set -u -o pipefail
copy=$1
design=$2
shift 2

rm -rf "$copy"
mkdir -p "$copy"
cp -r rtl tb tests constraints models design.json "$copy/" || exit 1

# PATCHES
# Each must apply exactly: an offset, fuzz or rejected hunk means that the
# patch no longer matches the frozen files.
status=0
for patch_file in "$@"; do
    if [ ! -s "$patch_file" ]; then
        echo "eco_copy: $patch_file is missing or empty"
        exit 1
    fi
    output=$(patch -p1 -F0 -N -s --no-backup-if-mismatch -r - -d "$copy" < "$patch_file" 2>&1)
    result=$?
    if [ $result -ne 0 ] || grep -qiE "offset|fuzz|fail|reject|reversed|malformed" <<< "$output"; then
        echo "eco_copy: $patch_file does not apply exactly"
        echo "$output"
        status=1
    else
        echo "eco_copy: $patch_file applied"
    fi
done
[ $status -eq 0 ] || exit 1

# RELOCATED FILE LIST
python3 - "$copy" "$design" <<'PYTHON'
import json, sys
copy, target = sys.argv[1], sys.argv[2]
with open(f"{copy}/design.json") as source:
    design = json.load(source)
def moved(path):
    return path if path.startswith("$") or path.startswith("/") else f"{copy}/{path}"
design["files"] = [moved(path) for path in design["files"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["data"] = [moved(path) for path in bench["data"]]
bench["plusargs"] = [f"{line} +cases={copy}/tests/cases/" for line in bench["plusargs"]]
design["spec"] = "doc/specification.rst"
design["model"] = moved(design["model"])
with open(target, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
PYTHON
