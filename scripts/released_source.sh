#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# The checkout's bench, tests and scripts with an earlier release's RTL, so that today's tests run
# on that release's design.
source_dir=$1
commit=$2
rm -rf "$source_dir"
mkdir -p "$source_dir"
cp -r tb tests constraints model scripts views design.json "$source_dir"
git archive "$commit" rtl | tar -x -C "$source_dir"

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
