#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_views.py    Abstract and pin order of two revisions' views
# ----------------------------------------------------------------------------

"""Compares the hand-off views of a revision with those of the revision whose
place it takes in the chip's floorplan.

The outline, the pins (name, direction, use, layer and shapes) and the pin
order file must be equal, or the check fails. Antenna figures, obstructions
and the Liberty timing of the pins may differ, and their differences are
listed.

With --order, for a derivative on an outline of its own, only the pin names,
directions and uses and the order of the pins on each edge, with their
layers, must be equal; the outline and the pin positions are listed.
"""

import pathlib
import sys

from check_handoff import CheckError, Report, parse_lef, parse_liberty, liberty_pins, table

TOP = "isaba_xcs"


def read_pin_order(folder):
    path = folder / f"{TOP}.pins"
    lines = [line.split() for line in path.read_text().split("\n")[1:] if line.strip()]
    for words in lines:
        if len(words) != 5:
            raise CheckError(f"{path}: unreadable line '{' '.join(words)}'")
    return lines


def compare_abstracts(report, old, new, order_only):
    old_size, old_pins, old_obstructions, _ = parse_lef(old / f"{TOP}.lef")
    new_size, new_pins, new_obstructions, _ = parse_lef(new / f"{TOP}.lef")
    if old_size is None or new_size is None:
        raise CheckError("an abstract has no SIZE")
    outline = f"{new_size[0]} by {new_size[1]} um against {old_size[0]} by {old_size[1]}"
    if order_only:
        report.note(f"outline: {outline}")
    else:
        report.item(old_size == new_size, "outline", outline)

    missing = sorted(set(old_pins) - set(new_pins))
    added = sorted(set(new_pins) - set(old_pins))
    report.item(not missing and not added, "pin names",
                f"{len(new_pins)} pins" + (f", missing {missing[:5]}" if missing else "") + (f", added {added[:5]}" if added else ""))

    moved = []
    antenna = 0
    for name in sorted(set(old_pins) & set(new_pins)):
        before, after = old_pins[name], new_pins[name]
        if (before["direction"], before["use"]) != (after["direction"], after["use"]) \
                or (not order_only and sorted(before["rects"]) != sorted(after["rects"])):
            moved.append(name)
        if before["antenna"] != after["antenna"]:
            antenna += 1
    label = "pin direction and use" if order_only else "pin direction, use and shapes"
    report.item(not moved, label, f"{len(moved)} differ" + (f": {moved[:5]}" if moved else ""))
    report.note(f"pins whose antenna keywords differ: {antenna}")
    report.note(f"obstruction shapes: {len(new_obstructions)} against {len(old_obstructions)}")


def compare_pin_order(report, old, new, order_only):
    before = read_pin_order(old)
    after = read_pin_order(new)
    if order_only:
        supplies = ("VDD", "VSS")
        report.note(f"supply pins: {sum(words[4] in supplies for words in after)} "
                    f"against {sum(words[4] in supplies for words in before)}")
        before = [(words[0], words[1], words[4]) for words in before if words[4] not in supplies]
        after = [(words[0], words[1], words[4]) for words in after if words[4] not in supplies]
    differing = [b[-1] for b, a in zip(before, after) if b != a]
    equal = len(before) == len(after) and not differing
    label = "pin order and layer by edge" if order_only else "pin order file"
    report.item(equal, label, f"{len(after)} pins against {len(before)}"
                + (f", first differing: {differing[:5]}" if differing else ""))


def worst_value(pin, kinds):
    values = []
    for timing in pin.find("timing"):
        if timing.attributes.get("timing_type") not in kinds:
            continue
        for name in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
            numbers = table(timing, name)
            if numbers:
                values.append(max(numbers))
    return max(values) if values else None


def compare_timing(report, old, new, corner):
    kinds = {"rising_edge", "falling_edge", "setup_rising", "hold_rising", "recovery_rising", "removal_rising",
             "combinational"}
    old_cell = parse_liberty(old / f"{TOP}_{corner}.lib").find("cell")
    new_cell = parse_liberty(new / f"{TOP}_{corner}.lib").find("cell")
    if len(old_cell) != 1 or len(new_cell) != 1:
        raise CheckError(f"{corner} Liberty: expected one cell in each view")
    old_pins, new_pins = liberty_pins(old_cell[0]), liberty_pins(new_cell[0])
    differing = []
    for name in sorted(set(old_pins) & set(new_pins)):
        before = worst_value(old_pins[name], kinds)
        after = worst_value(new_pins[name], kinds)
        if before is None and after is None:
            continue
        if before is None or after is None:
            differing.append((name, float("inf")))
        elif abs(after - before) > 0.0005:
            differing.append((name, after - before))
    report.note(f"{corner} Liberty: {len(differing)} of {len(new_pins)} pins differ in their worst arc value")
    for group in ("req_", "cmd_", "fab_", "ring_", "scan_"):
        for direction in ("input", "output"):
            values = []
            for name in sorted(set(old_pins) & set(new_pins)):
                if not name.startswith(group) or new_pins[name].attributes.get("direction") != direction:
                    continue
                before = worst_value(old_pins[name], kinds)
                after = worst_value(new_pins[name], kinds)
                if before is not None and after is not None:
                    values.append((before, after))
            if values:
                report.note(f"  {group + '*':<6} {direction + 's':<8} worst {max(b for b, _ in values):.3f} ns before, "
                            f"{max(a for _, a in values):.3f} ns now, over {len(values)} pins")
    for name, change in sorted(differing, key=lambda item: -abs(item[1]))[:5]:
        report.note(f"  {name:<24} {change:+.4f} ns")


def main():
    arguments = sys.argv[1:]
    order_only = "--order" in arguments
    arguments = [word for word in arguments if word != "--order"]
    if len(arguments) != 2:
        raise CheckError("usage: compare_views.py [--order] OLD_HANDOFF_DIR NEW_HANDOFF_DIR")
    old, new = pathlib.Path(arguments[0]), pathlib.Path(arguments[1])
    report = Report()
    print(f"views in {new} against {old}" + (", pin order only" if order_only else ""))
    compare_abstracts(report, old, new, order_only)
    compare_pin_order(report, old, new, order_only)
    for corner in ("slow", "fast"):
        compare_timing(report, old, new, corner)
    print(f"compare_views: {'FAILED, ' + str(report.failed) + ' item(s)' if report.failed else 'passed'}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError, IndexError, AttributeError) as error:
        print(f"compare_views: FAILED: {error}")
        sys.exit(1)
