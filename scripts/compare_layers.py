#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_layers.py    GDS layers that differ between two layouts
# ----------------------------------------------------------------------------

# Run with the Python that has the klayout module. Each layer of either
# file is compared as a merged region of the whole flattened top cell, so a
# shape that moved, changed or was added or removed shows on its layer.

import argparse
import os
import re
import sys

import klayout.db as kdb


class CheckError(Exception):
    pass


def layer_names():
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    names = {}
    name = None
    with open(path) as handle:
        for line in handle:
            match = re.search(r"<name>([^<]+)</name>", line)
            if match:
                name = match.group(1)
            match = re.search(r"<source>(\d+)/(\d+)", line)
            if match and name:
                names[(int(match.group(1)), int(match.group(2)))] = name
                name = None
    if not names:
        raise CheckError(f"no layer names in {path}")
    return names


def load(path):
    if not os.path.exists(path):
        raise CheckError(f"{path} does not exist")
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser(description="GDS layers that differ between two layouts")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--may-change", default="",
                        help="comma-separated layer names (such as Metal1) that may differ in any purpose")
    arguments = parser.parse_args()
    try:
        names = layer_names()
        allowed = {name for name in arguments.may_change.split(",") if name}
        before, before_top = load(arguments.before)
        after, after_top = load(arguments.after)
        if before_top.name != after_top.name:
            raise CheckError(f"top cells differ: {before_top.name} and {after_top.name}")

        keys = set()
        for layout in (before, after):
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                keys.add((info.layer, info.datatype))

        store = kdb.DeepShapeStore()
        changed = []
        same = []
        for key in sorted(keys):
            regions = []
            for layout, top in ((before, before_top), (after, after_top)):
                index = layout.find_layer(key[0], key[1])
                if index is None:
                    regions.append(kdb.Region())
                else:
                    regions.append(kdb.Region(top.begin_shapes_rec(index), store))
            difference = regions[0] ^ regions[1]
            name = names.get(key, f"{key[0]}/{key[1]}")
            if difference.is_empty():
                same.append(name)
            else:
                area = difference.area() * before.dbu * before.dbu
                changed.append((name, key, area, difference.count()))
    except (CheckError, OSError, RuntimeError) as error:
        print(f"compare layers: FAIL, {error}")
        return 1

    print(f"{len(keys)} layers compared, {len(changed)} differ")
    faults = []
    for name, key, area, count in changed:
        print(f"differs  {name:<22} {key[0]:>3}/{key[1]:<3} {count:>7} shapes {area:>12.3f} um2")
        if name.split(".")[0] not in allowed:
            faults.append(name)
    print("unchanged: " + ", ".join(same))
    if faults:
        print(f"compare layers: FAIL, {len(faults)} layers outside {sorted(allowed)} differ: {', '.join(faults)}")
        return 1
    print("compare layers: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
