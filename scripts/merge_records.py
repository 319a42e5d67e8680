#!/usr/bin/env python3
"""Record of the spares that two changes took, with the later change's edits applied to the earlier one."""

import json
import re
import sys


def main(earlier_path, later_path, patch_path, output):
    earlier = json.load(open(earlier_path))
    later = json.load(open(later_path))
    edits = {}
    for line in open(patch_path):
        match = re.match(r"eco_connect\s+\{([^}]*)\}\s+(\S+)\s+\{([^}]*)\}", line)
        if match:
            edits[(match.group(1), match.group(2))] = match.group(3)
    later_names = set(entry["instance"] for entry in later["spares"])
    merged = {key: list(value) if isinstance(value, list) else value for key, value in earlier.items()}
    updated = 0
    for entry in merged["spares"]:
        if entry["instance"] in later_names:
            sys.exit(f"FAIL {entry['instance']} is taken by both changes")
        for pin in entry["connections"]:
            if (entry["instance"], pin) in edits:
                entry["connections"][pin] = edits[(entry["instance"], pin)]
                updated += 1
    for key, value in later.items():
        if isinstance(value, list):
            merged[key] = merged.get(key, []) + value
        elif isinstance(value, dict):
            merged[key] = dict(merged.get(key, {}), **value)
    json.dump(merged, open(output, "w"), indent=1)
    print(f"{len(earlier['spares'])} and {len(later['spares'])} spares in {output}, {updated} connections "
          f"of the earlier change moved by the later one")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit("usage: merge_records.py EARLIER LATER PATCH OUTPUT")
    main(*sys.argv[1:])
