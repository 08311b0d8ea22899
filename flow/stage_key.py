import hashlib
import os
import re
import subprocess
import sys

import yaml

# settings that change how fast a stage runs, not what it makes
IGNORED = {"NUM_CORES", "OPENROAD_ARGS", "KEEP_VARS"}


def stage_variables(stage):
    with open(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "scripts", "variables.yaml")) as file:
        known = yaml.safe_load(file)
    names = []
    for name, entry in known.items():
        stages = entry.get("stages") or ["All stages"]
        if (stage in stages or "All stages" in stages) and name not in IGNORED:
            names.append(name)
    return names


def resolved(names, command):
    output = subprocess.run(command + [f"print-{name}" for name in names], capture_output=True, text=True, check=True).stdout
    values = {}
    for line in output.splitlines():
        match = re.match(r"^([A-Za-z0-9_]+): ?(.*)$", line)
        if match and match.group(1) in names:
            values[match.group(1)] = match.group(2).strip()
    return values


def main():
    split = sys.argv.index("--")
    stage, key_path, *named = sys.argv[1:split]
    command = sys.argv[split + 1:]
    files = [item for item in named if os.path.isfile(item)]
    names = sorted(set(stage_variables(stage)) | {item for item in named if item not in files})

    digest = hashlib.sha256()
    for name, value in sorted(resolved(names, command).items()):
        digest.update(f"{name}={value}\n".encode())
        for word in value.split():
            if os.path.isfile(word):
                files.append(word)
    for path in sorted(set(files)):
        with open(path, "rb") as file:
            digest.update(path.encode() + b"\0" + hashlib.sha256(file.read()).digest())

    # Make compares dates, so the key file is rewritten only when the hash changes.
    key = digest.hexdigest() + "\n"
    if not os.path.exists(key_path) or open(key_path).read() != key:
        os.makedirs(os.path.dirname(key_path), exist_ok=True)
        with open(key_path, "w") as file:
            file.write(key)
        print(f"{stage}: inputs changed")


if __name__ == "__main__":
    main()
