#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# restore_wires.py    Wires of listed nets taken back from a start DEF
# ----------------------------------------------------------------------------

# A metal-only change holds every net outside it, but the router can still
# move a held wire to make way. Each net named in the list gets its routing
# from the start DEF again, and nothing else changes. It fails on a name
# that either DEF lacks, on a net whose pins differ between the two, and on
# a DEF without a NETS section.

import re
import sys

ENTRY = re.compile(r"(?<=\n)(\s*- (\S+) .*?;\n)", re.S)


class RestoreError(Exception):
    pass


def nets_section(text, path):
    start = text.find("\nNETS ")
    end = text.find("END NETS", start)
    if start < 0 or end < 0:
        raise RestoreError(f"{path}: no NETS section")
    return start, end


def pins(entry):
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    if len(sys.argv) != 5:
        raise RestoreError("usage: restore_wires.py START.def ROUTED.def NETS.txt OUT.def")
    start_path, routed_path, list_path, out_path = sys.argv[1:]
    with open(list_path) as handle:
        names = [line.strip() for line in handle if line.strip()]

    start_text = open(start_path).read()
    begin, end = nets_section(start_text, start_path)
    start_nets = {match.group(2): match.group(1) for match in ENTRY.finditer(start_text[begin:end])}

    routed_text = open(routed_path).read()
    begin, end = nets_section(routed_text, routed_path)
    body = routed_text[begin:end]
    routed_nets = {match.group(2): match.group(1) for match in ENTRY.finditer(body)}

    for name in names:
        if name not in start_nets:
            raise RestoreError(f"{name} is not in {start_path}")
        if name not in routed_nets:
            raise RestoreError(f"{name} is not in {routed_path}")
        if pins(start_nets[name]) != pins(routed_nets[name]):
            raise RestoreError(f"{name} has other pins in {routed_path}")

    restored = []

    def swap(match):
        if match.group(2) in names:
            restored.append(match.group(2))
            return start_nets[match.group(2)]
        return match.group(1)

    body = ENTRY.sub(swap, body)
    if sorted(restored) != sorted(names):
        raise RestoreError(f"{len(restored)} of {len(names)} nets restored")
    with open(out_path, "w") as handle:
        handle.write(routed_text[:begin] + body + routed_text[end:])
    print(f"restore wires: {len(restored)} nets take their start wires back")
    for name in restored:
        print(f"  {name}")


if __name__ == "__main__":
    try:
        main()
    except (RestoreError, OSError) as error:
        print(f"restore wires: FAIL, {error}")
        sys.exit(1)
