#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_handoff.py    Completeness and corners of the hand-off views
# ----------------------------------------------------------------------------

import pathlib
import re
import sys

TOP = "isaba_xcs"
VIEWS = ["isaba_xcs.gds", "isaba_xcs.lef", "isaba_xcs_slow.lib", "isaba_xcs_fast.lib", "isaba_xcs.v",
         "isaba_xcs_slow.spef", "isaba_xcs_fast.spef", "isaba_xcs_func.sdc", "isaba_xcs_shift.sdc", "isaba_xcs.pins"]

# Supply of each corner's cell library
CORNER_VOLTAGE = {"slow": 1.08, "fast": 1.32}

SETUP_TYPES = {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}
HOLD_TYPES = {"hold_rising", "hold_falling", "removal_rising", "removal_falling"}
OUTPUT_TYPES = {"rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall"}


class CheckError(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, passed, name, detail=""):
        if not passed:
            self.failed += 1
        print(f"{'PASS' if passed else 'FAIL'}  {name:<34} {detail}".rstrip())

    def note(self, text):
        print(f"      {text}")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-\[\]!\'$]+|[(){}:;,]')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = pathlib.Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"{path}: ends inside a group")
        position += 1
        return tokens[position - 1]

    def body(group):
        while True:
            name = take()
            if name == "}":
                return group
            mark = take()
            if mark == ":":
                value = []
                while (word := take()) != ";":
                    value.append(word.strip('"'))
                group.attributes[name] = " ".join(value)
            elif mark == "(":
                args = []
                while (word := take()) != ")":
                    if word != ",":
                        args.append(word.strip('"'))
                after = take()
                if after == "{":
                    group.groups.append(body(Group(name, args)))
                elif after == ";":
                    group.attributes.setdefault(name, args)
                else:
                    raise CheckError(f"{path}: unexpected '{after}' after {name}(...)")
            else:
                raise CheckError(f"{path}: unexpected '{mark}' after {name}")

    if take() != "library" or take() != "(":
        raise CheckError(f"{path}: no library group")
    name = take()
    while take() != "{":
        pass
    library = body(Group("library", [name.strip('"')]))
    if position != len(tokens):
        raise CheckError(f"{path}: text after the library group")
    return library


def liberty_pins(cell):
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.args[0]] = group
        elif group.kind == "bus":
            for member in group.find("pin"):
                member.attributes.setdefault("direction", group.attributes.get("direction"))
                member.groups = group.find("timing") + member.groups
                pins[member.args[0]] = member
    return pins


def table(group, name):
    found = group.find(name)
    if not found:
        return None
    values = found[0].attributes.get("values")
    if not values:
        return None
    return [float(number) for row in values for number in row.split(",")]


def late_arcs(pin, kinds):
    return [timing for timing in pin.find("timing")
            if timing.attributes.get("timing_type") in kinds and "sdf_cond" not in timing.attributes]


# ----------------------------------------------------------------------------
# Netlist, constraints and DEF
# ----------------------------------------------------------------------------

def netlist_ports(path):
    text = pathlib.Path(path).read_text()
    start = re.search(rf"^module\s+{TOP}\b", text, re.M)
    if not start:
        raise CheckError(f"{path}: no module {TOP}")
    module = text[start.start():text.index("endmodule", start.start())]
    ports = {}
    for way, high, low, names in re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                            module, re.M):
        for name in (word.strip() for word in names.split(",")):
            if high:
                step = 1 if int(low) <= int(high) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = way
            else:
                ports[name] = way
    if not ports:
        raise CheckError(f"{path}: module {TOP} has no ports")
    return ports


def sdc_commands(path):
    joined = re.sub(r"\\\n\s*", " ", pathlib.Path(path).read_text())
    return [line.strip() for line in joined.split("\n") if line.strip() and not line.lstrip().startswith("#")]


def port_names(text):
    names = []
    for group in re.findall(r"get_ports\s+(\{[^}]*\}|\S+?)\]", text):
        names.extend(group.strip("{}").split())
    return names


def expand(names, ports):
    found = set()
    for name in names:
        pattern = re.compile("^" + re.escape(name).replace(r"\*", ".*") + "$")
        found.update(port for port in ports if pattern.match(port))
    return found


def read_clocks(path, ports):
    clocks = {}
    for command in sdc_commands(path):
        words = command.split()
        if words[0] == "create_clock":
            name = words[words.index("-name") + 1] if "-name" in words else None
            for port in expand(port_names(command), ports):
                clocks[port] = name or port
    return clocks


