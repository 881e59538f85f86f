#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# picture_spares.py    Placement picture with the spare groups marked
# ----------------------------------------------------------------------------

# Run with the Python that has the klayout module:
#   picture_spares.py LAYOUT.def PICTURE.png [WIDTH]
# Macros are drawn dark, logic cells grey, spare cells red and each spare
# group's outline yellow, with the group's number beside it.

import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

COMPONENT = re.compile(r"^- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
SPARE = re.compile(r"^spare_(\d+)_")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 4 and words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    unit = None
    die = None
    components = []
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                unit = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                die = numbers[:4]
            elif stripped.startswith("COMPONENTS"):
                inside = True
            elif stripped.startswith("END COMPONENTS"):
                break
            elif inside:
                statement += " " + stripped
                if stripped.endswith(";"):
                    match = COMPONENT.match(statement.strip())
                    if match:
                        name, master, x, y, orient = match.groups()
                        components.append((name, master, int(x), int(y), orient))
                    statement = ""
    if unit is None or die is None or not components:
        raise SystemExit(f"picture_spares: {path} lacks units, die or components")
    return unit, die, components


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit("usage: picture_spares.py LAYOUT.def PICTURE.png [WIDTH]")
    width = int(sys.argv[3]) if len(sys.argv) == 4 else 800
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    sram = os.path.join(kit, "sg13g2_sram", "lef")
    lefs += [os.path.join(sram, name) for name in os.listdir(sram) if name.endswith(".lef")]
    sizes = lef_sizes(lefs)
    unit, die, components = read_def(sys.argv[1])

    layout = kdb.Layout()
    layout.dbu = 1.0 / unit
    top = layout.create_cell("picture")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "macro", "logic", "spare", "group"])}
    top.shapes(layers["die"]).insert(kdb.Box(*die))

    groups = {}
    for name, master, x, y, orient in components:
        if master not in sizes or master.startswith("sg13g2_fill"):
            continue
        size_x, size_y = (round(value * unit) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        box = kdb.Box(x, y, x + size_x, y + size_y)
        match = SPARE.match(name)
        if master.startswith("RM_IHPSG13"):
            top.shapes(layers["macro"]).insert(box)
        elif match:
            top.shapes(layers["spare"]).insert(box)
            number = int(match.group(1))
            groups[number] = groups[number] + box if number in groups else box
        else:
            top.shapes(layers["logic"]).insert(box)
    margin = round(12 * unit)
    for number, box in sorted(groups.items()):
        top.shapes(layers["group"]).insert(box.enlarged(margin, margin))
        top.shapes(layers["group"]).insert(kdb.Text(str(number), box.right + margin, box.top + margin))

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "1")
    view.set_config("default-text-size", "30")
    index = view.create_layout(False)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "picture"
    styles = {
        "die": ("#000000", "#ffffff", 1),
        "macro": ("#303030", "#606060", 0),
        "logic": ("#c8c8c8", "#c8c8c8", 0),
        "spare": ("#e00000", "#e00000", 0),
        "group": ("#d09000", "#ffffff", 1),
    }
    for name, (frame, fill, hollow) in styles.items():
        properties = klay.LayerPropertiesNode()
        properties.source = f"{list(layers).index(name)}/0@{index + 1}"
        properties.frame_color = int(frame[1:], 16)
        properties.fill_color = int(fill[1:], 16)
        properties.dither_pattern = 1 if hollow else 0
        properties.width = 2 if name in ("group", "die") else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = round(width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(sys.argv[2], width, height)
    print(f"picture_spares: {len(groups)} groups marked, {sys.argv[2]}")


if __name__ == "__main__":
    main()
