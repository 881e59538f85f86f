#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# macro_access_power.py    SRAM access counts and power from bench activity
# ----------------------------------------------------------------------------
"""Usage:
  macro_access_power.py probe DIR
  macro_access_power.py plusargs CONFIG.toml
  macro_access_power.py check REVISION KIT_SRAM CONFIG.toml SERVICE.toml
                        WORKLOAD.vcd SERVICE.vcd WORKLOAD_RUN SERVICE_RUN

Each VCD has the bench's output beside it, with .log for .vcd.
"""

import json
import math
import os
import re
import sys
import tomllib
from collections import Counter

PROBE_SCOPE = "tb_isaba_xcs.dut.*.u_macro"
PROBE_TEXT = """\
module macro_probe;
    string path;
    string test;
    int    seed;
    initial if ($value$plusargs("macro_vcd=%s", path)) begin
        $dumpfile(path);
        $dumpvars;
        if ($value$plusargs("test=%s", test))
            $display("MACRO-PROBE test=%s", test);
        if ($value$plusargs("seed=%d", seed))
            $display("MACRO-PROBE seed=%0d", seed);
    end
endmodule

bind tb_isaba_xcs macro_probe u_macro_probe ();
"""
PROBE_CONFIG = f"""\
`verilator_config
tracing_off -scope "*"
tracing_on -scope "{PROBE_SCOPE}" -levels 1
"""


def fail(message):
    print(f"macro-power: FAIL, {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Configurations
# ----------------------------------------------------------------------------

def read_config(path):
    """Power keys and power goal of a configuration and its includes"""
    power, goal = {}, None
    pending = [path]
    while pending:
        name = pending.pop()
        try:
            with open(name, "rb") as handle:
                data = tomllib.load(handle)
        except (OSError, tomllib.TOMLDecodeError) as error:
            fail(f"cannot read {name}: {error}")
        power.update(data.get("power", {}))
        for entry in data.get("goal", []):
            if entry.get("figure") == "power_mw":
                goal = float(entry["max"])
        if "include" in data:
            pending.append(data["include"])
    for key in ("workload", "corner"):
        if key not in power:
            fail(f"{path} sets no power.{key}")
    return power, goal


def plusargs(workload):
    return " ".join(f"+{term.strip()}" for term in workload.split(","))


def read_bench_log(vcd, workload):
    """The run beside the activity must be the configured workload and pass"""
    path = re.sub(r"\.vcd$", "", vcd) + ".log"
    try:
        with open(path, errors="replace") as handle:
            lines = [line.strip() for line in handle]
    except OSError as error:
        fail(f"cannot read the bench's output beside the activity: {error}")
    if "BENCH PASS" not in lines or any("BENCH FAIL" in line for line in lines):
        fail(f"the bench run in {path} did not pass")
    probed = {line.split()[1] for line in lines if line.startswith("MACRO-PROBE ")}
    for term in workload.split(","):
        if term.strip() not in probed:
            fail(f"the bench run in {path} does not show {term.strip()} of the workload {workload}")


# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

def group_body(text, start):
    """Text between the brace after start and its matching brace"""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    fail("unbalanced braces in a Liberty group")


def scalar(body, kind):
    found = re.search(kind + r'\s*\(\s*"?scalar"?\s*\)\s*\{\s*values\s*\(\s*"?([-0-9.eE+]+)"?\s*\)', body)
    if not found:
        return None
    return float(found.group(1))


def read_liberty(path, cell):
    """Energy in pJ of each clock pin's edge, by when-condition"""
    try:
        with open(path, encoding="latin-1") as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    except OSError as error:
        fail(f"cannot read the Liberty view of {cell}: {error}")
    title = re.search(r"library\s*\(\s*(\S+?)\s*\)", text)
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)", text)
    voltage = re.search(r'voltage_unit\s*:\s*"([0-9.]+)(m?V)"', text)
    if not (title and capacitance and voltage):
        fail(f"the Liberty view of {cell} states no library name or units")
    farads = {"ff": 1e-15, "pf": 1e-12}.get(capacitance.group(2).lower())
    volts = float(voltage.group(1)) * (1e-3 if voltage.group(2) == "mV" else 1.0)
    if farads is None:
        fail(f"unknown capacitance unit {capacitance.group(2)} in {title.group(1)}")
    to_picojoule = float(capacitance.group(1)) * farads * volts ** 2 / 1e-12

    found = re.search(r"\bcell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)", text)
    if not found:
        fail(f"{title.group(1)} has no cell {cell}")
    body = group_body(text, found.end())

    ports = {}
    for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)_CLK\"?\s*\)", body):
        port = pin.group(1)
        if "BIST" in port:
            continue
        pin_body = group_body(body, pin.end())
        table = []
        for power in re.finditer(r"\binternal_power\s*\(\s*\)", pin_body):
            power_body = group_body(pin_body, power.end())
            when = re.search(r'when\s*:\s*"([^"]+)"', power_body)
            rise, fall = scalar(power_body, "rise_power"), scalar(power_body, "fall_power")
            if not when or rise is None or fall is None:
                fail(f"an internal_power group of {title.group(1)} pin {port}_CLK has no condition or value")
            table.append((when.group(1), rise * to_picojoule, fall * to_picojoule))
        if not table:
            fail(f"{title.group(1)} gives no internal power on pin {port}_CLK")
        ports[port] = table
    if not ports:
        fail(f"{title.group(1)} has no clock pin with internal power")
    return title.group(1), ports