# Paths at each port as the block's timer found them: name, direction, and
# the counts of late and early paths
def read_timed_ports(path, ports):
    timed = {}
    for line in pathlib.Path(path).read_text().split("\n"):
        words = line.split()
        if not words:
            continue
        if len(words) != 4 or words[1] not in ("input", "output"):
            raise CheckError(f"{path}: unparsed line '{line}'")
        timed[words[0]] = (int(words[2]), int(words[3]))
    absent = sorted(set(ports) - set(timed))
    if absent:
        raise CheckError(f"{path}: no line for " + " ".join(absent[:5]))
    return timed


# Notch from the rows: the lowest rows end at the notch's left edge, and the
# first row that runs on past it stands on the notch's upper edge.
def read_notch(def_path):
    text = pathlib.Path(def_path).read_text()
    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / unit for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    ends = {}
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+", text, re.M):
        ends[int(y)] = max(ends.get(int(y), 0), int(x) + int(count) * int(step))
    if not ends:
        raise CheckError(f"{def_path}: no rows")
    heights = sorted(ends)
    notch_x = ends[heights[0]]
    above = [y for y in heights if ends[y] > notch_x]
    if not above:
        raise CheckError(f"{def_path}: every row ends at the same x, so there is no notch")
    notch = (notch_x / unit, die[1], die[2], above[0] / unit)
    return notch, die


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def parse_lef(path):
    lines = pathlib.Path(path).read_text().split("\n")
    size = None
    pins = {}
    obstructions = []
    overlap = []
    pin = None
    layer = None
    in_obs = False
    for line in lines:
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif key == "PIN" and not in_obs:
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "antenna": set(), "rects": []}
            pins[words[1]] = pin
        elif key == "END" and pin is not None and words[1:2] == [pin["name"]]:
            pin = None
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key.startswith("ANTENNA") and pin is not None:
            pin["antenna"].add(key)
        elif key == "OBS":
            in_obs = True
        elif key == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            numbers = [float(value) for value in words[1:] if value != "MASK"][-4:]
            rect = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                    max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
            if pin is not None:
                pin["rects"].append((layer, rect))
            elif in_obs:
                obstructions.append((layer, rect))
        elif key == "POLYGON":
            numbers = [float(value) for value in words[1:]]
            points = list(zip(numbers[0::2], numbers[1::2]))
            if in_obs and layer == "OVERLAP":
                overlap.append(points)
            elif in_obs:
                obstructions.append((layer, bounding(points)))
            elif pin is not None:
                pin["rects"].append((layer, bounding(points)))
    return size, pins, obstructions, overlap


def bounding(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def polygon_area(points):
    return abs(sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))) / 2


def inside_polygon(point, points):
    x, y = point
    inside = False
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            inside = not inside
    return inside


def overlaps(rect, box):
    return rect[0] < box[2] and rect[2] > box[0] and rect[1] < box[3] and rect[3] > box[1]


# ----------------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------------

def spef_totals(path):
    scale = {"PF": 1.0, "FF": 1e-3, "NF": 1e3}
    unit = None
    nets = 0
    total = 0.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                unit = float(words[1]) * scale[words[2].upper()]
            elif line.startswith("*D_NET"):
                if unit is None:
                    raise CheckError(f"{path}: *D_NET before *C_UNIT")
                nets += 1
                total += float(line.split()[2]) * unit
    if not nets:
        raise CheckError(f"{path}: no *D_NET")
    return unit, nets, total


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_views(report, folder):
    missing = [name for name in VIEWS if not (folder / name).is_file() or (folder / name).stat().st_size == 0]
    report.item(not missing, "views present and not empty", "missing or empty: " + ", ".join(missing) if missing else
                f"{len(VIEWS)} files")
    return not missing


