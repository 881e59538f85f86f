#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_ports.py    Cycle-by-cycle comparison of two port traces
# ----------------------------------------------------------------------------

import argparse
import bisect
import re
import sys
from pathlib import Path

DOMAINS = ("core", "fab", "ring")
CLOCKS = {"core": "core_clk", "fab": "fab_clk", "ring": "ring_clk"}
PORTS = {
    "core": ("req_ready", "req_done_valid", "req_done_tag", "req_done_status", "req_done_slot",
             "req_done_alt", "cmd_valid", "cmd_data", "scan_out[5:0]"),
    "fab": ("fab_map", "fab_page", "scan_out[6]"),
    "ring": ("ring_out_data", "ring_out_frame", "scan_out[7]"),
}
DOMAIN_OF = {port: domain for domain, names in PORTS.items() for port in names}
LAG_LIMIT = 8
SHOWN = 200

# The two flip differences of the compact derivative. In case a the
# reference changes the port at the row's edge and the candidate takes the
# same value later. In case b the candidate changes it and the reference
# does not.
#
# The two differences of the metal-only revision of the derivative. In case
# h the rewrite after a fab reset starts later, so the reference changes a
# core port and the candidate takes the same value later, by no more than
# the reset's length and HOLD_MARGIN core edges, at an edge from the reset's
# assertion to REWRITE_SPAN core edges after its release. In case i the ID
# register reads another word, so every differing edge is a data symbol of
# an addressed read frame of register 0 in both traces, carrying the byte of
# the row's reference and candidate words.
CASES = ("a", "b", "h", "i", "-")

# The reference starts the rewrite at the fourth core edge after the
# assertion, the candidate at the third after fab_live rises, and fab_live
# rises at most four fab_clk cycles after the release, the fourth for a
# metastable reset synchronizer (8 core edges at 77.76 MHz). That is the
# reset's length and 7 edges, one more since the length is counted in whole
# edges, and two spare. A prewrite held in COMMIT_DRAIN waits for quiet to
# come round to SEND_QUIET again, up to 15 edges more, which the margin does
# not cover. A rewrite is 259 core cycles and a request then completes
# within 48.
HOLD_MARGIN = 10
REWRITE_SPAN = 320


class TraceError(Exception):
    pass


# ============================================================================
# Trace files
# ============================================================================

class OutputTrace:
    """Changes of each output port, keyed by the edge number of its clock."""

    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            raise TraceError(f"{path}: missing")
        lines = self.path.read_text().splitlines()
        if not lines:
            raise TraceError(f"{path}: empty")
        if not re.fullmatch(r"TRACE isaba_xcs core 9 fab 3 ring 3", lines[0]):
            raise TraceError(f"{path}: no header line")
        end = re.fullmatch(r"END core (\d+) fab (\d+) ring (\d+) time (\d+)", lines[-1])
        if not end:
            raise TraceError(f"{path}: no closing line, the trace was cut off")
        self.edges = {"core": int(end[1]), "fab": int(end[2]), "ring": int(end[3])}
        self.end_time = int(end[4])
        self.changes = {port: ([], [], []) for port in DOMAIN_OF}
        for number, line in enumerate(lines[1:-1], start=2):
            fields = line.split()
            if len(fields) != 5 or fields[0] not in DOMAINS or fields[3] not in DOMAIN_OF \
                    or DOMAIN_OF[fields[3]] != fields[0] or not fields[1].isdigit() or not fields[2].isdigit():
                raise TraceError(f"{path}:{number}: unparsed line '{line}'")
            edge, moment = int(fields[1]), int(fields[2])
            edges, times, values = self.changes[fields[3]]
            if edges and edge <= edges[-1]:
                raise TraceError(f"{path}:{number}: edge {edge} of {fields[3]} out of order")
            if edge > self.edges[fields[0]]:
                raise TraceError(f"{path}:{number}: edge {edge} beyond the closing count")
            edges.append(edge)
            times.append(moment)
            values.append(fields[4])
        for domain, names in PORTS.items():
            for port in names:
                edges = self.changes[port][0]
                if self.edges[domain] > 0 and (not edges or edges[0] != 1):
                    raise TraceError(f"{path}: {port} has no value at the first {domain} edge")
            if self.edges[domain] == 0:
                raise TraceError(f"{path}: no {domain} edge")

    def value(self, port, edge):
        edges, _, values = self.changes[port]
        return values[bisect.bisect_right(edges, edge) - 1]


