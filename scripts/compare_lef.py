import re
import sys


# outline lines and each pin's section, with runs of white space folded
def read_abstract(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S)
    if macro is None:
        sys.exit(f"{path}: no MACRO section")
    body = macro[2]
    outline = {}
    for key in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
        found = re.search(rf"^\s*{key}\s+(.*?)\s*;", body, re.M)
        outline[key] = " ".join(found[1].split()) if found else None
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
        pins[pin[1]] = " ".join(pin[2].split())
    return outline, pins


before_path, after_path = sys.argv[1], sys.argv[2]
before_outline, before_pins = read_abstract(before_path)
after_outline, after_pins = read_abstract(after_path)

differences = []
if before_outline["SIZE"] is None:
    differences.append(f"{before_path} has no SIZE")
for key in before_outline:
    if before_outline[key] != after_outline[key]:
        differences.append(f"{key}: {before_outline[key]} against {after_outline[key]}")
for name in sorted(set(before_pins) - set(after_pins)):
    differences.append(f"pin {name} only in {before_path}")
for name in sorted(set(after_pins) - set(before_pins)):
    differences.append(f"pin {name} only in {after_path}")
for name in sorted(set(before_pins) & set(after_pins)):
    if before_pins[name] != after_pins[name]:
        differences.append(f"pin {name} differs")

print(f"SIZE {before_outline['SIZE']} and {after_outline['SIZE']}, {len(before_pins)} and {len(after_pins)} pins compared")
for line in differences[:40]:
    print(line)
if differences:
    print(f"LEF COMPARE FAIL: {len(differences)} differences")
    sys.exit(1)
print("LEF COMPARE PASS: outline and every pin section equal")