def check_lef(report, folder, def_path, ports):
    size, pins, obstructions, overlap = parse_lef(folder / "isaba_xcs.lef")
    notch, die = read_notch(def_path)
    report.note(f"notch from the rows: ({notch[0]:.2f}, {notch[1]:.2f}) to ({notch[2]:.2f}, {notch[3]:.2f}) um")
    report.item(size is not None and abs(size[0] - die[2]) < 1e-3 and abs(size[1] - die[3]) < 1e-3,
                "LEF size is the die", f"SIZE {size}, die {die[2]:.3f} x {die[3]:.3f}")

    expected = (die[2] - die[0]) * (die[3] - die[1]) - (notch[2] - notch[0]) * (notch[3] - notch[1])
    middle = ((notch[0] + notch[2]) / 2, (notch[1] + notch[3]) / 2)
    good = [points for points in overlap
            if abs(polygon_area(points) - expected) < 1.0 and not inside_polygon(middle, points)]
    report.item(len(overlap) == 1 and len(good) == 1, "OVERLAP polygon is the L",
                f"{len(overlap)} polygon(s), area {polygon_area(overlap[0]):.0f} um2 against {expected:.0f}"
                if overlap else "no OVERLAP polygon")

    in_notch = [f"{name} {layer}" for name, pin in pins.items() for layer, rect in pin["rects"] if overlaps(rect, notch)]
    report.item(not in_notch, "no pin shape in the notch", ", ".join(in_notch[:5]))
    blocked = [f"{layer} {rect}" for layer, rect in obstructions if overlaps(rect, notch)]
    report.item(bool(obstructions) and not blocked, "obstructions, none in the notch",
                f"{len(obstructions)} shapes" + (", in the notch: " + "; ".join(blocked[:3]) if blocked else ""))

    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = sorted(name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND"))
    report.item(set(signal) == set(ports), "LEF pins are the netlist's ports",
                f"{len(signal)} signal pins, supplies {' '.join(supplies)}; "
                f"not in LEF: {sorted(set(ports) - set(signal))[:5]}, not in netlist: {sorted(set(signal) - set(ports))[:5]}")
    report.item(len(supplies) >= 2, "LEF supply pins", " ".join(supplies))

    faults = []
    for name, pin in signal.items():
        if not pin["rects"] or any(layer is None for layer, _ in pin["rects"]):
            faults.append(f"{name} has no shape on a layer")
        needed = "ANTENNAGATEAREA" if pin["direction"] == "INPUT" else "ANTENNADIFFAREA"
        if needed not in pin["antenna"]:
            faults.append(f"{name} has no {needed}")
        if pin["direction"] != {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}.get(ports.get(name)):
            faults.append(f"{name} is {pin['direction']} in the LEF")
    report.item(not faults, "pins with layers and antenna figures", "; ".join(faults[:5]))
    return signal


def check_liberty(report, folder, work, corner, ports, clocks):
    path = folder / f"isaba_xcs_{corner}.lib"
    library = parse_liberty(path)
    cells = [cell for cell in library.find("cell") if cell.args[0] == TOP]
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells named {TOP}")
    voltage = float(library.attributes.get("nom_voltage", "nan"))
    report.item(abs(voltage - CORNER_VOLTAGE[corner]) < 1e-6, f"{corner}: library of the corner",
                f"nom_voltage {voltage} V, nom_temperature {library.attributes.get('nom_temperature')} C")
    pins = liberty_pins(cells[0])
    timed = read_timed_ports(work / f"ports_{corner}.txt", ports)
    clock_names = set(clocks.values()) | set(clocks)

    def from_clock(timings):
        return any(timing.attributes.get("related_pin") in clock_names for timing in timings)

    missing = []
    for port, way in sorted(ports.items()):
        pin = pins.get(port)
        if pin is None:
            missing.append(f"{port} (no pin)")
            continue
        if pin.attributes.get("direction") != way:
            missing.append(f"{port} ({pin.attributes.get('direction')})")
        if port in clocks:
            continue
        late, early = timed[port]
        if way == "input":
            if late and not from_clock(late_arcs(pin, SETUP_TYPES)):
                missing.append(f"{port} (no setup or recovery)")
            if early and not from_clock(t for t in pin.find("timing") if t.attributes.get("timing_type") in HOLD_TYPES):
                missing.append(f"{port} (no hold or removal)")
        elif (late or early) and not from_clock(late_arcs(pin, OUTPUT_TYPES)):
            missing.append(f"{port} (no arc from a clock)")
    untimed = sorted(port for port in ports if port not in clocks and timed[port] == (0, 0))
    detail = f"{len(ports)} ports, {len(untimed)} without a path: {compress(untimed)}"
    if missing:
        detail += "; faults: " + ", ".join(missing[:6])
    report.item(not missing, f"{corner}: port arcs", detail)

    insertion = {}
    for port in sorted(clocks):
        pin = pins.get(port)
        found = {}
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            arcs = [timing for timing in (pin.find("timing") if pin else [])
                    if timing.attributes.get("timing_type") == kind]
            values = table(arcs[0], "cell_rise") if arcs else None
            if values:
                found[kind] = values
        good = len(found) == 2 and min(found["min_clock_tree_path"]) > 0
        report.item(good, f"{corner}: insertion delay of {port}",
                    f"rise, first slew: {found['min_clock_tree_path'][0]:.3f} to {found['max_clock_tree_path'][0]:.3f} ns"
                    if good else "no clock tree path arcs")
        insertion[port] = found
    return pins, insertion


# Bus bits written as one name with a range
def compress(names):
    buses = {}
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, []).append(bit)
    parts = []
    for base, bits in sorted(buses.items()):
        numbered = sorted(bit for bit in bits if bit is not None)
        if not numbered:
            parts.append(base)
        elif numbered == list(range(numbered[0], numbered[-1] + 1)) and len(numbered) > 1:
            parts.append(f"{base}[{numbered[0]}:{numbered[-1]}]")
        else:
            parts.extend(f"{base}[{bit}]" for bit in numbered)
    return " ".join(parts) or "none"