class InputTrace:
    """Input changes in order, with the rising edge times of each clock."""

    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            raise TraceError(f"{path}: missing")
        lines = self.path.read_text().splitlines()
        if not lines:
            raise TraceError(f"{path}: empty")
        end = re.fullmatch(r"(\d+) END", lines[-1])
        if not end:
            raise TraceError(f"{path}: no closing line, the trace was cut off")
        self.end_time = int(end[1])
        self.records = []
        self.rises = {domain: [] for domain in DOMAINS}
        clock_domain = {clock: domain for domain, clock in CLOCKS.items()}
        last = {}
        for number, line in enumerate(lines[:-1], start=1):
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit():
                raise TraceError(f"{path}:{number}: unparsed line '{line}'")
            moment, name, value = int(fields[0]), fields[1], fields[2]
            self.records.append((moment, name, value))
            if name in clock_domain and value == "1" and last.get(name) == "0":
                self.rises[clock_domain[name]].append(moment)
            last[name] = value

    def resets(self, name):
        """Assertion and release times of an active-low reset, the release None
        while it is still asserted at the end."""
        found = []
        for moment, input_name, value in self.records:
            if input_name != name:
                continue
            if value != "1" and (not found or found[-1][1] is not None):
                found.append([moment, None])
            elif value == "1" and found and found[-1][1] is None:
                found[-1][1] = moment
        return [tuple(period) for period in found]

    def settled(self):
        """Records after time 0, preceded by the values that time 0 ends with."""
        start = {}
        later = []
        for record in self.records:
            if record[0] == 0:
                start[record[1]] = record[2]
            else:
                later.append(record)
        return sorted(start.items()), later


def first_divergence(reference, candidate):
    """Time in ps of the first input change that differs, or None."""
    start_reference, later_reference = reference.settled()
    start_candidate, later_candidate = candidate.settled()
    if start_reference != start_candidate:
        return 0, "values at time 0"
    for left, right in zip(later_reference, later_candidate):
        if left != right:
            moment = min(left[0], right[0])
            name = left[1] if left[0] <= right[0] else right[1]
            return moment, f"{name} at {moment / 1000.0:.3f} ns"
    if len(later_reference) != len(later_candidate):
        shorter = min(len(later_reference), len(later_candidate))
        longer = later_reference if len(later_reference) > shorter else later_candidate
        moment = longer[shorter][0]
        return moment, f"one trace ends before {longer[shorter][1]} at {moment / 1000.0:.3f} ns"
    return None


# ============================================================================
# Allowed differences
# ============================================================================

class Row:
    def __init__(self, number, fields, cause):
        self.number = number
        self.run, self.port = fields[0], fields[1]
        self.first, self.last = int(fields[2]), int(fields[3])
        self.section = fields[4]
        self.shape = fields[5]
        self.case = fields[6]
        self.cause = cause
        self.used = 0

    def label(self):
        case = "" if self.case == "-" else f", case {self.case}"
        return f"row {self.number} (section {self.section}{case})"


def read_allowed(path):
    path = Path(path)
    if not path.is_file():
        raise TraceError(f"{path}: missing")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split(None, 7)
        if len(fields) < 8 or fields[1] not in DOMAIN_OF or not fields[2].isdigit() or not fields[3].isdigit() \
                or int(fields[2]) > int(fields[3]) or not re.fullmatch(r"\d+(\.\d+)*", fields[4]) \
                or not re.fullmatch(r"any|end|delay:[1-8]|word:[0-9a-f]{8}:[0-9a-f]{8}", fields[5]) \
                or fields[6] not in CASES or (fields[6] in ("a", "b", "h") and fields[5] != "end") \
                or (fields[6] == "h" and DOMAIN_OF[fields[1]] != "core") \
                or ((fields[6] == "i") != fields[5].startswith("word:")) \
                or (fields[6] == "i" and fields[1] != "ring_out_data"):
            raise TraceError(f"{path}:{number}: unparsed row '{text}'")
        rows.append(Row(number, fields[:7], fields[7]))
    return rows


# ============================================================================
# Comparison
# ============================================================================

def windows(reference, candidate, port, last_edge):
    """Edge ranges, inclusive, in which the two traces differ on one port."""
    reference_edges = reference.changes[port][0]
    candidate_edges = candidate.changes[port][0]
    points = sorted(set(e for e in reference_edges + candidate_edges if e <= last_edge))
    found = []
    start = None
    for edge in points:
        differs = reference.value(port, edge) != candidate.value(port, edge)
        if differs and start is None:
            start = edge
        elif not differs and start is not None:
            found.append((start, edge - 1))
            start = None
    if start is not None:
        found.append((start, last_edge))
    return found


