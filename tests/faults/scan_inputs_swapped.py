#!/usr/bin/env python3
# Fault: scan inputs of two flops swapped

import os
import re
import sys

# Flop 400 of chain 1 and flop 400 of chain 3, so that each chain ends on
# the other's output
FLOPS = [(1, 400), (3, 400)]


def fail(message):
    print(f"scan_inputs_swapped: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: scan_inputs_swapped.py NETLIST CHAIN_REPORT")
    netlist, report = sys.argv[1], sys.argv[2]

    # Find the two flops in the flow's chain report
    names = {}
    try:
        with open(report) as lines:
            for line in lines:
                fields = line.split()
                if len(fields) == 3 and fields[1].isdigit() and (int(fields[0]), int(fields[1])) in FLOPS:
                    names[(int(fields[0]), int(fields[1]))] = fields[2].replace("\\", "")
    except OSError as problem:
        fail(f"cannot read {report}: {problem}")
    if len(names) != len(FLOPS):
        fail(f"found {len(names)} of {len(FLOPS)} flops in {report}")

    # Find the SI connection of each in the netlist
    try:
        with open(netlist) as source:
            text = source.read()
    except OSError as problem:
        fail(f"cannot read {netlist}: {problem}")
    spans = []
    for flop in FLOPS:
        head = re.compile(r"^ *SDFH\w+ +\\?" + re.escape(names[flop]) + r" +\(", re.M)
        found = list(head.finditer(text))
        if len(found) != 1:
            fail(f"found {len(found)} scan flops named {names[flop]} in {netlist}")
        end = text.index(";", found[0].end())
        pin = re.compile(r"\.SI\(([^()]*)\)").search(text, found[0].end(), end)
        if not pin:
            fail(f"{names[flop]} has no SI connection")
        spans.append((pin.start(1), pin.end(1), pin.group(1)))

    # Exchange the two nets, the later span first so that the earlier one keeps its place
    (first_start, first_end, first_net), (second_start, second_end, second_net) = spans
    edits = sorted([(first_start, first_end, second_net), (second_start, second_end, first_net)], reverse=True)
    for start, end, net in edits:
        text = text[:start] + net + text[end:]
    for (chain, position), net in zip(FLOPS, [second_net, first_net]):
        print(f"scan_inputs_swapped: chain {chain} flop {position} ({names[(chain, position)]}) now takes SI from {net}")

    with open(netlist + ".swapped", "w") as out:
        out.write(text)
    os.replace(netlist + ".swapped", netlist)
    print(f"scan_inputs_swapped: wrote {netlist}")


if __name__ == "__main__":
    main()
