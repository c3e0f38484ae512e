#!/usr/bin/env bash
# Patched copy for ECO 1
set -euo pipefail
cd "$(dirname "$0")/.."
copy=${1:-build/eco1/src}
patch_file=eco/tile_sequence.patch

# Copy the sources that the patch reads
echo "eco1: copying the sources to $copy"
rm -rf "$copy"
mkdir -p "$copy"
mkdir -p "$copy/tests"
cp -r rtl sim tb model design.json "$copy"/
cp -r tests/cases "$copy/tests/"

# Apply without fuzz, so that a patch that no longer fits fails
echo "eco1: applying $patch_file"
if ! patch -p1 -F0 --no-backup-if-mismatch -d "$copy" < "$patch_file"; then
    echo "eco1: FAIL $patch_file does not apply"
    exit 1
fi
if find "$copy" -name '*.rej' | grep -q .; then
    echo "eco1: FAIL $patch_file left rejects"
    exit 1
fi

# Point the copy's design description at the copy
# Sign-off and the bench run from the project's root, so every path in it
# is given from there.
python3 - "$copy" <<'PY'
import json
import sys

copy = sys.argv[1].rstrip("/")
path = f"{copy}/design.json"
with open(path) as handle:
    design = json.load(handle)
design["files"] = [f"{copy}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{copy}/{name}" for name in design["bench"]["files"]]
design["bench"]["data"] = [f"{copy}/{name}" for name in design["bench"]["data"]]
design["model"] = f"{copy}/{design['model']}"
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
PY
echo "eco1: patched copy in $copy"
