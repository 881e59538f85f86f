#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# verdict.py    Outcome of one run of the compact metal tests
# ----------------------------------------------------------------------------

import os
import re
import sys

PREFIXES = {"meeting": "MEETING", "scan": "SCAN WRITE", "id": "ID", "batch": "BATCH"}
VERDICTS = {"batch": "BENCH"}
SHIFT_CYCLES = 3000
ID_READS = 3
MACROS = 3
BATCH_CASES = 50
BATCH_STOPPED = 2
BATCH_LENGTHS = (4, 8, 12, 16, 40, 400)


def result_fields(line, prefix):
    words = line[len(prefix + " RESULT "):].split()
    if len(words) % 2:
        raise ValueError(f"odd result line: {line}")
    values = {}
    for key, text in zip(words[0::2], words[1::2]):
        values[key] = int(text, 16) if text.startswith("0x") else int(text)
    return values


# Each check gives the figures that the run must show, as (text, holds)
def meeting_checks(values, expect):
    cases = values["cases"]
    common = [
        ("cases run", cases > 0),
        ("every case complete", values["complete"] == cases),
        ("no bench error", values["errors"] == 0),
        ("a held read at every restart", values["restart_reads"] == MACROS * cases),
        ("no access with an unknown address", values["unknown_writes"] == 0 and values["unknown_reads"] == 0),
    ]
    if expect == "pass":
        return common + [
            ("page 1 rewritten after every fab reset", values["rewritten"] == cases),
            ("no meeting", values["meetings"] == 0),
        ]
    return common + [
        ("the held slot's write seen in every case", values["sighted"] == cases),
        ("meetings", values["meetings"] > 0),
        ("a meeting on one edge", values["exact"] > 0),
    ]


def scan_checks(values, expect):
    common = [
        (f"{SHIFT_CYCLES} shift cycles", values["cycles"] >= SHIFT_CYCLES),
        ("strobes at the macro pins", values["strobes"] > 0),
        ("no bench error", values["errors"] == 0),
    ]
    if expect == "pass":
        return common + [
            ("no port A write", values["writes"] == 0),
            ("no write with an unknown address", values["unknown_writes"] == 0),
        ]
    return common + [("port A writes", values["writes"] > 0)]


def id_checks(values, expect):
    common = [
        (f"{ID_READS} ID reads", values["reads"] == ID_READS),
        ("the FLIP_TIMEOUT read", values["timeout_reads"] == 1),
        ("no bench error", values["errors"] == 0),
    ]
    if expect == "pass":
        return common + [("the expected ID", values["matches"] == ID_READS and values["value"] == values["expected"])]
    return common + [("another ID", values["matches"] == 0 and values["value"] != values["expected"])]


def batch_checks(values, expect):
    cases = values["cases"]
    common = [
        (f"{BATCH_CASES} cases", cases == BATCH_CASES),
        ("every case complete", values["complete"] == cases),
        ("every reset before the batch's last command", values["before"] == cases),
        (f"{BATCH_STOPPED} cases with fab_clk stopped", values["stopped"] == BATCH_STOPPED),
        ("the switch and flip checks in every case",
         values["switches"] == cases and values["flip"] == cases and values["standby"] > 0),
    ]
    if expect == "pass":
        return common + [("no broken case", values["broken"] == 0), ("no bench error", values["errors"] == 0)]
    return common + [("broken cases", values["broken"] > 0)]


def figures(kind, values):
    if kind == "meeting":
        return (f"{values['meetings']} meetings ({values['exact']} on one edge, by macro {values['macro0']} "
                f"{values['macro1']} {values['macro2']}), {values['complete']} of {values['cases']} cases, "
                f"{values['sighted']} with the held slot's write seen while stopped, "
                f"{values['stopped_writes']} page 1 writes while stopped")
    if kind == "scan":
        return (f"{values['writes']} port A writes in {values['cycles']} shift cycles (by macro {values['macro0']} "
                f"{values['macro1']} {values['macro2']}), {values['strobes']} strobes at the pins, "
                f"{values['reads']} port B reads, {values['meetings']} meetings")
    if kind == "batch":
        lengths = " ".join(f"{length}:{values[f'broken{length}']}" for length in BATCH_LENGTHS)
        return (f"{values['broken']} of {values['cases']} cases broken (by reset length {lengths}, "
                f"stopped clock {values['broken_stopped']}), {values['before']} resets before the last command, "
                f"{values['stopped']} with fab_clk stopped, {values['errors']} bench errors")
    return f"ID 0x{values['value']:08x}, expected 0x{values['expected']:08x}, {values['matches']} of {values['reads']}"


def main():
    if len(sys.argv) != 5 or sys.argv[1] not in PREFIXES or sys.argv[2] not in ("pass", "fault"):
        sys.exit("usage: verdict.py meeting|scan|id|batch pass|fault FOLDER LABEL")
    kind, expect, folder, label = sys.argv[1:]
    prefix = PREFIXES[kind]
    verdict_prefix = VERDICTS.get(kind, prefix)
    label = f"{prefix.lower()} {label}"

    def fail(text):
        print(f"{label}: FAIL, {text} ({folder}/simulation.log)")
        sys.exit(1)

    try:
        with open(os.path.join(folder, "simulation.status")) as handle:
            status = handle.read().strip()
        with open(os.path.join(folder, "simulation.log"), errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as problem:
        fail(f"no run output: {problem}")
    if status != "0":
        fail(f"the simulator ended with exit {status}")

    results = [line for line in lines if line.startswith(prefix + " RESULT ")]
    verdicts = [line for line in lines if re.match(re.escape(verdict_prefix) + r" (PASS$|FAIL: )", line)]
    if len(results) != 1 or len(verdicts) != 1:
        fail(f"{len(results)} result lines and {len(verdicts)} verdict lines, not one each")
    try:
        values = result_fields(results[0], prefix)
        rules = {"meeting": meeting_checks, "scan": scan_checks, "id": id_checks, "batch": batch_checks}
        checks = rules[kind](values, expect)
    except (ValueError, KeyError) as problem:
        fail(f"unreadable result line: {problem}")

    passed = verdicts[0] == verdict_prefix + " PASS"
    missing = [text for text, holds in checks if not holds]
    if expect == "pass" and passed and not missing:
        print(f"{label}: pass, {figures(kind, values)}")
    elif expect == "fault" and not passed and not missing:
        print(f"{label}: failed as it must, {figures(kind, values)}")
    else:
        wanted = "PASS" if expect == "pass" else "FAIL"
        lacking = f", lacking: {', '.join(missing)}" if missing else ""
        fail(f"{verdict_prefix} {'PASS' if passed else 'FAIL'} where {wanted} was due{lacking}; {figures(kind, values)}")


if __name__ == "__main__":
    main()
