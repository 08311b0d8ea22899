#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# The released sources are copied and the change's patches are applied to the copy, so that
# rtl/ and the constraints keep building the released block.
source_dir=$1
shift
rm -rf "$source_dir"
mkdir -p "$source_dir"
cp -r rtl tb tests constraints model scripts views design.json "$source_dir"
for patch in "$@"; do
  patch -p1 -s -d "$source_dir" < "$patch"
done

# sign-off's design file for the copy, whose paths count from the project's root
python3 - "$source_dir" <<'PYTHON'
import json
import sys

source = sys.argv[1]
with open(f"{source}/design.json") as file:
    design = json.load(file)
design["files"] = [f"{source}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{source}/{path}" for path in design["bench"]["files"]]
design["bench"]["data"] = [f"{source}/{path}" for path in design["bench"]["data"]]
design["flow"]["sdc"] = [f"{source}/{path}" for path in design["flow"]["sdc"]]
with open(f"{source}.json", "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
PYTHON
