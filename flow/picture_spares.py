#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# picture_spares.py    Placement picture with the spare groups marked
# ----------------------------------------------------------------------------

# Run with the Python that has the klayout module:
#   picture_spares.py LAYOUT.def PICTURE.png [WIDTH] [OPTIONS], see --help
# Macros are drawn dark, logic cells grey, spare cells red and each spare
# group's outline yellow, with the group's number beside it. A channel is
# hatched blue and the listed nets are drawn magenta.

import argparse
import os
import re

import klayout.db as kdb
import klayout.lay as klay

COMPONENT = re.compile(r"^- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
SPARE = re.compile(r"^spare_(\d+)_")
PLACEMENT_BLOCKAGE = re.compile(r"^- PLACEMENT .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
POINT = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")
NOT_A_POINT = re.compile(r"(?:RECT|VIRTUAL) \([^)]*\)")
WIRING = re.compile(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)(?!\S)|(?<!\S)NEW(?!\S)")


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


def plain(name):
    return name.replace("\\", "")


def read_net_list(path):
    names = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) > 1 or words[0].endswith(":"):
                raise SystemExit(f"picture_spares: {path}:{number} is not a net name: {line.rstrip()}")
            names.append(plain(words[0]))
    if not names:
        raise SystemExit(f"picture_spares: {path} names no net")
    return names


def net_wiring(statement):
    """Connections and routed segments of one NETS statement."""
    header = WIRING.split(statement, maxsplit=1)[0]
    connections = CONNECTION.findall(header.split("+")[0])
    segments = []
    for part in WIRING.split(NOT_A_POINT.sub(" ", statement))[1:]:
        points = []
        for x, y in POINT.findall(part):
            last_x, last_y = points[-1] if points else (None, None)
            points.append((last_x if x == "*" else int(x), last_y if y == "*" else int(y)))
        segments += [(start, end) for start, end in zip(points, points[1:]) if start != end]
    return connections, segments


def read_def(path, wanted_nets=()):
    unit = None
    die = None
    components = []
    blockages = []
    nets = {}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                unit = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                die = numbers[:4]
            elif stripped.startswith(("COMPONENTS", "BLOCKAGES", "NETS")):
                section = stripped.split()[0]
            elif stripped.startswith("END "):
                if stripped == "END NETS" or (stripped == "END BLOCKAGES" and not wanted_nets):
                    break
                section = None
            elif section:
                statement += " " + stripped
                if not stripped.endswith(";"):
                    continue
                statement = statement.strip()
                if section == "COMPONENTS":
                    match = COMPONENT.match(statement)
                    if match:
                        name, master, x, y, orient = match.groups()
                        components.append((name, master, int(x), int(y), orient))
                elif section == "BLOCKAGES":
                    match = PLACEMENT_BLOCKAGE.match(statement)
                    if match:
                        blockages.append([int(value) for value in match.groups()])
                elif section == "NETS":
                    name = plain(statement.split()[1])
                    if name in wanted_nets:
                        nets[name] = net_wiring(statement)
                statement = ""
    if unit is None or die is None or not components:
        raise SystemExit(f"picture_spares: {path} lacks units, die or components")
    return unit, die, components, blockages, nets


def notch_boxes(die_box, blockages):
    """Placement blockages that take a corner of the die."""
    found = []
    for left, bottom, right, top in blockages:
        box = kdb.Box(left, bottom, right, top)
        if box == die_box or not die_box.contains(box.p1) or not die_box.contains(box.p2):
            continue
        corners = [kdb.Point(x, y) for x in (box.left, box.right) for y in (box.bottom, box.top)]
        die_corners = [kdb.Point(x, y) for x in (die_box.left, die_box.right) for y in (die_box.bottom, die_box.top)]
        if any(corner in die_corners for corner in corners):
            found.append(box)
    return found


def main():
    parser = argparse.ArgumentParser(description="Placement picture with the spare groups marked")
    parser.add_argument("layout", help="DEF with placed components")
    parser.add_argument("picture", help="PNG to write")
    parser.add_argument("width", nargs="?", type=int, default=800, help="width in pixels")
    parser.add_argument("--outline", action="store_true", help="die cut by the notch's placement blockage")
    parser.add_argument("--macro-names", action="store_true", help="instance name on every macro")
    parser.add_argument("--channel", action="append", default=[], metavar="X0,Y0,X1,Y1", help="channel box in um")
    parser.add_argument("--channel-label", default="channel", help="legend text of the channel")
    parser.add_argument("--nets", metavar="LIST", help="nets to draw, one name a line")
    parser.add_argument("--legend", action="store_true", help="legend in the notch or below the die")
    options = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    sram = os.path.join(kit, "sg13g2_sram", "lef")
    lefs += [os.path.join(sram, name) for name in os.listdir(sram) if name.endswith(".lef")]
    sizes = lef_sizes(lefs)
    wanted_nets = read_net_list(options.nets) if options.nets else []
    unit, die, components, blockages, nets = read_def(options.layout, set(wanted_nets))

    layout = kdb.Layout()
    layout.dbu = 1.0 / unit
    top = layout.create_cell("picture")
    names = ["die", "macro", "logic", "spare", "group"]
    if options.macro_names:
        names.append("macro_name")
    if options.channel:
        names.append("channel")
    if wanted_nets:
        names += ["net_cell", "net"]
    if options.legend:
        names.append("legend")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(names)}

    # Die, or the L left by the notch
    die_box = kdb.Box(*die)
    die_region = kdb.Region(die_box)
    notches = []
    if options.outline:
        notches = notch_boxes(die_box, blockages)
        if not notches:
            raise SystemExit(f"picture_spares: {options.layout} has no placement blockage at a die corner")
        for box in notches:
            die_region -= kdb.Region(box)
        top.shapes(layers["die"]).insert(die_region)
    else:
        top.shapes(layers["die"]).insert(die_box)

    # Cells and macros
    groups = {}
    cell_boxes = {}
    macro_boxes = kdb.Region()
    for name, master, x, y, orient in components:
        if master not in sizes or master.startswith("sg13g2_fill"):
            continue
        size_x, size_y = (round(value * unit) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        box = kdb.Box(x, y, x + size_x, y + size_y)
        cell_boxes[plain(name)] = box
        match = SPARE.match(name)
        if master.startswith("RM_IHPSG13"):
            top.shapes(layers["macro"]).insert(box)
            macro_boxes.insert(box)
            if options.macro_names:
                label = kdb.Text(name.removesuffix(".u_macro"), box.center().x, box.center().y)
                label.size = round(24 * unit)
                label.font = 2
                label.halign = kdb.Text.HAlignCenter
                label.valign = kdb.Text.VAlignCenter
                top.shapes(layers["macro_name"]).insert(label)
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

    # Channel, kept clear of the macros and within the die
    channel = kdb.Region()
    for text in options.channel:
        try:
            corners = [round(float(value) * unit) for value in text.split(",")]
        except ValueError:
            corners = []
        if len(corners) != 4 or corners[0] >= corners[2] or corners[1] >= corners[3]:
            raise SystemExit(f"picture_spares: channel {text} is not X0,Y0,X1,Y1 with X0 < X1 and Y0 < Y1")
        box = kdb.Box(*corners)
        if not (kdb.Region(box) - die_region).is_empty():
            raise SystemExit(f"picture_spares: channel {text} leaves the die")
        if not (kdb.Region(box) & macro_boxes).is_empty():
            raise SystemExit(f"picture_spares: channel {text} overlaps a macro")
        channel.insert(box)
    if options.channel:
        top.shapes(layers["channel"]).insert(channel.merged())

    # Changed nets: routes where the DEF has them, else lines between the pins' cells
    missing = [name for name in wanted_nets if name not in nets]
    if missing:
        raise SystemExit(f"picture_spares: {len(missing)} nets not in {options.layout}: {' '.join(missing)}")
    pixel = (die[2] - die[0]) / options.width
    line_width = round(3 * pixel)
    routed = 0
    for name in wanted_nets:
        connections, segments = nets[name]
        boxes = [cell_boxes[plain(instance)] for instance, pin in connections if plain(instance) in cell_boxes]
        for box in boxes:
            top.shapes(layers["net_cell"]).insert(box.enlarged(line_width, line_width))
        if segments:
            routed += 1
        elif len(boxes) >= 2:
            hub = boxes[0].center()
            segments = [((hub.x, hub.y), (box.center().x, box.center().y)) for box in boxes[1:]]
        elif len(connections) == 1:
            print(f"picture_spares: net {name} has one pin, its cell is outlined")
        else:
            raise SystemExit(f"picture_spares: net {name} has neither routes nor two placed cells")
        for start, end in segments:
            path = kdb.Path([kdb.Point(*start), kdb.Point(*end)], line_width, line_width // 2, line_width // 2)
            top.shapes(layers["net"]).insert(path)

    # Legend in the notch, or below the die
    legend_below = False
    if options.legend:
        entries = [("macro", "SRAM macro"), ("logic", "logic cell"), ("spare", "spare cell"), ("group", "spare group")]
        if options.channel:
            entries.append(("channel", options.channel_label))
        if wanted_nets:
            entries.append(("net", f"changed net ({len(wanted_nets)})"))
        row = round(45 * unit)
        swatch = kdb.Box(0, 0, round(50 * unit), round(28 * unit))
        space = max(notches, key=lambda box: box.area()) if notches else None
        if space and space.height() >= len(entries) * row + round(120 * unit) and space.width() >= round(500 * unit):
            origin = kdb.Point(space.left + round(60 * unit), space.top - round(60 * unit) - row)
        else:
            legend_below = True
            origin = kdb.Point(die_box.left + round(20 * unit), die_box.bottom - round(20 * unit) - row)
        for index, (layer, text) in enumerate(entries):
            corner = origin - kdb.Vector(0, index * row)
            top.shapes(layers[layer]).insert(swatch.moved(kdb.Vector(corner)))
            label = kdb.Text(text, corner.x + round(70 * unit), corner.y + round(2 * unit))
            label.size = round(28 * unit)
            label.font = 2
            top.shapes(layers["legend"]).insert(label)

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "1")
    view.set_config("default-text-size", "30")
    index = view.create_layout(False)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "picture"
    styles = {
        "die": ("#000000", "#ffffff", 1, 2),
        "macro": ("#303030", "#606060", 0, 0),
        "logic": ("#c8c8c8", "#c8c8c8", 0, 0),
        "spare": ("#e00000", "#e00000", 0, 0),
        "group": ("#d09000", "#ffffff", 1, 2),
        "macro_name": ("#ffffff", "#ffffff", 1, 0),
        "channel": ("#1050d0", "#1050d0", 9, 2),
        "net_cell": ("#c000c0", "#ffffff", 1, 2),
        "net": ("#c000c0", "#c000c0", 0, 0),
        "legend": ("#000000", "#000000", 1, 0),
    }
    for name in layers:
        frame, fill, pattern, width = styles[name]
        properties = klay.LayerPropertiesNode()
        properties.source = f"{names.index(name)}/0@{index + 1}"
        properties.frame_color = int(frame[1:], 16)
        properties.fill_color = int(fill[1:], 16)
        properties.dither_pattern = pattern
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    extent = top.bbox() if legend_below else die_box
    height = round(options.width * extent.height() / extent.width())
    view.save_image(options.picture, options.width, height)
    marked = f", {len(wanted_nets)} nets drawn ({routed} routed)" if wanted_nets else ""
    print(f"picture_spares: {len(groups)} groups marked{marked}, {options.picture}")


if __name__ == "__main__":
    main()
