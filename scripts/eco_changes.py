#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_changes.py    Cells changed and route violations of the ECO
# ----------------------------------------------------------------------------

import re
import sys

LIMIT_PCT = 3.0

# Filler cells are taken out and put back around every edit, so they are
# neither counted in the base nor as changes.
FILL = re.compile(r"^sg13g2_fill_")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER|LOCKED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class CheckError(Exception):
    pass


def read_components(path):
    components = {}
    inside = False
    entry = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                inside = False
                continue
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                entry = stripped
            elif entry is not None:
                entry += " " + stripped
            if entry is not None and entry.endswith(";"):
                words = entry.split()
                if len(words) < 3:
                    raise CheckError(f"cannot read component: {entry}")
                name, master = words[1], words[2]
                placed = PLACEMENT.search(entry)
                if placed is None:
                    raise CheckError(f"component {name} has no placement in {path}")
                location = (int(placed.group(2)), int(placed.group(3)), placed.group(4))
                if not FILL.match(master):
                    components[name] = (master, location)
                entry = None
    if entry is not None:
        raise CheckError(f"unfinished component in {path}: {entry[:80]}")
    if not components:
        raise CheckError(f"no components in {path}")
    return components


# The router deletes and writes its report afresh on each run, so a missing
# report means the route never ended. A report with text but no violation
# entry is one that this script cannot read.
def read_route_violations(path):
    with open(path) as handle:
        text = handle.read()
    count = len(re.findall(r"^\s*violation type:", text, re.MULTILINE))
    if text.strip() and count == 0:
        raise CheckError(f"no violation entries in the non-empty report {path}")
    return count


def main():
    if len(sys.argv) != 4:
        raise CheckError("usage: eco_changes.py BASE.def ECO.def ROUTE_DRC.rpt")
    base = read_components(sys.argv[1])
    eco = read_components(sys.argv[2])
    violations = read_route_violations(sys.argv[3])

    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    common = set(base) & set(eco)
    resized = sorted(name for name in common if base[name][0] != eco[name][0])
    moved = sorted(name for name in common if base[name][1] != eco[name][1])
    changed = set(added) | set(removed) | set(resized) | set(moved)
    share = 100.0 * len(changed) / len(base)

    print(f"base cells       {len(base):8d}")
    print(f"added            {len(added):8d}")
    print(f"removed          {len(removed):8d}")
    print(f"resized          {len(resized):8d}")
    print(f"moved            {len(moved):8d}")
    print(f"changed          {len(changed):8d}")
    print(f"changed pct      {share:8.2f}   limit {LIMIT_PCT:.1f}")
    print(f"route violations {violations:8d}")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        for name in names:
            before = base.get(name, ("-",))[0]
            after = eco.get(name, ("-",))[0]
            print(f"  {label:8s} {name}  {before} -> {after}")
    if share > LIMIT_PCT or violations:
        print("eco_changes: FAILED")
        return 1
    print("eco_changes: passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError) as error:
        print(f"eco_changes: FAILED: {error}")
        sys.exit(1)
