#!/usr/bin/env bash
# the patched sources in build/held_group/src, and with --model the copy's model checks
set -euo pipefail
cd "$(dirname "$0")/.."

patch_file=eco/held_group.patch
model=0
while [ "$#" -gt 0 ]; do
  case "$1" in
    --patch) patch_file=$2; shift 2 ;;
    --model) model=1; shift ;;
    *) echo "usage: eco/held_group_copy.sh [--model] [--patch FILE]" >&2; exit 2 ;;
  esac
done

copy=build/held_group/src
fail() {
  echo "held group copy: $*" >&2
  exit 1
}

# frozen sources
rm -rf "$copy"
mkdir -p "$copy/tests" "$copy/scripts"
cp -r rtl model tb models "$copy"/
cp -r tests/cases tests/test_model.py "$copy/tests"/
cp scripts/reset_sim.sh "$copy/scripts"/

# A fault planted in the checkout can leave patch backups beside the sources (idu.v.orig when its
# hunk applies at an offset); they are no source, and must not pass for rejects of the change.
find "$copy" \( -name '*.rej' -o -name '*.orig' \) -delete

# the change
if ! patch -d "$copy" -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < "$patch_file" > build/held_group/patch.log 2>&1; then
  cat build/held_group/patch.log >&2
  fail "$patch_file does not apply to this checkout"
fi
if [ -n "$(find "$copy" -name '*.rej' -o -name '*.orig')" ]; then
  fail "$patch_file left rejected hunks in $copy"
fi

# the bench runs from the project root, so the copy's bench must name the copy's cases
sed -i 's|{"tests/cases/", name|{"'"$copy"'/tests/cases/", name|' "$copy/tb/idu_tb.sv"
if [ "$(grep -c "{\"$copy/tests/cases/\", name" "$copy/tb/idu_tb.sv")" -ne 2 ] || grep -q '"tests/cases/' "$copy/tb/idu_tb.sv"; then
  fail "the case folder of $copy/tb/idu_tb.sv was not moved to the copy"
fi

# design.json naming the copy's sources, while the specification, flow and constraints stay the checkout's
python3 - "$copy" <<'EOF'
import json
import os
import sys

copy = sys.argv[1]
with open("design.json") as handle:
    design = json.load(handle)


def moved(paths):
    return [os.path.join(copy, path) for path in paths]


design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
design["model"] = os.path.join(copy, design["model"])
for key in ("files", "inc", "data"):
    design["bench"][key] = moved(design["bench"][key])

named = design["files"] + design["bench"]["files"] + design["bench"]["data"] + [design["model"]]
missing = [path for path in named if not os.path.isfile(path)]
if missing:
    sys.exit("held group copy: design.json names files that the copy lacks: %s" % " ".join(missing))
with open(os.path.join(copy, "design.json"), "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
EOF
echo "held group copy: $copy built with $patch_file"

if [ "$model" = 1 ]; then
  (cd "$copy" && python3 tests/test_model.py && python3 model/gen_cases.py --check) || fail "model checks of $copy failed"
  echo "held group copy: model checks of $copy passed"
fi
