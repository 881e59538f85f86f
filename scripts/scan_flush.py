#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_flush.py    Traces scan chains and checks their shift simulation
# ----------------------------------------------------------------------------

import json
import os
import re
import sys

CHAIN_CLOCKS = ["core_clk"] * 6 + ["fab_clk", "ring_clk"]
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq_\d+$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d+$")
OUTPUT_GATE = re.compile(r"sg13g2_and2_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
REGISTER = re.compile(r"sg13g2_(s?df\w+|dl[hl]\w*)_\d+$")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")

# Shift this many cycles past the longest chain, so that every chain shows
# at least this much of the pattern at its output.
PATTERN_MARGIN = 128

TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=])")


class ScanError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

def tokens(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    position = 0
    words = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            rest = text[position:].strip()
            if not rest:
                break
            line = text.count("\n", 0, position) + 1
            raise ScanError(f"netlist line {line}: cannot read '{rest[:40]}'")
        words.append(match.group(1))
        position = match.end()
    return words


def statements(words):
    current = []
    for word in words:
        if word == ";":
            yield current
            current = []
        elif word == "endmodule" and not current:
            yield [word]
        else:
            current.append(word)
    if current:
        raise ScanError(f"netlist ends inside a statement: {' '.join(current[:8])}")


class Netlist:

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.widths = {}
        self.ports = {}
        self.cells = {}
        self.loads = {}
        self.drivers = {}
        self.assigns = {}
        self.enables = None
        self.modules = 0
        for statement in statements(tokens(text)):
            self.statement(statement)
        if self.modules != 1:
            raise ScanError(f"netlist holds {self.modules} modules, expected one flat module")

    def statement(self, words):
        head = words[0]
        if head == "module":
            self.modules += 1
        elif head == "endmodule":
            pass
        elif head in ("input", "output", "inout", "wire"):
            self.declaration(words)
        elif head == "assign":
            self.assignment(words)
        elif re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", head) and len(words) > 2 and words[2] == "(":
            self.instance(words)
        else:
            raise ScanError(f"netlist statement not understood: {' '.join(words[:8])}")

    def declaration(self, words):
        width = None
        names = words[1:]
        if names and names[0] == "[":
            close = names.index("]")
            high, low = int(names[1]), int(names[3])
            width = (high, low)
            names = names[close + 1:]
        for name in names:
            if name == ",":
                continue
            self.widths[name] = width
            if words[0] != "wire":
                self.ports[name] = words[0]

    def bits(self, words):
        # Net references of one expression, most significant first
        if not words:
            return []
        if words[0] == "{":
            found = []
            depth = 0
            part = []
            for word in words[1:-1]:
                if word == "," and depth == 0:
                    found += self.bits(part)
                    part = []
                    continue
                depth += word == "{"
                depth -= word == "}"
                part.append(word)
            return found + self.bits(part)
        if re.fullmatch(r"\d+'.*", words[0]):
            return ["constant"]
        name = words[0]
        if len(words) == 4 and words[1] == "[" and words[3] == "]":
            return [f"{name}[{words[2]}]"]
        if len(words) != 1:
            raise ScanError(f"expression not understood: {' '.join(words)}")
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def assignment(self, words):
        equal = words.index("=")
        left = self.bits(words[1:equal])
        right = self.bits(words[equal + 1:])
        if len(left) != len(right):
            raise ScanError(f"assignment of unequal widths: {' '.join(words)}")
        for target, source in zip(left, right):
            self.assigns[target] = source
            self.connect(("assign", target), "A", source, False)
            self.connect(("assign", target), "X", target, True)

    def instance(self, words):
        master, name = words[0], words[1]
        pins = {}
        position = 3
        while words[position] != ")":
            if words[position] == ",":
                position += 1
                continue
            if words[position] != "." or words[position + 2] != "(":
                raise ScanError(f"instance {name}: connection not understood near {' '.join(words[position:position + 6])}")
            pin = words[position + 1]
            depth = 1
            end = position + 3
            while depth:
                depth += words[end] == "("
                depth -= words[end] == ")"
                end += 1
            pins[pin] = self.bits(words[position + 3:end - 1])
            position = end
        if name in self.cells:
            raise ScanError(f"instance {name} appears twice")
        self.cells[name] = {"master": master, "pins": pins}
        for pin, nets in pins.items():
            for net in nets:
                self.connect(name, pin, net, pin in OUTPUT_PINS)

    def connect(self, cell, pin, net, output):
        if net == "constant":
            return
        if output:
            if net in self.drivers:
                raise ScanError(f"net {net} has two drivers")
            self.drivers[net] = (cell, pin)
        else:
            self.loads.setdefault(net, []).append((cell, pin))

    def master(self, cell):
        if isinstance(cell, tuple):
            return "assign"
        return self.cells[cell]["master"]

    def pin(self, cell, pin):
        if isinstance(cell, tuple):
            return cell[1] if pin == "X" else self.assigns.get(cell[1])
        nets = self.cells[cell]["pins"].get(pin, [])
        return nets[0] if len(nets) == 1 else None


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

def enable_nets(netlist):
    # Nets that carry scan_en itself, through buffers and inverter pairs
    found = set()
    pending = [("scan_en", 0)]
    visited = set()
    while pending:
        net, inverted = pending.pop()
        if net is None or (net, inverted) in visited:
            continue
        visited.add((net, inverted))
        if not inverted:
            found.add(net)
        for cell, pin in netlist.loads.get(net, []):
            master = netlist.master(cell)
            if pin == "A" and (master == "assign" or BUFFER.match(master)):
                pending.append((netlist.pin(cell, "X"), inverted))
            elif pin == "A" and INVERTER.match(master):
                pending.append((netlist.pin(cell, "Y"), 1 - inverted))
    return found


def reach(netlist, start):
    # Scan data inputs and scan outputs behind a net, through buffers and
    # inverters, each with the number of inversions on its way. Each chain
    # leaves through an AND gate that scan_en opens, which passes the data
    # unchanged while the chain shifts.
    if netlist.enables is None:
        netlist.enables = enable_nets(netlist)
    found = []
    pending = [(start, 0)]
    visited = set()
    while pending:
        net, inverted = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        if net.startswith("scan_out["):
            found.append(("port", net, inverted))
        for cell, pin in netlist.loads.get(net, []):
            master = netlist.master(cell)
            if pin == "SCD" and SCAN_FLOP.match(master):
                found.append(("flop", cell, inverted))
            elif pin == "A" and (master == "assign" or BUFFER.match(master)):
                pending.append((netlist.pin(cell, "X"), inverted))
            elif pin == "A" and INVERTER.match(master):
                pending.append((netlist.pin(cell, "Y"), inverted + 1))
            elif pin == "A" and OUTPUT_GATE.match(master) and netlist.pin(cell, "B") in netlist.enables:
                pending.append((netlist.pin(cell, "X"), inverted))
    return found


def clock_root(netlist, flop):
    net = netlist.pin(flop, "CLK")
    for _ in range(100):
        if net is None:
            return None
        if netlist.ports.get(net) == "input":
            return net
        if net not in netlist.drivers:
            return None
        cell, _ = netlist.drivers[net]
        master = netlist.master(cell)
        if master == "assign" or BUFFER.match(master) or INVERTER.match(master):
            net = netlist.pin(cell, "A")
        elif CLOCK_GATE.match(master):
            net = netlist.pin(cell, "CLK")
        else:
            return None
    return None


def trace(netlist):
    faults = []
    chains = []
    owner = {}
    for chain, clock in enumerate(CHAIN_CLOCKS):
        scan_in = f"scan_in[{chain}]"
        scan_out = f"scan_out[{chain}]"
        if scan_in not in netlist.loads:
            faults.append(f"chain {chain}: {scan_in} drives nothing")
            chains.append(None)
            continue
        net = scan_in
        inverted = 0
        flops = []
        ended = False
        while not ended:
            found = reach(netlist, net)
            ports = [item for item in found if item[0] == "port"]
            steps = [item for item in found if item[0] == "flop"]
            if any(item[1] != scan_out for item in ports):
                faults.append(f"chain {chain}: net {net} reaches output {ports[0][1]}")
                break
            if len(steps) > 1 or (steps and ports):
                names = ", ".join(item[1] for item in steps + ports)
                faults.append(f"chain {chain}: net {net} branches to {names}")
                break
            if ports:
                inverted += ports[0][2]
                ended = True
                break
            if not steps:
                faults.append(f"chain {chain}: breaks after {len(flops)} flip-flops at net {net}")
                break
            _, flop, step_inverted = steps[0]
            if flop in owner:
                faults.append(f"chain {chain}: reaches {flop}, already on chain {owner[flop]}")
                break
            owner[flop] = chain
            flops.append(flop)
            inverted += step_inverted
            net = netlist.pin(flop, "Q")
        if not ended:
            chains.append(None)
            continue
        roots = sorted({clock_root(netlist, flop) or "no port" for flop in flops})
        if roots != [clock]:
            faults.append(f"chain {chain}: clocked by {', '.join(roots)}, planned on {clock}")
        chains.append({"chain": chain, "clock": clock, "length": len(flops), "inverted": inverted % 2,
                       "flops": flops})
    scan_flops = [name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell["master"])]
    outside = [name for name in scan_flops if name not in owner]
    if outside:
        faults.append(f"{len(outside)} scan flip-flops lie on no chain, first {outside[0]}")
    return chains, len(scan_flops), faults


# ----------------------------------------------------------------------------
# Registers outside the chains
# ----------------------------------------------------------------------------

def outputs(netlist, cell):
    pins = netlist.cells[cell]["pins"]
    return [net for pin, nets in pins.items() if pin in OUTPUT_PINS for net in nets if net != "constant"]


def inputs(netlist, cell):
    pins = netlist.cells[cell]["pins"]
    return [net for pin, nets in pins.items() if pin not in OUTPUT_PINS for net in nets if net != "constant"]


def has_load(netlist, net):
    return bool(netlist.loads.get(net)) or netlist.ports.get(net) == "output"


def unchained(netlist, chains):
    # Registers that drive a load and lie on no chain. A register without
    # loads carries no function, as an unused spare does.
    on_chain = {flop for item in chains if item for flop in item["flops"]}
    found = []
    for name, cell in netlist.cells.items():
        if not REGISTER.match(cell["master"]) or name in on_chain:
            continue
        if any(has_load(netlist, net) for net in outputs(netlist, name)):
            found.append(name)
    return sorted(found)


def faults_lost(netlist, registers):
    # Stuck-at faults, two a pin, that no pattern reaches: the pins of the
    # registers outside the chains, of the logic whose every input comes
    # from them (or from ties), of the logic whose every load is theirs, and
    # the pins that those nets reach beyond
    outside = set(registers)
    logic = [name for name, cell in netlist.cells.items()
             if cell["master"].startswith("sg13g2_") and outputs(netlist, name)
             and not any(kind.match(cell["master"]) for kind in (REGISTER, TIE, CLOCK_GATE))]

    def driver(net):
        found = netlist.drivers.get(net)
        return found[0] if found and not isinstance(found[0], tuple) else None

    uncontrolled = set()
    changed = True
    while changed:
        changed = False
        for name in logic:
            if name in uncontrolled:
                continue
            sources = [driver(net) for net in inputs(netlist, name)]
            fed = [cell for cell in sources if cell in outside or cell in uncontrolled]
            if fed and all(cell in outside or cell in uncontrolled
                           or (cell is not None and TIE.match(netlist.cells[cell]["master"])) for cell in sources):
                uncontrolled.add(name)
                changed = True

    unobserved = set()
    changed = True
    while changed:
        changed = False
        for name in logic:
            if name in unobserved:
                continue
            nets = outputs(netlist, name)
            if any(netlist.ports.get(net) == "output" for net in nets):
                continue
            loads = [cell for net in nets for cell, _ in netlist.loads.get(net, [])]
            if loads and all(cell in outside or cell in unobserved for cell in loads):
                unobserved.add(name)
                changed = True

    lost = outside | uncontrolled | unobserved
    pins = sum(len(netlist.cells[cell]["pins"]) for cell in lost)
    for cell in outside | uncontrolled:
        for net in outputs(netlist, cell):
            pins += sum(1 for load, _ in netlist.loads.get(net, []) if load not in lost)
    return 2 * pins, len(uncontrolled | unobserved)


def pattern(length, chain):
    # A 16-bit maximal sequence, begun at its own state on each chain so
    # that chains crossed over one another differ
    state = 0xACE1 ^ (0x1357 * (chain + 1) & 0xFFFF)
    bits = []
    while len(bits) < length:
        bits.append(state & 1)
        feedback = (state ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (feedback << 15)
    return "".join(map(str, bits))


def write_trace(chains, outside, folder):
    cycles = max(item["length"] for item in chains) + PATTERN_MARGIN
    patterns = [pattern(cycles, item["chain"]) for item in chains]
    with open(os.path.join(folder, "chains.json"), "w") as handle:
        json.dump({"cycles": cycles, "patterns": patterns, "chains": chains, "outside": outside}, handle, indent=1)
    values = ",\n  ".join(f"{cycles}'b{bits[::-1]}" for bits in patterns)
    with open(os.path.join(folder, "scan_pattern.svh"), "w") as handle:
        handle.write(f"localparam int SHIFT_CYCLES = {cycles};\n")
        handle.write(f"localparam bit [{cycles - 1}:0] SHIFT_PATTERN [{len(patterns)}] = '{{\n  {values}\n}};\n")


def run_trace(netlist_path, folder):
    netlist = Netlist(netlist_path)
    chains, flop_count, faults = trace(netlist)
    print(f"scan_flush: {netlist_path}, {flop_count} scan flip-flops")
    for item in chains:
        if item:
            polarity = "inverting" if item["inverted"] else "same polarity"
            print(f"chain {item['chain']}: {item['clock']:<9} {item['length']:5d} flip-flops, {polarity}")
    if faults:
        for fault in faults:
            print(f"FAIL: {fault}")
        return 1
    registers = unchained(netlist, chains)
    lost, cells = faults_lost(netlist, registers)
    outside = {"registers": registers, "faults": lost, "cells": cells}
    print(f"registers with loads on no chain: {len(registers)}, {cells} logic cells and {lost} stuck-at faults "
          f"out of reach of the patterns")
    for name in registers:
        print(f"  {netlist.cells[name]['master']} {name}")
    write_trace(chains, outside, folder)
    return 0


# ----------------------------------------------------------------------------
# Simulation check
# ----------------------------------------------------------------------------

def read_allowed(path):
    allowed = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.strip() and not line.startswith("#"):
                allowed.append(re.compile(line))
    return allowed


def read_log(path, allowed):
    cycles = None
    samples = {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            words = line.split()
            if len(words) == 3 and words[:2] == ["scan_flush", "cycles"] and words[2].isdigit():
                cycles = int(words[2])
            elif len(words) == 4 and words[:2] == ["scan_flush", "chain"] and words[2].isdigit() \
                    and re.fullmatch(r"[01xz]+", words[3]):
                if int(words[2]) in samples:
                    raise ScanError(f"simulation log line {number}: chain {words[2]} appears twice")
                samples[int(words[2])] = words[3]
            elif words == ["scan_flush", "end"]:
                ended = True
            elif not any(pattern.fullmatch(line) for pattern in allowed):
                raise ScanError(f"simulation log line {number} not understood: {line[:100]}")
    if cycles is None or not ended:
        raise ScanError("simulation log lacks the bench's first or last line")
    return cycles, samples


def latency(samples, bits, inverted):
    # Shift counts after which the output follows the pattern exactly
    found = []
    for offset in range(1, len(samples) - PATTERN_MARGIN // 2):
        if all(samples[t] == str(int(bits[t - offset]) ^ inverted) for t in range(offset, len(samples))):
            found.append(offset)
    return found


def run_check(folder, allowed_path):
    with open(os.path.join(folder, "simulation.status")) as handle:
        status = handle.read().strip()
    if status != "0":
        print(f"FAIL: simulator exited with {status or 'no code'}")
        return 1
    with open(os.path.join(folder, "chains.json")) as handle:
        trace_result = json.load(handle)
    cycles, samples = read_log(os.path.join(folder, "simulation.log"), read_allowed(allowed_path))
    if cycles != trace_result["cycles"]:
        raise ScanError(f"bench shifted {cycles} cycles, trace asked for {trace_result['cycles']}")

    passed = 0
    failed = 0
    for item, bits in zip(trace_result["chains"], trace_result["patterns"]):
        chain, length, inverted = item["chain"], item["length"], item["inverted"]
        faults = []
        seen = samples.get(chain)
        if seen is None:
            faults.append("no output in the simulation log")
        elif len(seen) != cycles + 1:
            faults.append(f"{len(seen)} samples, expected {cycles + 1}")
        else:
            window = range(length, cycles + 1)
            unknown = [t for t in window if seen[t] in "xz"]
            wrong = [t for t in window if seen[t] not in "xz" and seen[t] != str(int(bits[t - length]) ^ inverted)]
            if unknown:
                faults.append(f"{len(unknown)} unknown samples, first after {unknown[0]} shifts")
            if wrong:
                faults.append(f"{len(wrong)} wrong bits, first after {wrong[0]} shifts")
            offsets = latency(seen, bits, inverted)
            if not offsets:
                faults.append(f"pattern appears after no shift count, chain has {length} flip-flops")
            elif offsets != [length]:
                counts = ", ".join(map(str, offsets))
                faults.append(f"pattern appears after {counts} shifts, chain has {length} flip-flops")
            print(f"chain {chain}: {item['clock']}, {length} flip-flops, {len(window)} bits compared, "
                  f"{len(wrong)} wrong, {len(unknown)} unknown, first known after {len(seen) - len(seen.lstrip('xz'))} shifts")
        for fault in faults:
            print(f"FAIL: chain {chain}: {fault}")
        failed += bool(faults)
        passed += not faults
    extra = sorted(set(samples) - {item["chain"] for item in trace_result["chains"]})
    if extra:
        print(f"FAIL: simulation log shows chains {extra} that the trace did not find")
        failed += 1
    outside = trace_result["outside"]
    if outside["registers"]:
        print(f"FAIL: registers with loads on no chain: {len(outside['registers'])}, "
              f"{outside['faults']} stuck-at faults out of reach: {', '.join(outside['registers'])}")
        failed += 1
    print(f"scan_flush: {passed} passed, {failed} failed")
    return 1 if failed else 0


def main(arguments):
    try:
        if len(arguments) == 3 and arguments[0] == "trace":
            return run_trace(arguments[1], arguments[2])
        if len(arguments) == 3 and arguments[0] == "check":
            return run_check(arguments[1], arguments[2])
        print("usage: scan_flush.py trace NETLIST FOLDER | check FOLDER ALLOWED_LINES")
        return 2
    except (ScanError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