def lag(reference, candidate, port, first, last):
    """Cycles by which the candidate follows (positive) or leads the reference
    over the whole window, or None."""
    for shift in list(range(1, LAG_LIMIT + 1)) + list(range(-1, -LAG_LIMIT - 1, -1)):
        if first - shift < 1:
            continue
        if all(candidate.value(port, edge) == reference.value(port, edge - shift)
               for edge in range(first, last + 1)):
            return shift
    return None


def moved(trace, port, edge):
    return edge > 1 and trace.value(port, edge) != trace.value(port, edge - 1)


def later_value(trace, port, edge):
    """The port's value at its next change after the edge, or None."""
    edges, _, values = trace.changes[port]
    index = bisect.bisect_right(edges, edge)
    return values[index] if index < len(edges) else None


def later_edge(trace, port, edge):
    """The edge of the port's next change after the edge, or None."""
    edges = trace.changes[port][0]
    index = bisect.bisect_right(edges, edge)
    return edges[index] if index < len(edges) else None


def byte_value(text):
    return int(text, 16) if re.fullmatch(r"[0-9a-f]{2}", text) else None


def shows_holdoff(reference, candidate, port, first, inputs):
    """Case h: a core port that the candidate takes later after a fab reset."""
    if not (moved(reference, port, first) and not moved(candidate, port, first)
            and later_value(candidate, port, first) == reference.value(port, first)):
        return False
    rises = inputs.rises["core"]
    if first > len(rises):
        return False
    moment = rises[first - 1]
    before = [period for period in inputs.resets("fab_rst_n") if period[0] < moment]
    if not before or before[-1][1] is None:
        return False
    asserted = bisect.bisect_right(rises, before[-1][0])
    released = bisect.bisect_right(rises, before[-1][1])
    delay = later_edge(candidate, port, first) - first
    return first - released <= REWRITE_SPAN and delay <= released - asserted + HOLD_MARGIN


def shows_word(row, reference, candidate, first, last):
    """Case i: every edge a byte of the row's words in a read frame of register 0."""
    words = [int(word, 16) for word in row.shape.split(":")[1:]]
    for edge in range(first, last + 1):
        for trace, word in zip((reference, candidate), words):
            edges, _, values = trace.changes["ring_out_frame"]
            index = bisect.bisect_right(edges, edge) - 1
            start = edges[index]
            position = edge - start
            if values[index] != "1" or not 2 <= position <= 5:
                return False
            if byte_value(trace.value("ring_out_data", start)) != 0xff \
                    or byte_value(trace.value("ring_out_data", start + 1)) != 0x00:
                return False
            if byte_value(trace.value("ring_out_data", edge)) != (word >> (8 * (5 - position))) & 0xff:
                return False
    return True


def shows_case(case, reference, candidate, port, first, inputs):
    if case == "a":
        return moved(reference, port, first) and not moved(candidate, port, first) \
            and later_value(candidate, port, first) == reference.value(port, first)
    if case == "b":
        return moved(candidate, port, first) and not moved(reference, port, first)
    if case == "h":
        return shows_holdoff(reference, candidate, port, first, inputs)
    return True


def allowed_by(rows, run, port, first, last, shift, reference, candidate, inputs):
    for row in rows:
        if row.run != run or row.port != port:
            continue
        if row.shape == "end" and row.first <= first <= row.last:
            if shows_case(row.case, reference, candidate, port, first, inputs):
                return row
            continue
        if not (row.first <= first and last <= row.last):
            continue
        if row.shape == "any":
            return row
        if row.case == "i":
            if shows_word(row, reference, candidate, first, last):
                return row
            continue
        if row.shape == "end":
            continue
        limit = int(row.shape.split(":")[1])
        if shift is not None and 1 <= shift <= limit:
            return row
    return None


def edge_time(rises, domain, edge):
    times = rises[domain]
    return times[edge - 1] / 1000.0 if 0 < edge <= len(times) else float("nan")


# ============================================================================
# Totals over result lines
# ============================================================================

KINDS = ("compared", "allowed", "inputs", "ends")
RESULT = re.compile(r"(\S+) (\S+): (PASS|FAIL), (\d+) core, (\d+) fab, (\d+) ring edges compared \([^)]*\), "
                    r"(\d+) core, (\d+) fab, (\d+) ring edges left out(?: after (.+?))?, \d+ differences, "
                    r"\d+ allowed, not allowed by port: .+")


