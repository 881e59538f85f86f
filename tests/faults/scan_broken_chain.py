# deliberate test bug: writes a netlist copy with one scan chain broken
# ----------------------------------------------------------------------------
# scan_broken_chain.py    Netlist copy with one scan chain broken
# ----------------------------------------------------------------------------

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))

import scan_flush

CHAIN = 3
POSITION = 300


def written(net):
    return net + " " if net.startswith("\\") else net


def reconnect(text, instance, pin, net):
    start = text.index(f" {instance} ")
    end = text.index(");", start)
    replacement = f".{pin}({written(net)})"
    body, count = re.subn(rf"\.{pin}\((\\\S+ |[^()]*)\)", lambda match: replacement, text[start:end])
    if count != 1:
        raise SystemExit(f"scan_broken_chain: {instance} has {count} {pin} pins")
    return text[:start] + body + text[end:]


def plain(text, instance):
    start = text.index(f" {instance} ")
    line = text.rindex("\n", 0, start) + 1
    end = text.index(");", start)
    body = re.sub(r"sg13g2_sdfrbpq_(\d+)", r"sg13g2_dfrbpq_\1", text[line:start], count=1)
    pins, count = re.subn(r"\.SC[DE]\((\\\S+ |[^()]*)\),?\s*", "", text[start:end])
    if count != 2:
        raise SystemExit(f"scan_broken_chain: {instance} has {count} scan pins")
    return text[:line] + body + pins.rstrip().rstrip(",") + text[end:]


def main(arguments):
    if len(arguments) != 3 or arguments[0] not in ("skip", "hold", "plain"):
        print("usage: scan_broken_chain.py skip|hold|plain NETLIST COPY")
        return 2
    kind, source, copy = arguments
    netlist = scan_flush.Netlist(source)
    chains, _, faults = scan_flush.trace(netlist)
    if faults:
        print(f"scan_broken_chain: the source netlist is already broken: {faults[0]}")
        return 1
    flops = chains[CHAIN]["flops"]
    with open(source) as handle:
        text = handle.read()

    # skip: the next flip-flop's scan input takes the Q before the victim,
    # so the chain is one shorter and the victim hangs off it.
    # hold: the victim's scan enable is tied low, so it loads functional data.
    # plain: the chain skips the victim, which becomes a plain flip-flop that
    # still drives its loads, as a register added without scan would.
    victim = flops[POSITION]
    if kind in ("skip", "plain"):
        text = reconnect(text, flops[POSITION + 1], "SCD", netlist.pin(flops[POSITION - 1], "Q"))
    else:
        text = reconnect(text, victim, "SCE", "1'b0")
    if kind == "plain":
        text = plain(text, victim)

    with open(copy, "w") as handle:
        handle.write(text)
    print(f"scan_broken_chain: {kind} at {victim}, chain {CHAIN} position {POSITION}, written to {copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
