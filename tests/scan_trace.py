#!/usr/bin/env python3
# Scan chain trace of a gate netlist

import re
import sys
from collections import defaultdict

CHAINS = 8
MAX_SPREAD = 1.05
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
PASS_CELL = re.compile(r"(BUF|HB|INV)\w*_ASAP7_75t_(R|L|SL)$")


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)

    cells = {}
    loads = defaultdict(list)
    drivers = {}
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)")
    head_pattern = re.compile(r"\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)\s*$", re.S)

    for statement in text.split("endmodule")[0].split(";"):
        words = statement.split()
        if not words or words[0] in ("module", "input", "output", "inout", "wire"):
            continue
        if words[0] == "assign":
            match = re.match(r"\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", statement, re.S)
            if not match:
                raise ValueError(f"unparsed assign: {statement.strip()[:80]}")
            target, value = plain(match.group(1)), plain(match.group(2))
            loads[value].append((target, "assign"))
            drivers[target] = (target, "assign")
            cells[target] = ("assign", {"A": value, "Y": target})
            continue
        match = head_pattern.match(statement)
        if not match:
            raise ValueError(f"unparsed statement: {statement.strip()[:80]}")
        master, name = match.group(1), plain(match.group(2))
        pins = {pin: plain(net) for pin, net in pin_pattern.findall(match.group(3))}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if not net or net.startswith("{"):
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return cells, loads, drivers


def passes(cells, name):
    master = cells[name][0]
    return master == "assign" or PASS_CELL.match(master)


def scan_loads(cells, loads, net):
    """Loads that take scan data from net, through buffers and inverters."""
    found = []
    pending = [(net, 0)]
    while pending:
        net, inversions = pending.pop()
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if passes(cells, name) and pin == "A":
                flip = 1 if master.startswith("INV") else 0
                pending.append((pins["Y"], inversions + flip))
            elif master.startswith("SDFH") and pin == "SI":
                found.append((name, inversions))
            elif master.startswith("DLL") and pin == "D":
                found.append((name, inversions))
            elif name.startswith("scan_out_gate_"):
                found.append((name, inversions))
    return found


def source_of(cells, drivers, net):
    """Net at the far side of buffers driving net."""
    while net in drivers and passes(cells, drivers[net][0]):
        net = cells[drivers[net][0]][1]["A"]
    return net


def trace(cells, loads, drivers, chain, errors):
    members = []
    lockups = []
    inversions = 0
    net = f"scan_in[{chain}]"
    seen = set()
    while True:
        found = scan_loads(cells, loads, net)
        if len(found) != 1:
            what = "no scan load" if not found else "forks into " + ", ".join(n for n, _ in found[:4])
            errors.append(f"chain {chain}: {what} on net {net} after {len(members)} flops")
            return members, lockups, inversions, False
        name, flips = found[0]
        inversions += flips
        if name in seen:
            errors.append(f"chain {chain}: loops back to {name}")
            return members, lockups, inversions, False
        seen.add(name)
        master, pins = cells[name]
        if name.startswith("scan_out_gate_"):
            break
        if master.startswith("DLL"):
            lockups.append(name)
            net = pins.get("Q", "")
            continue
        members.append(name)
        inversions += 1
        if "sync" in name:
            errors.append(f"chain {chain}: contains synchronizer flop {name}")
        net = pins.get("QN", "")

    # Check the end gate and its port
    master, pins = cells[name]
    if name != f"scan_out_gate_{chain}" or not master.startswith("AND2"):
        errors.append(f"chain {chain}: ends on {name} ({master}), not on scan_out_gate_{chain}")
    enables = [pin for pin in ("A", "B") if source_of(cells, drivers, pins.get(pin, "")) == "scan_en"]
    if len(enables) != 1:
        errors.append(f"chain {chain}: {name} has {len(enables)} inputs on scan_en, not one")
    outputs = scan_out_ports(cells, loads, pins.get("Y", ""))
    if outputs != [f"scan_out[{chain}]"]:
        errors.append(f"chain {chain}: {name} drives {outputs or 'no port'}, not scan_out[{chain}]")
    return members, lockups, inversions, True


