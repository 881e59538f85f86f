#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_breakdown.py    Power by class, unit and clock branch
# ----------------------------------------------------------------------------
"""Splits the sign-off power check's instance report by class and by unit.

Usage: power_breakdown.py INSTANCES.tsv LAYOUT.def

Each flip-flop and clock buffer is traced up its clock net, through buffers
and inverters, to a clock gate or a clock port, so that registers on a free
clock and registers behind a gate are counted apart. Any line that cannot be
read, an instance missing from the DEF, or a clock pin that leads nowhere
ends the run with exit 1.
"""

import re
import sys
from collections import defaultdict

FLOP = re.compile(r"^sg13g2_s?dfrbpq?_\d|^sg13g2_s?dfrbp_\d|^sg13g2_dllrq_\d")
SPARE = re.compile(r"^spare_\d+_")
TIE = re.compile(r"^sg13g2_tie(lo|hi)$")
GATE = re.compile(r"^sg13g2_s?lgcp_\d")
BUFFER = re.compile(r"^sg13g2_(buf|inv)_\d+$")
HOLD = re.compile(r"^sg13g2_dlygate")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna|tie)")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_LO", "L_HI"}


def fail(message):
    print(f"power_breakdown: FAIL, {message}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {path}: {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path} line {number} has {len(fields)} fields")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path} line {number} has a value that is not a number")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_def(path):
    masters = {}
    drivers = {}
    clock_nets = set()
    outputs = {}
    sinks = defaultdict(list)
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("NETS ") or text.startswith("SPECIALNETS "):
                section = "nets" if text.startswith("NETS ") else None
                continue
            if text.startswith("END "):
                section = None
                statement = ""
                continue
            if section is None:
                continue
            if text.startswith("- "):
                statement = text
            elif statement:
                statement += " " + text
            else:
                continue
            if section == "components":
                if ";" in text or " + " in statement:
                    words = statement.split()
                    masters[unescape(words[1])] = words[2]
                    statement = ""
            elif section == "nets":
                if " + " in statement or statement.endswith(";"):
                    head = statement.split(" + ")[0].rstrip(" ;")
                    net = unescape(head.split()[1])
                    if "+ USE CLOCK" in statement:
                        clock_nets.add(net)
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        inst = unescape(inst)
                        if inst == "PIN":
                            drivers.setdefault(net, ("PIN", pin))
                        elif pin in OUTPUTS:
                            drivers[net] = (inst, pin)
                            outputs[inst] = net
                        else:
                            sinks[(inst, pin)].append(net)
                    statement = ""
    if not masters:
        fail(f"{path} has no COMPONENTS section")
    if not clock_nets:
        fail(f"{path} marks no net as a clock net")
    return masters, drivers, sinks, clock_nets, outputs


def input_net(sinks, inst, pin):
    nets = sinks.get((inst, pin))
    if not nets:
        return None
    return nets[0]


def trace(inst, pin, masters, drivers, sinks):
    """Clock port and gate above a clock pin"""
    net = input_net(sinks, inst, pin)
    for _ in range(64):
        if net is None or net not in drivers:
            return None, None
        source, source_pin = drivers[net]
        if source == "PIN":
            return source_pin, None
        master = masters.get(source, "")
        if GATE.match(master):
            port, _ = trace(source, "CLK", masters, drivers, sinks)
            return port, source
        if BUFFER.match(master) or HOLD.match(master):
            net = input_net(sinks, source, "A")
            continue
        return None, None
    return None, None


def unit_of(name):
    if name.startswith("u_"):
        return name.split(".")[0]
    return "top"


def main():
    if len(sys.argv) != 3:
        fail("usage: power_breakdown.py INSTANCES.tsv LAYOUT.def")
    rows = read_instances(sys.argv[1])
    masters, drivers, sinks, clock_nets, outputs = read_def(sys.argv[2])

    classes = defaultdict(lambda: [0, 0.0])
    macros = {}
    flops = defaultdict(lambda: [0, 0.0])
    tree = defaultdict(lambda: [0, 0.0])
    gates = defaultdict(lambda: [0, 0.0])
    total = 0.0

    # Inputs of spare cells, which are free while every one is on a tie cell
    spare_inputs = defaultdict(list)
    for (inst, _pin), nets in sinks.items():
        if SPARE.match(inst):
            spare_inputs[inst].extend(nets)

    for name, (cell, values) in rows.items():
        if name not in masters:
            fail(f"instance {name} is not in the DEF")
        if masters[name] != cell:
            fail(f"instance {name} is {cell} in the report and {masters[name]} in the DEF")
        power = values[3]
        total += power
        if cell.startswith("RM_IHPSG13"):
            kind = "macro"
            macros[name] = power
        elif name in spare_inputs and all(TIE.match(masters.get(drivers.get(net, ("", ""))[0], ""))
                                          for net in spare_inputs[name]):
            kind = "spare, free"
        elif FLOP.match(cell):
            kind = "flip-flop"
            port, gate = trace(name, "CLK" if not cell.startswith("sg13g2_dllrq") else "GATE_N",
                               masters, drivers, sinks)
            if port is None:
                fail(f"clock pin of {name} leads to no clock port")
            branch = f"{port} gated" if gate else f"{port} free"
            flops[(unit_of(name), branch)][0] += 1
            flops[(unit_of(name), branch)][1] += power
        elif GATE.match(cell):
            kind = "clock gate"
            gates[unit_of(name)][0] += 1
            gates[unit_of(name)][1] += power
        elif HOLD.match(cell):
            kind = "hold buffer"
        elif PHYSICAL.match(cell):
            kind = "fill, tie and antenna"
        elif BUFFER.match(cell) and outputs.get(name) in clock_nets:
            kind = "clock buffer"
            port, gate = trace(name, "A", masters, drivers, sinks)
            if port is None:
                fail(f"clock buffer {name} leads to no clock port")
            branch = f"{port} behind {unit_of(gate)} gates" if gate else f"{port} free"
            tree[branch][0] += 1
            tree[branch][1] += power
        else:
            kind = "combinational"
        classes[kind][0] += 1
        classes[kind][1] += power

    print(f"Total                         {total * 1e3:9.3f} mW over {len(rows)} instances")
    print()
    print("Class                          count        mW")
    for kind, (count, power) in sorted(classes.items(), key=lambda item: -item[1][1]):
        print(f"{kind:<26} {count:9d} {power * 1e3:9.3f}")
    print()
    print("Macro                               mW")
    for name, power in sorted(macros.items()):
        print(f"{name:<30} {power * 1e3:8.3f}")
    print()
    print("Flip-flops by unit and clock           count        mW   uW each")
    for (unit, branch), (count, power) in sorted(flops.items(), key=lambda item: -item[1][1]):
        print(f"{unit:<18} {branch:<18} {count:6d} {power * 1e3:9.3f} {power * 1e6 / count:9.2f}")
    print()
    print("Clock buffers by branch                            count        mW")
    for branch, (count, power) in sorted(tree.items(), key=lambda item: -item[1][1]):
        print(f"{branch:<48} {count:6d} {power * 1e3:9.3f}")
    print()
    print("Clock gates by unit          count        mW")
    for unit, (count, power) in sorted(gates.items(), key=lambda item: -item[1][1]):
        print(f"{unit:<26} {count:6d} {power * 1e3:9.3f}")


if __name__ == "__main__":
    main()
