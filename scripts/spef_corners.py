#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spef_corners.py    Maximum and minimum RC parasitics from one extraction
# ----------------------------------------------------------------------------

import re
import sys

# The kit's extraction rules hold one process model. The slow corner takes
# its capacitance 12% higher and the fast corner 12% lower, by the unit line
# alone, so that every value of the file scales alike.
CORNERS = {"slow": 1.12, "fast": 0.88}

UNIT_LINE = re.compile(r"^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)\s*$")


def main():
    if len(sys.argv) != 4:
        print("usage: spef_corners.py SPEF SLOW_SPEF FAST_SPEF")
        return 1
    source, slow_path, fast_path = sys.argv[1:]
    with open(source) as handle:
        header = [handle.readline() for _ in range(40)]
        body = handle.read()

    unit_rows = [i for i, line in enumerate(header) if UNIT_LINE.match(line)]
    if len(unit_rows) != 1:
        print(f"spef_corners: FAILED: {len(unit_rows)} C_UNIT lines in the header of {source}")
        return 1
    row = unit_rows[0]
    value, unit = UNIT_LINE.match(header[row]).groups()

    for path, scale in ((slow_path, CORNERS["slow"]), (fast_path, CORNERS["fast"])):
        lines = list(header)
        lines[row] = f"*C_UNIT {float(value) * scale:g} {unit}\n"
        with open(path, "w") as handle:
            handle.writelines(lines)
            handle.write(body)
        print(f"{path}: C_UNIT {float(value) * scale:g} {unit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