def read_datasheet(path, cell, corner):
    """Leakage in mW at the corner's voltage and temperature"""
    try:
        with open(path, encoding="latin-1") as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read the datasheet of {cell}: {error}")
    if not re.search(r"^Name\s*:\s*" + re.escape(cell) + r"\s*$", text, flags=re.M):
        fail(f"the datasheet of {cell} names another macro")
    condition = re.search(r"(\d+p\d+V_m?\d+C)$", corner)
    if not condition:
        fail(f"cannot read a voltage and temperature from corner {corner}")
    column_name = condition.group(1).replace("p", "d")
    header = re.search(r"^\|\s*Power\s*\|(.*)$", text, flags=re.M)
    row = re.search(r"^\|\s*Leakage Power\s*\|(.*)$", text, flags=re.M)
    if not (header and row):
        fail(f"the datasheet of {cell} has no Leakage Power row in its Power Characteristics")
    columns = [field.strip() for field in header.group(1).split("|")]
    values = [field.strip() for field in row.group(1).split("|")]
    matches = [index for index, name in enumerate(columns) if name.endswith(column_name)]
    if len(matches) != 1 or values[-2] != "1nW":
        fail(f"the datasheet of {cell} has no single {column_name} column in nW")
    return float(values[matches[0]]) * 1e-6, columns[matches[0]]


def condition_holds(when, state):
    expression = when.replace("!", " not ").replace("&", " and ").replace("|", " or ")
    if re.search(r"[^\w\s()]", expression):
        fail(f"cannot evaluate the condition {when}")
    names = set(re.findall(r"[A-Za-z_]\w*", expression)) - {"not", "and", "or"}
    if not names <= set(state):
        fail(f"the condition {when} needs pins {sorted(names - set(state))} that are not traced")
    return eval(expression, {"__builtins__": {}}, state)


# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