def totals(paths):
    """Edges compared and left out, by label and clock, over the result lines
    of compare runs. Fails on a result line without counts."""
    sums = {}
    uncounted = []
    for path in paths:
        path = Path(path)
        if not path.is_file():
            print(f"totals: FAIL, {path}: missing")
            return 1
        for line in path.read_text().splitlines():
            if not re.search(r": (PASS|FAIL), ", line):
                continue
            match = RESULT.fullmatch(line)
            if not match:
                uncounted.append(line)
                continue
            label, run, cause = match[1], match[2], match[10] or ""
            entry = sums.setdefault(label, {"runs": 0, "by_run": {},
                                            **{kind: dict.fromkeys(DOMAINS, 0) for kind in KINDS}})
            entry["runs"] += 1
            kind = "allowed" if cause.startswith("row ") else "inputs" if cause == "the inputs differ" else "ends"
            for number, domain in enumerate(DOMAINS):
                entry["compared"][domain] += int(match[4 + number])
                entry[kind][domain] += int(match[7 + number])
            if kind == "allowed":
                entry["by_run"][run] = int(match[7])
    if not sums and not uncounted:
        print("totals: FAIL, no result lines")
        return 1

    # One line a label and clock
    for label, entry in sums.items():
        for domain in DOMAINS:
            total = sum(entry[kind][domain] for kind in KINDS)
            compared = entry["compared"][domain]
            share = 100.0 * compared / total if total else 0.0
            print(f"totals {label} {domain}: {entry['runs']} runs, {total} edges, {compared} compared ({share:.1f}%), "
                  f"{entry['allowed'][domain]} left out after an allowed difference, {entry['inputs'][domain]} "
                  f"after the inputs differ, {entry['ends'][domain]} after the shorter trace ends")
        runs = ", ".join(f"{run} {left}" for run, left in entry["by_run"].items()) or "none"
        print(f"totals {label}: core edges left out after an allowed difference by run: {runs}")
    for line in uncounted:
        print(f"totals: FAIL, result line without counts: {line}")
    return 1 if uncounted else 0


