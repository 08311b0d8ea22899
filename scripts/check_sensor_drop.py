#!/usr/bin/env python3
import json
import re
import sys
from pathlib import Path

NET = "VDD_SNS"
LIMIT_PCT = 2.0


def measured(folder):
    """The share of the supply that signoff's ir check gave for the net, or why there is none."""
    path = Path(folder) / "report.json"
    if not path.is_file():
        return None, f"not measured: {path} is missing"
    check = json.loads(path.read_text()).get("checks", {}).get("ir")
    if not check:
        return None, f"not measured: {path} holds no ir check"
    item = next((item for item in check.get("items", []) if item["name"] == f"drop/{NET}"), None)
    if not item:
        return None, f"not measured: the ir check has no drop/{NET} item ({check.get('status')})"
    # signoff writes the share first, as in "1.23 % (at most 2.5), 8.6 mV at u_sensor (117, 86)"
    match = re.match(r"([-+\d.eE]+) %(.*)", item["text"])
    if item["status"] == "error" or not match:
        return None, f"not measured: {item['text']}"
    return float(match[1]), match[2].split("),", 1)[-1].strip()


share, detail = measured(sys.argv[1])
passed = share is not None and share <= LIMIT_PCT
if share is None:
    print(f"FAIL  {NET} drop: {detail}")
else:
    print(f"{'PASS' if passed else 'FAIL'}  {NET} drop: {share:.3g}% of the supply (at most {LIMIT_PCT:g}), {detail}")
sys.exit(0 if passed else 1)