def clock_to_output(pins, ports):
    arcs = {}
    for port, way in ports.items():
        if way != "output" or port not in pins:
            continue
        for timing in late_arcs(pins[port], {"rising_edge", "falling_edge"}):
            values = table(timing, "cell_rise")
            if values:
                arcs[port] = values
                break
    return arcs


def check_corners(report, slow, fast, ports):
    slow_arcs = clock_to_output(slow[0], ports)
    fast_arcs = clock_to_output(fast[0], ports)
    common = sorted(set(slow_arcs) & set(fast_arcs))
    equal = [port for port in common if slow_arcs[port] == fast_arcs[port]]
    slower = [port for port in common if fast_arcs[port][0] >= slow_arcs[port][0]]
    ratios = sorted(fast_arcs[port][0] / slow_arcs[port][0] for port in common if slow_arcs[port][0] > 0)
    detail = f"{len(common)} outputs"
    if ratios:
        detail += f", fast over slow {ratios[0]:.3f} to {ratios[-1]:.3f}"
    if equal:
        detail += ", equal at: " + " ".join(equal[:5])
    report.item(bool(common) and not equal, "fast clock-to-output is not slow's", detail)
    report.item(bool(common) and not slower, "fast clock-to-output below slow's", " ".join(slower[:5]))

    same = [port for port in slow[1] if slow[1][port] and slow[1][port] == fast[1].get(port)]
    report.item(not same, "fast insertion delay is not slow's", " ".join(same))


def check_spef(report, folder):
    slow = spef_totals(folder / "isaba_xcs_slow.spef")
    fast = spef_totals(folder / "isaba_xcs_fast.spef")
    for corner, (unit, nets, total) in (("slow", slow), ("fast", fast)):
        report.note(f"{corner} SPEF: {nets} nets, C_UNIT {unit:g} pF, total {total:.2f} pF")
    report.item(slow[1] == fast[1] and slow[2] > fast[2], "SPEF: maximum RC at slow, minimum at fast",
                f"slow over fast {slow[2] / fast[2]:.4f}")


def check_constraints(report, folder, work, clocks):
    for mode in ("func", "shift"):
        created = [command for command in sdc_commands(folder / f"isaba_xcs_{mode}.sdc")
                   if command.startswith("create_clock")]
        report.item(len(created) >= len(clocks), f"{mode} SDC has the clocks", f"{len(created)} create_clock")
    models = sorted((work / "model").rglob("*.sdc")) if work else []
    driving = [str(path) for path in models if re.search(r"^\s*set_driving_cell\b", path.read_text(), re.M)]
    report.item(bool(models) and not driving, "model SDC without set_driving_cell",
                f"{len(models)} files" + (", driving cell in: " + " ".join(driving) if driving else ""))


def check_pin_order(report, folder, signal):
    listed = set()
    for line in (folder / "isaba_xcs.pins").read_text().split("\n")[1:]:
        words = line.split()
        if len(words) == 5:
            listed.add(words[4])
    absent = sorted(set(signal) - listed)
    report.item(not absent, "pin order lists every pin", f"{len(listed)} pins" + (", absent: " + " ".join(absent[:5]) if absent else ""))


def main():
    if len(sys.argv) != 4:
        raise CheckError("usage: check_handoff.py HANDOFF_DIR ROUTED.def WORK_DIR")
    folder, def_path, work = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2]), pathlib.Path(sys.argv[3])
    report = Report()
    print(f"hand-off views in {folder}")
    if check_views(report, folder):
        ports = netlist_ports(folder / "isaba_xcs.v")
        clocks = read_clocks(folder / "isaba_xcs_func.sdc", ports)
        if not clocks:
            raise CheckError("no clock port in the func SDC")
        signal = check_lef(report, folder, def_path, ports)
        slow = check_liberty(report, folder, work, "slow", ports, clocks)
        fast = check_liberty(report, folder, work, "fast", ports, clocks)
        check_corners(report, slow, fast, ports)
        check_spef(report, folder)
        check_constraints(report, folder, work, clocks)
        check_pin_order(report, folder, signal)
    print(f"check_handoff: {'FAILED, ' + str(report.failed) + ' item(s)' if report.failed else 'passed'}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError, IndexError, AttributeError) as error:
        print(f"check_handoff: FAILED: {error}")
        sys.exit(1)
