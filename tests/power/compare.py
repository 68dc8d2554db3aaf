#!/usr/bin/env python3
"""Usage: tests/power/compare.py WORKLOAD.json IDLE.json LIMIT_PCT

Standard-cell power (total less macros and pads) of both runs from
OpenROAD's report_power -format json; exits 1 when idle exceeds LIMIT_PCT
of the workload or a report cannot be read.
"""

import json
import sys


def cell_power(path):
    with open(path) as handle:
        report = json.load(handle)
    groups = {}

    # the layout of the report differs between releases: find the groups by name
    def walk(node, name=""):
        if isinstance(node, dict):
            if "total" in node and isinstance(node["total"], (int, float)):
                groups[name.lower()] = float(node["total"])
            for key, value in node.items():
                walk(value, key)
        elif isinstance(node, list):
            for item in node:
                walk(item, name)

    walk(report)
    if "total" not in groups:
        raise ValueError(f"no total in {path}: {sorted(groups)}")
    return groups["total"] - groups.get("macro", 0.0) - groups.get("pad", 0.0), groups


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    try:
        workload, workload_groups = cell_power(sys.argv[1])
        idle, idle_groups = cell_power(sys.argv[2])
        limit = float(sys.argv[3])
    except (OSError, ValueError, json.JSONDecodeError) as error:
        print(f"POWER FAIL: {error}")
        return 1
    if workload <= 0:
        print(f"POWER FAIL: workload standard-cell power is {workload}")
        return 1
    for name, groups in (("workload", workload_groups), ("idle", idle_groups)):
        print(f"{name}: " + ", ".join(f"{key} {value * 1e3:.3f} mW" for key, value in sorted(groups.items())))
    ratio = 100.0 * idle / workload
    verdict = "PASS" if ratio <= limit else "FAIL"
    print(f"POWER {verdict}: idle {idle * 1e3:.3f} mW, workload {workload * 1e3:.3f} mW of standard cells, "
          f"ratio {ratio:.1f}% (limit {limit:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