def scan_out_ports(cells, loads, net):
    pending = [net]
    ports = []
    while pending:
        net = pending.pop()
        if re.fullmatch(r"scan_out\[\d+\]", net):
            ports.append(net)
        for name, pin in loads.get(net, []):
            if passes(cells, name) and pin == "A" and not cells[name][0].startswith("INV"):
                pending.append(cells[name][1]["Y"])
    return ports


def compare_report(path, chains, errors):
    try:
        with open(path) as report:
            lines = [line.split() for line in report if line.strip()]
    except OSError:
        errors.append(f"chain report {path} can't be read, so the order is not compared")
        return
    listed = defaultdict(list)
    for fields in lines:
        if len(fields) != 3:
            errors.append(f"chain report: unparsed line {' '.join(fields)}")
            continue
        if fields[1] != "lockup":
            listed[int(fields[0])].append(plain(fields[2]))
    differ = [chain for chain in range(CHAINS) if listed[chain] != chains[chain]]
    if differ:
        errors.append(f"chain report {path} differs from the netlist on chains {differ}")
    else:
        print(f"scan trace: order matches the chain report {path}")


def main():
    netlist, outputs = sys.argv[1], sys.argv[2]
    report = sys.argv[3] if len(sys.argv) > 3 else ""
    try:
        cells, loads, drivers = read_netlist(netlist)
    except (OSError, ValueError) as problem:
        print(f"scan trace: cannot read {netlist}: {problem}")
        return 2
    flops = {name for name, (master, _) in cells.items() if master.startswith("SDFH")}
    gates = [name for name in cells if name.startswith("scan_out_gate_")]
    print(f"scan trace: {len(cells)} cells, {len(flops)} scan flops in {netlist}")

    # Follow each chain from its port
    errors = []
    chains = []
    lengths = []
    complete = True
    for chain in range(CHAINS):
        members, lockups, inversions, ended = trace(cells, loads, drivers, chain, errors)
        complete = complete and ended
        chains.append(members)
        lengths.append(len(members))
        if inversions % 2 != len(members) % 2:
            errors.append(f"chain {chain}: {inversions} inversions on {len(members)} flops")
        extra = f", lockup {' '.join(lockups)}" if lockups else ""
        print(f"scan trace: chain {chain}: {len(members)} flops, {inversions} inversions{extra}")

    # Check the count, membership and balance
    if len(gates) != CHAINS or f"scan_in[{CHAINS}]" in loads:
        errors.append(f"{len(gates)} scan output gates or more than {CHAINS} scan_in ports")
    counts = defaultdict(int)
    for members in chains:
        for name in members:
            counts[name] += 1
    missing = sorted(flops - set(counts))
    repeated = sorted(name for name, count in counts.items() if count > 1)
    if missing:
        errors.append(f"{len(missing)} scan flops in no chain, first {missing[:3]}")
    if repeated:
        errors.append(f"{len(repeated)} scan flops in more than one chain, first {repeated[:3]}")
    if min(lengths) == 0 or max(lengths) > MAX_SPREAD * min(lengths):
        errors.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than 5 %")
    if report:
        compare_report(report, chains, errors)

    # Write the order found, and the lengths for the testbench
    with open(f"{outputs}/chains.txt", "w") as out:
        for chain, members in enumerate(chains):
            for position, name in enumerate(members):
                out.write(f"{chain} {position} {name}\n")
    if complete:
        with open(f"{outputs}/lengths.args", "w") as out:
            for chain in range(CHAINS):
                out.write(f"+length{chain}={lengths[chain]}\n")

    for error in errors:
        print(f"scan trace: ERROR {error}")
    print(f"scan trace: {'FAIL' if errors else 'PASS'}, lengths {min(lengths)} to {max(lengths)}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
