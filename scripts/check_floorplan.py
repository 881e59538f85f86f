#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py    Floorplan, scan and layer targets on a placed DEF
# ----------------------------------------------------------------------------

import os
import re
import sys

UTILIZATION_TOLERANCE = 3.0
OUTPUT_PINS = {"X", "Y", "Q", "GCLK", "L_HI", "L_LO"}
CLOCK_INPUTS = ("CLK", "A")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")
FILLER = re.compile(r"sg13g2_fill_")
OUTPUT_GATE = re.compile(r"sg13g2_and2_")
SCAN_MASTERS = ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2")
CHAIN_CLOCKS = ["core_clk"] * 6 + ["fab_clk", "ring_clk"]

WEST_PORTS = ("req_", "ring_", "scan_", "core_clk", "core_rst_n")
NORTH_PORTS = ("cmd_",)
NOTCH_PORTS = ("fab_",)

SRAM_LEFS = [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
]

# Macro count and page stacks, bottom up, of each macro plan
MACRO_PLANS = {
    "two_stacks": (10, {"u_page0_": ["FS", "N", "FS"], "u_page1_": ["FS", "N", "FS"]}),
    "compact": (7, {"u_page_": ["FS", "N", "FS"]}),
}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_settings(paths):
    settings = {"macro_plan": "two_stacks"}
    pattern = re.compile(r"^set\s+(\w+)\s+(\S+)\s*$")
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = pattern.match(line.strip())
                if match:
                    settings[match.group(1)] = match.group(2)
    if settings["macro_plan"] not in MACRO_PLANS:
        raise CheckError(f"no macro plan {settings['macro_plan']}")
    for name in ("utilization", "macro_halo", "pin_channel", "sync_first_stage"):
        if name not in settings:
            raise CheckError(f"settings lack {name}")
    return settings