def main():
    parser = argparse.ArgumentParser(description="Compare the output port traces of two runs cycle by cycle.")
    parser.add_argument("--run", help="run name, as in the allowed list")
    parser.add_argument("--reference", help="output trace of the reference RTL")
    parser.add_argument("--candidate", help="output trace of the compared RTL")
    parser.add_argument("--reference-inputs", help="input trace of the reference run")
    parser.add_argument("--candidate-inputs", help="input trace of the compared run")
    parser.add_argument("--allowed", help="list of allowed differences")
    parser.add_argument("--exact", action="store_true", help="allow no difference at all")
    parser.add_argument("--label", default="compare", help="name of the comparison in the result lines")
    parser.add_argument("--totals", nargs="+", metavar="FILE", help="sum the result lines of these files instead")
    arguments = parser.parse_args()

    if arguments.totals:
        return totals(arguments.totals)
    for name in ("run", "reference", "candidate", "reference_inputs", "candidate_inputs"):
        if getattr(arguments, name) is None:
            parser.error(f"--{name.replace('_', '-')} is required")

    run = arguments.run
    label = arguments.label
    try:
        reference = OutputTrace(arguments.reference)
        candidate = OutputTrace(arguments.candidate)
        reference_inputs = InputTrace(arguments.reference_inputs)
        candidate_inputs = InputTrace(arguments.candidate_inputs)
        rows = [] if arguments.exact else read_allowed(arguments.allowed) if arguments.allowed else None
        if rows is None:
            raise TraceError("no allowed list and no --exact")
    except TraceError as error:
        print(f"{label} {run}: FAIL, {error}")
        return 1

    # Each trace's edges against its own clocks
    problems = []
    rises = reference_inputs.rises
    for trace, inputs in ((reference, reference_inputs), (candidate, candidate_inputs)):
        for domain in DOMAINS:
            own = inputs.rises[domain]
            if trace.edges[domain] != len(own):
                problems.append(f"{trace.path.name} has {trace.edges[domain]} {domain} edges, its inputs {len(own)}")
            for port in PORTS[domain]:
                edges, times, _ = trace.changes[port]
                for edge, moment in zip(edges, times):
                    if edge <= len(own) and own[edge - 1] != moment:
                        problems.append(f"{trace.path.name}: {port} edge {edge} at {moment} ps, "
                                        f"its clock rose at {own[edge - 1]} ps")
                        break

    # Cut at the first input that differs
    divergence = first_divergence(reference_inputs, candidate_inputs)
    left_out_by = "the inputs differ"
    if divergence is None:
        cut = None
        left_out_by = "the shorter trace ends"
        last_edge = {domain: min(reference.edges[domain], candidate.edges[domain]) for domain in DOMAINS}
        if reference.end_time != candidate.end_time or reference.edges != candidate.edges:
            problems.append(f"same inputs, but the traces end at {reference.end_time} and {candidate.end_time} ps "
                            f"with edges {reference.edges} and {candidate.edges}")
    else:
        cut, reason = divergence
        last_edge = {domain: min(bisect.bisect_right(rises[domain], cut), reference.edges[domain],
                                 candidate.edges[domain]) for domain in DOMAINS}
        print(f"{label} {run}: the inputs differ from {reason}; edges after it are not compared")

    # Differences
    found = []
    for domain in DOMAINS:
        for port in PORTS[domain]:
            for first, last in windows(reference, candidate, port, last_edge[domain]):
                shift = lag(reference, candidate, port, first, last)
                row = allowed_by(rows, run, port, first, last, shift, reference, candidate, reference_inputs)
                found.append((edge_time(rises, domain, first), domain, port, first, last, shift, row))
    found.sort(key=lambda item: (item[0], item[2]))

    # A difference allowed by an end row leaves the two RTLs in different
    # states, so the comparison stops at its first edge.
    ended = next((item for item in found if item[6] and item[6].shape == "end"), None)
    if ended:
        stop = round(ended[0] * 1000.0)
        later = [item for item in found if item is not ended and round(item[0] * 1000.0) >= stop]
        found = [item for item in found if item is ended or round(item[0] * 1000.0) < stop]
        for domain in DOMAINS:
            last_edge[domain] = min(last_edge[domain], bisect.bisect_right(rises[domain], stop))
        if cut is None or stop <= cut:
            left_out_by = ended[6].label()
        cut = stop if cut is None else min(cut, stop)
        ports = sorted(set(item[2] for item in later))
        print(f"{label} {run}: {ended[6].label()} ends the comparison at {ended[0]:.3f} ns, "
              f"{len(later)} later differences not judged ({', '.join(ports) or 'none'})")
    for item in found:
        if item[6]:
            item[6].used += 1

    for number, (moment, domain, port, first, last, shift, row) in enumerate(found):
        if number >= SHOWN:
            print(f"{label} {run}: {len(found) - SHOWN} more differences not shown")
            break
        span = f"{domain} edge {first}" if first == last else f"{domain} edges {first} to {last}"
        motion = "" if shift is None else f", candidate {'follows' if shift > 0 else 'leads'} by {abs(shift)}"
        verdict = f"allowed by {row.label()}" if row else "NOT ALLOWED"
        print(f"{label} {run}: {moment:.3f} ns, {port}, {span}: reference {reference.value(port, first)}, "
              f"candidate {candidate.value(port, first)}{motion}; {verdict}")

    unused = []
    if not arguments.exact:
        compared_to = {domain: last_edge[domain] for domain in DOMAINS}
        unused = [row for row in rows if row.run == run and row.used == 0
                  and row.first <= compared_to[DOMAIN_OF[row.port]]]
    for row in unused:
        problems.append(f"row {row.number} ({row.port} {row.first} to {row.last}) matched no difference")
    for problem in problems:
        print(f"{label} {run}: problem: {problem}")

    refused = [item for item in found if item[6] is None]
    by_port = {}
    for item in refused:
        by_port[item[2]] = by_port.get(item[2], 0) + 1
    # Edges of the reference run after the cut
    left_out = {domain: max(reference.edges[domain] - last_edge[domain], 0) for domain in DOMAINS}
    compared = ", ".join(f"{last_edge[domain]} {domain}" for domain in DOMAINS)
    omitted = ", ".join(f"{left_out[domain]} {domain}" for domain in DOMAINS)
    if any(left_out.values()):
        omitted += f" edges left out after {left_out_by}"
    else:
        omitted += " edges left out"
    extent = "whole run" if cut is None else f"to {cut / 1000.0:.3f} ns"
    refused_ports = ", ".join(f"{port} {count}" for port, count in sorted(by_port.items())) or "none"
    verdict = "PASS" if not refused and not problems else "FAIL"
    print(f"{label} {run}: {verdict}, {compared} edges compared ({extent}), {omitted}, {len(found)} differences, "
          f"{len(found) - len(refused)} allowed, not allowed by port: {refused_ports}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
