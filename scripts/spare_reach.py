#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_reach.py    Spare count, area and reach on a placed DEF
# ----------------------------------------------------------------------------

import os
import re
import sys

SPARE = re.compile(r"^spare_(\d+)_")
TIE = re.compile(r"sg13g2_tie(lo|hi)$")
TIE_NET = re.compile(r"^spare_\d+_low_\d+$")
SKIPPED = re.compile(r"sg13g2_(fill|decap)_|^RM_IHPSG13")
COMPONENT = re.compile(r"^- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")


class CheckError(Exception):
    pass


def read_sizes():
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lef",
                        "sg13g2_stdcell.lef")
    sizes = {}
    macro = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_components(path):
    unit = None
    components = []
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                unit = int(stripped.split()[3])
            if stripped.startswith("COMPONENTS"):
                inside = True
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            match = COMPONENT.match(statement.strip())
            if not match:
                raise CheckError(f"unparsed component: {statement.strip()[:80]}")
            name, master, x, y = match.groups()
            components.append((name, master, int(x), int(y)))
            statement = ""
    if unit is None or not components:
        raise CheckError("DEF has no units or no components")
    return unit, components


def read_net_names(path):
    """Net names on each instance, from the NETS section"""
    names = {}
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("NETS"):
                inside = True
                continue
            if stripped.startswith("END NETS"):
                break
            if not inside:
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            match = re.match(r"- (\S+)", statement.strip())
            if match:
                for inst, _pin in re.findall(r"\( (\S+) (\S+) \)", statement):
                    names.setdefault(inst, set()).add(match.group(1))
            statement = ""
    return names


def main():
    arguments = sys.argv[1:]
    report = "--report" in arguments
    if report:
        arguments.remove("--report")
    if len(arguments) != 2:
        print("usage: spare_reach.py [--report] PLACED.def MAX_REACH_UM")
        return 2
    try:
        limit = float(arguments[1])
        sizes = read_sizes()
        unit, components = read_components(arguments[0])
        nets = read_net_names(arguments[0])

        spares = {}
        used = 0
        groups = set()
        spare_area = 0.0
        logic_area = 0.0
        logic = []
        for name, master, x, y in components:
            if master not in sizes:
                if not SKIPPED.search(master):
                    raise CheckError(f"no LEF size for {master}")
                continue
            width, height = sizes[master]
            centre = (x / unit + width / 2, y / unit + height / 2)
            match = SPARE.match(name)
            if match:
                groups.add(match.group(1))
                spare_area += width * height
                if TIE.search(master):
                    continue
                # A spare is free while it is joined only to its group's ties
                if all(TIE_NET.match(net) for net in nets.get(name, ())):
                    spares.setdefault(master, []).append(centre)
                else:
                    used += 1
            elif not SKIPPED.search(master):
                logic_area += width * height
                logic.append(centre)
        if not spares:
            raise CheckError("the layout has no spare cells")

        count = sum(len(places) for places in spares.values())
        print(f"spare groups: {len(groups)}, free spare cells without ties: {count}, used: {used}")
        print(f"spare area: {spare_area:.0f} um2 with ties, {100 * spare_area / (logic_area + spare_area):.2f}% "
              f"of the standard-cell area ({logic_area + spare_area:.0f} um2 without fill)")

        # Largest Manhattan distance from a logic cell to the nearest spare of each kind
        faults = []
        print(f"{'kind':<20} {'count':>5} {'largest reach um':>17} {'mean reach um':>14}")
        for master in sorted(spares):
            places = spares[master]
            worst = 0.0
            total = 0.0
            for x, y in logic:
                nearest = min(abs(x - px) + abs(y - py) for px, py in places)
                total += nearest
                worst = max(worst, nearest)
            print(f"{master:<20} {len(places):>5} {worst:>17.1f} {total / len(logic):>14.1f}")
            if worst > limit:
                faults.append(f"{master} lies {worst:.1f} um from a logic cell, over {limit:.0f} um")
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"spare reach: FAIL, {error}")
        return 1
    if report:
        for fault in faults:
            print(f"over the target: {fault}")
        print(f"spare reach: {len(faults)} kinds over {limit:.0f} um, reported only")
        return 0
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        print("spare reach: FAIL")
        return 1
    print(f"spare reach: PASS, every kind within {limit:.0f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