def read_vcd(path, start_ns, end_ns):
    """Clock edges of each macro port with the enables held before the edge"""
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read the activity file: {error}")
    scopes, signals, codes = [], {}, {}
    with handle:
        header = []
        for number, line in enumerate(handle, start=1):
            header.append(line)
            if "$enddefinitions" in line:
                break
        else:
            fail(f"{path} ends inside its header")
        text = " ".join(header)
        unit = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", text)
        if not unit:
            fail(f"{path} has no timescale")
        scale = int(unit.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[unit.group(2)]
        for token in re.finditer(r"\$scope\s+\w+\s+(\S+)\s+\$end|\$upscope\s+\$end"
                                 r"|\$var\s+\w+\s+(\d+)\s+(\S+)\s+(\S+)(?:\s+\[[^\]]*\])?\s+\$end", text):
            if token.group(1):
                scopes.append(token.group(1))
            elif token.group(2) is None:
                scopes.pop()
            else:
                if token.group(2) != "1":
                    continue
                instance = ".".join(scopes)
                signals.setdefault(instance, {})[token.group(4)] = token.group(3)
                codes.setdefault(token.group(3), []).append((instance, token.group(4)))

        macros = {name: pins for name, pins in signals.items() if name.endswith(".u_macro")}
        if not macros:
            fail(f"{path} traces no macro instance")
        watched = {}
        for instance, pins in macros.items():
            for pin, code in pins.items():
                if re.fullmatch(r"[AB]_(CLK|MEN|WEN|REN|BIST_EN)", pin):
                    watched.setdefault(code, []).append((instance, pin))

        current = {code: None for code in watched}
        previous = dict(current)
        edges = {}
        time = None
        last = 0.0
        changed = []

        def settle():
            for code in changed:
                old, new = previous[code], current[code]
                for instance, pin in watched[code]:
                    if not pin.endswith("_CLK") or old is None or old == new:
                        continue
                    if not (start_ns < time * scale <= end_ns):
                        continue
                    port = pin[0]
                    state = {}
                    for name in ("MEN", "WEN", "REN", "BIST_EN"):
                        code_of = macros[instance].get(f"{port}_{name}")
                        if code_of is None:
                            if name == "BIST_EN":
                                continue
                            fail(f"{path} does not trace {instance}.{port}_{name}")
                        level = previous[code_of]
                        if level not in ("0", "1"):
                            fail(f"{instance}.{port}_{name} is {level} at a clock edge at {time * scale:.3f} ns")
                        state[name] = level == "1"
                    if state.pop("BIST_EN", False):
                        fail(f"{instance}.{port}_BIST_EN is high at {time * scale:.3f} ns")
                    key = (instance, port, "rise" if new == "1" else "fall",
                           state["MEN"], state["WEN"], state["REN"])
                    edges[key] = edges.get(key, 0) + 1
            for code in changed:
                previous[code] = current[code]
            changed.clear()

        for number, line in enumerate(handle, start=number + 1):
            line = line.strip()
            if not line or line.startswith("$dumpvars") or line.startswith("$end") \
                    or line.startswith("$comment") or line.startswith("$dumpall"):
                continue
            if line[0] == "#":
                if time is not None:
                    settle()
                try:
                    time = int(line[1:])
                except ValueError:
                    fail(f"{path} line {number} is not a time: {line[:40]}")
                last = time * scale
                continue
            if line[0] in "01xzXZ":
                value, code = line[0].lower(), line[1:]
            elif line[0] in "bBrR":
                fields = line.split()
                if len(fields) != 2:
                    fail(f"{path} line {number} cannot be read: {line[:40]}")
                continue
            else:
                fail(f"{path} line {number} cannot be read: {line[:40]}")
            if code not in codes:
                fail(f"{path} line {number} changes an undeclared signal {code}")
            if code in current and time is not None:
                current[code] = value
                changed.append(code)
            elif code in current:
                current[code] = previous[code] = value
        if time is None:
            fail(f"{path} holds no value change")
        settle()
    return sorted(macros), edges, last


# ----------------------------------------------------------------------------
# Sign-off command's figures
# ----------------------------------------------------------------------------

def read_run(folder, workload):
    try:
        with open(os.path.join(folder, "report.json")) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read the sign-off report in {folder}: {error}")
    power = report.get("checks", {}).get("power")
    if not power or "figures" not in power:
        fail(f"the sign-off report in {folder} has no power check")
    figures = {name: entry["value"] for name, entry in power["figures"].items()}
    for name in ("power_mw", "macro_power_mw", "workload_ns"):
        if name not in figures:
            fail(f"the power check in {folder} gives no {name}")
    total = [item["text"] for item in power.get("items", []) if item.get("name") == "total"]
    if not total or f"on the run {workload}," not in total[0]:
        fail(f"the power check in {folder} is not on the run {workload}")

    macros = {}
    path = os.path.join(folder, "power", "instances.tsv")
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
                fail(f"unexpected header in the instance report of {folder}")
            for number, line in enumerate(handle, start=2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(header):
                    fail(f"line {number} of the instance report of {folder} cannot be read")
                if fields[1].startswith("RM_IHPSG13"):
                    macros[fields[0]] = (fields[1], float(fields[-1]) * 1e3)
    except OSError as error:
        fail(f"cannot read the instance report of {folder}: {error}")
    if not macros:
        fail(f"the instance report of {folder} lists no macro")
    return figures, macros


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def measure(label, config, vcd, run, kit, views, every_port):
    power, goal = read_config(config)
    start = float(power.get("from_ns", 0.0))
    if not os.path.isfile(vcd):
        fail(f"the activity file {vcd} of the {label} is missing")
    read_bench_log(vcd, power["workload"])
    figures, command = read_run(run, power["workload"])
    end = float(power["to_ns"]) if "to_ns" in power else start + figures["workload_ns"]
    instances, edges, last = read_vcd(vcd, start, end)
    if last < end:
        fail(f"the activity of the {label} ends at {last:.0f} ns, before the window's end at {end:.0f} ns")
    window = end - start
    if not math.isclose(window, figures["workload_ns"], rel_tol=1e-3):
        fail(f"the {label} window is {window:.0f} ns and the command's is {figures['workload_ns']:.0f} ns")

    names = {instance.split(".", 2)[2]: instance for instance in instances}
    if set(names) != set(command):
        fail(f"the traced macros {sorted(names)} differ from the command's {sorted(command)}")

    rows = []
    for name in sorted(names):
        cell = command[name][0]
        if cell not in views:
            library = os.path.join(kit, "lib", f"{cell}_{power['corner']}.lib")
            sheet = os.path.join(kit, "doc", f"{cell}.txt")
            title, ports = read_liberty(library, cell)
            leakage, column = read_datasheet(sheet, cell, power["corner"])
            views[cell] = (title, ports, leakage, column)
        title, ports, leakage, column = views[cell]

        counts = Counter()
        energy = 0.0
        for port, table in ports.items():
            seen = {key: count for key, count in edges.items() if key[0] == names[name] and key[1] == port}
            if not any(key[2] == "rise" for key in seen):
                fail(f"{name} port {port} has no rising clock edge in the {label}")
            for (_, _, edge, enable, write, read), count in seen.items():
                state = {f"{port}_MEN": enable, f"{port}_WEN": write, f"{port}_REN": read}
                matches = [entry for entry in table if condition_holds(entry[0], state)]
                if len(matches) != 1:
                    fail(f"{title} pin {port}_CLK gives {len(matches)} energies for "
                         f"MEN={enable:d} WEN={write:d} REN={read:d}")
                energy += count * (matches[0][1] if edge == "rise" else matches[0][2])
                if edge == "rise" and enable:
                    kind = "through" if write and read else "write" if write else "read" if read else "idle"
                    counts[(port, kind)] += count
        accesses = {port: sum(count for (seen, kind), count in counts.items() if seen == port and kind != "idle")
                    for port in ports}
        if not any(accesses.values()):
            fail(f"{name} is never accessed in the {label}")
        if every_port and not all(accesses.values()):
            fail(f"{name} port {min(port for port, count in accesses.items() if not count)} "
                 f"is never accessed in the {label}")
        own = energy / window + leakage
        rows.append((name, cell, counts, own, command[name][1]))
    return power, goal, figures, rows, start, end


def print_case(label, rows, figures, goal, start, end):
    print(f"{label.capitalize()} window {start:.0f} to {end:.0f} ns")
    print()
    print("Macro               Port  Reads    Writes   Through  Idle      Own mW   Command mW  Ratio")
    for name, cell, counts, own, theirs in rows:
        ports = sorted({port for port, _ in counts}) or ["A"]
        for index, port in enumerate(ports):
            line = f"{name if index == 0 else '':<19} {port:<4}"
            for kind in ("read", "write", "through", "idle"):
                line += f"  {counts[(port, kind)]:<7d}"
            if index == 0:
                ratio = f"{own / theirs:6.2f}" if theirs > 0 else "     -"
                line += f"  {own:8.3f}  {theirs:10.3f}  {ratio}"
            print(line)
    own_total = sum(row[3] for row in rows)
    their_total = figures["macro_power_mw"]
    restated = figures["power_mw"] - their_total + own_total
    print(f"{'All macros':<57} {own_total:8.3f}  {their_total:10.3f}  {own_total / their_total:6.2f}")
    print()
    print(f"Command's total              {figures['power_mw']:8.3f} mW")
    print(f"Less its macro figure        {their_total:8.3f} mW")
    print(f"Plus own macro figure        {own_total:8.3f} mW")
    print(f"Restated total               {restated:8.3f} mW against the specification's {goal:.1f} mW,"
          f" {'met' if restated <= goal else 'over'}")
    print()
    return restated


def check(arguments):
    if len(arguments) != 8:
        fail("check takes REVISION KIT_SRAM CONFIG SERVICE_CONFIG WORKLOAD_VCD SERVICE_VCD WORKLOAD_RUN SERVICE_RUN")
    revision, kit, config, service, workload_vcd, service_vcd, workload_run, service_run = arguments
    views = {}
    cases = [("workload", config, workload_vcd, workload_run), ("service", service, service_vcd, service_run)]
    results = [measure(label, *paths, kit, views, label == "service") for label, *paths in cases]
    goal = results[0][1]
    if goal is None:
        fail(f"{config} sets no power goal")

    print(f"Macro access power of revision {revision}, typical corner {results[0][0]['corner']}")
    print()
    print("Energy per clock edge is the Liberty view's internal_power on the port's clock pin, chosen by")
    print("MEN, WEN and REN held before the edge. Leakage is the datasheet's Power Characteristics table.")
    print("Address, data and mask pin energy and output switching are not counted.")
    print()
    print("Cell                              Read pJ   Write pJ  Leakage uW  Source")
    for cell, (title, ports, leakage, column) in sorted(views.items()):
        table = next(iter(ports.values()))
        port = next(iter(ports))
        read = next(rise for when, rise, _ in table if condition_holds(
            when, {f"{port}_MEN": True, f"{port}_WEN": False, f"{port}_REN": True}))
        write = next(rise for when, rise, _ in table if condition_holds(
            when, {f"{port}_MEN": True, f"{port}_WEN": True, f"{port}_REN": False}))
        pins = " and ".join(f"{name}_CLK" for name in sorted(ports))
        print(f"{cell:<32} {read:8.2f}  {write:9.2f}  {leakage * 1e3:10.3f}  "
              f"Liberty {title}, {pins} internal_power; datasheet {cell}, Power Characteristics, {column}")
    print()

    restated = []
    for (label, *_), (power, _, figures, rows, start, end) in zip(cases, results):
        restated.append(print_case(label, rows, figures, goal, start, end))

    if restated[0] > goal:
        print(f"MACRO-POWER FAIL {revision}: the workload's restated {restated[0]:.3f} mW is over {goal:.1f} mW")
        sys.exit(1)
    print(f"MACRO-POWER PASS {revision}: workload {restated[0]:.3f} mW, service {restated[1]:.3f} mW,"
          f" goal {goal:.1f} mW on the workload")


def main():
    if len(sys.argv) < 3:
        fail(__doc__.strip())
    command, arguments = sys.argv[1], sys.argv[2:]
    if command == "probe" and len(arguments) == 1:
        os.makedirs(arguments[0], exist_ok=True)
        with open(os.path.join(arguments[0], "macro_probe.sv"), "w") as handle:
            handle.write(PROBE_TEXT)
        with open(os.path.join(arguments[0], "macro_probe.vlt"), "w") as handle:
            handle.write(PROBE_CONFIG)
    elif command == "plusargs" and len(arguments) == 1:
        power, _ = read_config(arguments[0])
        print(plusargs(power["workload"]))
    elif command == "check":
        check(arguments)
    else:
        fail(__doc__.strip())


if __name__ == "__main__":
    main()
