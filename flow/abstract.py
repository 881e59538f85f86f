#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# abstract.py    Clear the notch in the abstract and mark the L
# ----------------------------------------------------------------------------

import re
import sys

NUMBER = r"-?[0-9.]+"
RECT = re.compile(rf"^(\s*)RECT\s+(?:MASK\s+\d+\s+)?({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s*;\s*$")


class AbstractError(Exception):
    pass


# Notch box from the routed DEF: the hard placement blockage that reaches
# the die's lower right corner
def read_notch(def_path):
    with open(def_path) as handle:
        text = handle.read()
    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    blockages = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")]
    for match in re.finditer(r"- PLACEMENT\s+RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", blockages):
        box = [int(value) for value in match.groups()]
        if box[1] == die[1] and box[2] == die[2]:
            return [value / unit for value in box], [value / unit for value in die]
    raise AbstractError(f"no notch blockage in {def_path}")


# Parts of a rectangle that lie outside the notch
def outside(rect, notch):
    x1, y1, x2, y2 = rect
    nx1, ny1, nx2, ny2 = notch
    if x2 <= nx1 or y1 >= ny2 or x1 >= nx2 or y2 <= ny1:
        return [rect]
    parts = []
    if x1 < nx1:
        parts.append((x1, y1, nx1, y2))
    if y2 > ny2:
        parts.append((max(x1, nx1), ny2, x2, y2))
    return parts


def main():
    if len(sys.argv) != 4:
        raise AbstractError("usage: abstract.py RAW.lef FINAL.def OUT.lef")
    raw_path, def_path, out_path = sys.argv[1:]
    notch, die = read_notch(def_path)
    with open(raw_path) as handle:
        lines = handle.read().split("\n")

    result = []
    in_obs = False
    pin = None
    cut = 0
    seen_obs = False
    pins_in_notch = []
    for line in lines:
        words = line.split()

        # Pins are never cut, so a pin shape in the notch stops the abstract
        if words[:1] == ["PIN"] and not in_obs:
            pin = words[1]
        elif pin is not None and words == ["END", pin]:
            pin = None
        elif pin is not None and RECT.match(line):
            rect = tuple(float(value) for value in RECT.match(line).groups()[1:])
            if outside(rect, notch) != [rect]:
                pins_in_notch.append(pin)

        if words[:1] == ["OBS"]:
            in_obs = True
            seen_obs = True
            result.append(line)
            continue
        if in_obs and words[:1] == ["END"]:
            in_obs = False
            overlap = (0.0, 0.0, notch[0], 0.0, notch[0], notch[3], die[2], notch[3], die[2], die[3], 0.0, die[3])
            result.append("    LAYER OVERLAP ;")
            result.append("      POLYGON " + " ".join(f"{value:.3f}" for value in overlap) + " ;")
            result.append(line)
            continue
        if in_obs and words[:1] == ["POLYGON"]:
            raise AbstractError("obstruction polygons are not handled: " + line.strip())
        match = RECT.match(line) if in_obs else None
        if match:
            indent = match.group(1)
            rect = tuple(float(value) for value in match.groups()[1:])
            parts = outside(rect, notch)
            if parts != [rect]:
                cut += 1
            for part in parts:
                result.append(f"{indent}RECT {part[0]:.3f} {part[1]:.3f} {part[2]:.3f} {part[3]:.3f} ;")
            continue
        result.append(line)

    # A layer whose shapes all lay in the notch is left without geometry
    result = [line for i, line in enumerate(result)
              if not (line.split()[:1] == ["LAYER"] and i + 1 < len(result)
                      and result[i + 1].split()[:1] in (["LAYER"], ["END"]))]

    if not seen_obs:
        raise AbstractError(f"no obstructions in {raw_path}")
    if pins_in_notch:
        raise AbstractError("pin shapes in the notch: " + " ".join(sorted(set(pins_in_notch))))
    with open(out_path, "w") as handle:
        handle.write("\n".join(result))
    print(f"abstract: notch ({notch[0]:.2f}, {notch[1]:.2f}) to ({notch[2]:.2f}, {notch[3]:.2f}) cleared, {cut} obstructions cut")


if __name__ == "__main__":
    try:
        main()
    except (AbstractError, OSError, ValueError, AttributeError) as error:
        print(f"abstract: FAILED: {error}")
        sys.exit(1)
