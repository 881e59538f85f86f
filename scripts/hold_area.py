#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_area.py    Hold buffer area against the cell area
# ----------------------------------------------------------------------------

import os
import re
import sys

LIMIT_PCT = 8.0

# Hold repair names its cells hold<N>; fill and antenna diodes are no cells
HOLD_NAME = re.compile(r"^hold\d+$")
NOT_CELLS = re.compile(r"^sg13g2_(fill|decap|antennanp)")


class CheckError(Exception):
    pass


def read_sizes():
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref",
                        "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")
    sizes = {}
    macro = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro:
                sizes[macro] = float(words[1]) * float(words[3])
    if not sizes:
        raise CheckError(f"no cell sizes in {path}")
    return sizes


def read_components(path):
    components = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                if len(words) < 3:
                    raise CheckError(f"cannot read component line: {line.strip()}")
                components.append((words[1], words[2]))
    if not components:
        raise CheckError(f"no components in {path}")
    return components


def main():
    if len(sys.argv) != 2:
        raise CheckError("usage: hold_area.py DEF")
    sizes = read_sizes()
    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    for name, master in read_components(sys.argv[1]):
        if master.startswith("RM_IHPSG13_") or NOT_CELLS.match(master):
            continue
        if master not in sizes:
            raise CheckError(f"no size for {master} of {name}")
        cell_area += sizes[master]
        if HOLD_NAME.match(name):
            hold_area += sizes[master]
            hold_count += 1
    share = 100.0 * hold_area / cell_area
    print(f"hold buffers     {hold_count:8d}")
    print(f"hold area um2    {hold_area:12.1f}")
    print(f"cell area um2    {cell_area:12.1f}")
    print(f"hold share pct   {share:8.2f}   limit {LIMIT_PCT:.1f}")
    if share > LIMIT_PCT:
        print("hold_area: FAILED")
        return 1
    print("hold_area: passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError) as error:
        print(f"hold_area: FAILED: {error}")
        sys.exit(1)