def read_sizes():
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    files = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    files += [os.path.join(kit, "sg13g2_sram", "lef", name + ".lef") for name in SRAM_LEFS]
    sizes = {}
    for path in files:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 4 and words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def sections(path):
    found = {}
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            words = stripped.split()
            if not words:
                continue
            if name is None and words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                name = words[0]
                lines = []
            elif name is not None and stripped == f"END {name}":
                found[name] = lines
                name = None
            elif name is not None:
                lines.append(stripped)
            elif words[0] == "UNITS":
                found["UNITS"] = int(words[3])
            elif words[0] == "DIEAREA":
                found["DIEAREA"] = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            elif words[0] == "ROW":
                found.setdefault("ROWS", []).append(words)
    for name in ("UNITS", "DIEAREA", "ROWS", "COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
        if name not in found:
            raise CheckError(f"DEF has no {name} section")
    return found


def statements(lines):
    text = " ".join(lines)
    for entry in text.split(" ;"):
        entry = entry.strip()
        if entry.startswith("- "):
            yield entry[2:].split()


def read_components(lines, sizes, unit):
    components = {}
    for words in statements(lines):
        name, master = words[0], words[1]
        if master not in sizes:
            raise CheckError(f"no LEF size for {master}")
        if "(" not in words:
            raise CheckError(f"component {name} is not placed")
        at = words.index("(")
        x, y = int(words[at + 1]) / unit, int(words[at + 2]) / unit
        orient = words[at + 4]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        components[name] = {"master": master, "box": (x, y, x + width, y + height), "orient": orient}
    return components


def read_pins(lines, unit):
    pins = {}
    for words in statements(lines):
        name = words[0]
        if "SPECIAL" in words:
            continue
        layers = [words[i + 1] for i, word in enumerate(words) if word == "LAYER"]
        if "(" not in words or not layers:
            raise CheckError(f"pin {name} has no shape")
        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
        x0, y0, x1, y1, px, py = numbers[:6]
        pins[name] = {
            "layers": layers,
            "box": ((px + x0) / unit, (py + y0) / unit, (px + x1) / unit, (py + y1) / unit),
        }
    return pins


def read_nets(lines):
    nets = {}
    for words in statements(lines):
        name = words[0]
        members = []
        # Connections come before the first option, and routed wires after it
        if "+" in words:
            words = words[:words.index("+")]
        for i, word in enumerate(words):
            if word == "(" and i + 3 < len(words) and words[i + 3] == ")":
                members.append((words[i + 1], words[i + 2]))
        nets[name] = members
    return nets


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def notch_box(blockages, unit):
    for words in statements(blockages):
        if words[0] == "PLACEMENT":
            if "SOFT" in words or "+ PARTIAL" in " ".join(words):
                raise CheckError("the notch blockage is not a hard blockage")
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            return tuple(number / unit for number in numbers[:4])
    raise CheckError("no placement blockage covers the notch")


def check(def_path, settings_paths):
    settings = read_settings(settings_paths)
    macro_count, stacks = MACRO_PLANS[settings["macro_plan"]]
    sizes = read_sizes()
    design = sections(def_path)
    unit = design["UNITS"]
    die = tuple(number / unit for number in design["DIEAREA"][:4])
    components = read_components(design["COMPONENTS"], sizes, unit)
    pins = read_pins(design["PINS"], unit)
    nets = read_nets(design["NETS"])
    notch = notch_box(design["BLOCKAGES"], unit)
    faults = []

    macros = {name: item for name, item in components.items() if item["master"].startswith("RM_IHPSG13")}
    cells = {name: item for name, item in components.items() if name not in macros}
    if len(macros) != macro_count:
        faults.append(f"{len(macros)} SRAM macros placed, expected {macro_count}")

    # utilization on the L
    row_boxes = []
    for words in design["ROWS"]:
        x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
        row_boxes.append((x / unit, y / unit))
    core_lx = min(box[0] for box in row_boxes)
    core_ly = min(box[1] for box in row_boxes)
    core_ux = die[2] - core_lx
    core_uy = die[3] - core_ly
    core = (core_lx, core_ly, core_ux, core_uy)
    notch_in_core = (max(notch[0], core_lx), max(notch[1], core_ly), min(notch[2], core_ux), min(notch[3], core_uy))
    l_area = area(core) - area(notch_in_core)
    used = sum(area(item["box"]) for item in components.values() if not FILLER.match(item["master"]))
    utilization = 100.0 * used / l_area
    target = 100.0 * float(settings["utilization"])
    print(f"utilization: {utilization:.1f}% of the L core ({l_area / 1e6:.3f} mm2), target {target:.0f}% "
          f"within {UTILIZATION_TOLERANCE:.0f} points")
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        faults.append(f"utilization {utilization:.1f}% is off the {target:.0f}% target")

    # keep-outs
    halo = float(settings["macro_halo"])
    for name, item in cells.items():
        if overlaps(item["box"], notch):
            faults.append(f"cell {name} lies in the notch")
        for macro, keep in macros.items():
            if overlaps(item["box"], grow(keep["box"], halo - 0.01)):
                faults.append(f"cell {name} lies within the halo of {macro}")
                break
    for macro, item in macros.items():
        if overlaps(item["box"], notch):
            faults.append(f"macro {macro} lies in the notch")

    # channels between facing pin edges: pins down (N) above pins up (FS)
    channel = float(settings["pin_channel"])
    channels = 0
    for upper, up in macros.items():
        if up["orient"] != "N":
            continue
        for lower, low in macros.items():
            if low["orient"] != "FS" or low["box"][3] > up["box"][1]:
                continue
            if low["box"][0] >= up["box"][2] or up["box"][0] >= low["box"][2]:
                continue
            between = [other for other, box in macros.items() if other not in (upper, lower)
                       and box["box"][1] >= low["box"][3] and box["box"][3] <= up["box"][1]
                       and box["box"][0] < min(up["box"][2], low["box"][2]) and box["box"][2] > max(up["box"][0], low["box"][0])]
            if between:
                continue
            gap = up["box"][1] - low["box"][3]
            channels += 1
            if gap < channel - 0.01:
                faults.append(f"channel between {upper} and {lower} is {gap:.1f} um, under {channel:.0f}")
    print(f"channels: {channels} between facing pin edges")

    # macro orientation
    expected = {"u_row_map": ["N"], "u_col_map": ["N"], "u_map_sel": ["FS"], "u_map_vld": ["FS"]}
    for prefix, orients in expected.items():
        found = [item["orient"] for name, item in macros.items() if name.startswith(prefix + ".")]
        if found != orients:
            faults.append(f"{prefix} is {found}, expected {orients}")
    for page, orients in stacks.items():
        stack = sorted((item["box"][1], item["orient"]) for name, item in macros.items() if name.startswith(page))
        if [orient for _, orient in stack] != orients:
            faults.append(f"{page}* stack from the bottom is {[orient for _, orient in stack]}, "
                          f"expected {' '.join(orients)}")

    # pin sides by interface
    bitmap_right = max((item["box"][2] for name, item in macros.items() if name.startswith(("u_row_map.", "u_col_map."))),
                       default=die[2])
    for name, pin in pins.items():
        x0, y0, x1, y1 = pin["box"]
        if name.startswith(WEST_PORTS):
            side_ok = abs(x0 - die[0]) < 0.01
            where = "the west edge"
        elif name.startswith(NORTH_PORTS):
            side_ok = abs(y1 - die[3]) < 0.01 and x0 >= bitmap_right
            where = "the north edge east of the bitmaps"
        elif name.startswith(NOTCH_PORTS):
            on_side = abs(x1 - notch[0]) < 0.01 and y1 <= notch[3]
            on_top = abs(y0 - notch[3]) < 0.01 and x0 >= notch[0]
            side_ok = on_side or on_top
            where = "an inner edge of the notch"
        else:
            faults.append(f"port {name} belongs to no interface")
            continue
        if not side_ok:
            faults.append(f"port {name} at ({x0:.2f}, {y0:.2f}) is not on {where}")
    print(f"pins: {len(pins)} checked against their interface's edge")

    # routing layers: TopMetal2 belongs to the chip
    for name, pin in pins.items():
        if "TopMetal2" in pin["layers"]:
            faults.append(f"pin {name} uses TopMetal2")
    for section in ("SPECIALNETS", "NETS"):
        for line in design.get(section, []):
            words = line.replace("(", " ").replace(")", " ").split()
            if "TopMetal2" in words or "TopVia2" in words:
                faults.append(f"{section} draws on TopMetal2: {line[:80]}")
                break

    # scan chains by clock
    faults += check_chains(components, pins, nets, settings)

    if faults:
        for fault in faults:
            print(f"FAIL: {fault}")
        print(f"check_floorplan: {len(faults)} faults")
        return 1
    print("check_floorplan: floorplan, pins, chains and layers meet their targets")
    return 0


def check_chains(components, pins, nets, settings):
    faults = []
    by_pin = {}
    for net, members in nets.items():
        for inst, pin in members:
            by_pin[(inst, pin)] = net
    drivers = {}
    for net, members in nets.items():
        for inst, pin in members:
            if inst != "PIN" and pin in OUTPUT_PINS:
                drivers[net] = inst
    port_net = {}
    for net, members in nets.items():
        for inst, pin in members:
            if inst == "PIN":
                port_net[pin] = net

    def clock_of(inst):
        net = by_pin.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            for member, pin in nets[net]:
                if member == "PIN":
                    return pin
            driver = drivers.get(net)
            if driver is None:
                return None
            net = next((by_pin[(driver, pin)] for pin in CLOCK_INPUTS if (driver, pin) in by_pin), None)
        return None

    # Each chain leaves through an AND gate that scan_en opens, from its
    # tree of buffers and inverter pairs
    enable_nets = set()
    reached = set()
    pending = [(port_net.get("scan_en"), 0)]
    while pending:
        net, inverted = pending.pop()
        if net is None or (net, inverted) in reached:
            continue
        reached.add((net, inverted))
        if not inverted:
            enable_nets.add(net)
        for inst, pin in nets.get(net, []):
            if inst == "PIN" or pin != "A":
                continue
            if BUFFER.match(components[inst]["master"]):
                pending.append((by_pin.get((inst, "X")), inverted))
            elif INVERTER.match(components[inst]["master"]):
                pending.append((by_pin.get((inst, "Y")), 1 - inverted))

    def loads(net):
        return [(inst, pin) for inst, pin in nets.get(net, []) if inst != "PIN" and pin not in OUTPUT_PINS]

    # The scan data input behind a net, through buffers and inverter pairs
    def next_in_chain(net, end):
        pending = [(net, 0)]
        visited = set()
        while pending:
            current, inverted = pending.pop(0)
            if (current, inverted) in visited:
                continue
            visited.add((current, inverted))
            if not inverted and any(inst == "PIN" and pin.replace("\\", "") == end for inst, pin in nets.get(current, [])):
                return end
            for inst, pin in loads(current):
                if pin == "SCD" and not inverted:
                    return inst
            for inst, pin in loads(current):
                master = components[inst]["master"]
                if pin == "A" and BUFFER.match(master):
                    output = by_pin.get((inst, "X"))
                    if output:
                        pending.append((output, inverted))
                elif pin == "A" and INVERTER.match(master):
                    output = by_pin.get((inst, "Y"))
                    if output:
                        pending.append((output, 1 - inverted))
                elif pin == "A" and OUTPUT_GATE.match(master) and by_pin.get((inst, "B")) in enable_nets:
                    output = by_pin.get((inst, "X"))
                    if output:
                        pending.append((output, inverted))
        return None

    first_stage = re.compile(settings["sync_first_stage"].strip("{}").replace("\\\\", "\\"))
    scan_flops = {name for name, item in components.items() if item["master"] in SCAN_MASTERS}
    seen = set()
    for chain, clock in enumerate(CHAIN_CLOCKS):
        net = port_net.get(f"scan_in[{chain}]") or port_net.get(f"scan_in\\[{chain}\\]")
        end = f"scan_out[{chain}]"
        length = 0
        last = None
        while True:
            if net is None:
                faults.append(f"chain {chain} breaks after {length} flip-flops")
                break
            inst = next_in_chain(net, end)
            if inst == end:
                break
            if inst is None:
                faults.append(f"chain {chain} breaks after {length} flip-flops, at net {net}")
                break
            if inst in seen:
                faults.append(f"chain {chain} passes {inst} twice")
                break
            seen.add(inst)
            length += 1
            last = inst
            if clock_of(inst) != clock:
                faults.append(f"chain {chain} on {clock} holds {inst} clocked by {clock_of(inst)}")
            net = by_pin.get((inst, "Q"))
        if last is not None and first_stage.search(last.replace("\\", "")):
            faults.append(f"chain {chain} ends on the synchronizer stage {last}")
        print(f"chain {chain}: {clock}, {length} flip-flops")
    missing = scan_flops - seen
    if missing:
        faults.append(f"{len(missing)} scan flip-flops are in no chain, such as {sorted(missing)[0]}")
    return faults


def main():
    if len(sys.argv) < 3:
        print("usage: check_floorplan.py PLACED.def SETTINGS.tcl [VARIANT.tcl ...]")
        return 2
    try:
        return check(sys.argv[1], sys.argv[2:])
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"check_floorplan: cannot check: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
