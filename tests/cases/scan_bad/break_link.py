#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# break_link.py    Scan shift bad case, one chain link cut
# ----------------------------------------------------------------------------

"""Copy a stitched netlist and tie the scan input of one flop to 0.

Usage: break_link.py NETLIST COPY CHAIN POSITION

The chain is followed from scan_in[CHAIN] through buffers and hold delay
cells to its flop at POSITION (counted from 1, or "middle" for the middle
flop of the chain as built), and that flop's SCD pin is tied low, so the
chain can no longer be traced and scripts/scan_shift.sh must fail on it.
"""

import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", re.M)


def main():
    source, copy, chain, position = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
    text = open(source).read()

    # Sinks of every net, with assigns as aliases
    sinks = {}
    spans = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = dict(PIN.findall(body))
        spans[name] = (match.start(3), match.end(3))
        for pin, net in pins.items():
            sinks.setdefault(net, []).append((cell, name, pin, pins))
    aliases = {}
    for target, net in ASSIGN.findall(text):
        aliases.setdefault(net, []).append(target)

    flops = walk(chain, sinks, aliases)
    if not flops:
        print(f"chain {chain}: no flop found from scan_in[{chain}]", file=sys.stderr)
        return 1
    index = len(flops) // 2 + 1 if position == "middle" else int(position)
    if not 1 <= index <= len(flops):
        print(f"chain {chain} ends after {len(flops)} flops, before flop {index}", file=sys.stderr)
        return 1

    name, scan_net = flops[index - 1]
    start, end = spans[name]
    body = text[start:end].replace(f".SCD({scan_net}", ".SCD(1'b0", 1)
    if body == text[start:end]:
        print(f"chain {chain}: SCD of {name} not found on {scan_net}", file=sys.stderr)
        return 1
    open(copy, "w").write(text[:start] + body + text[end:])
    print(f"chain {chain}: {len(flops)} flops, SCD of flop {index} ({name}) tied to 0")
    return 0


def walk(chain, sinks, aliases):
    """Flops of one chain in shift order, each with the net on its SCD.

    Only a scan input can take a flop's SCD, so the next flop is the one
    SCD reached from this net through buffers, delay cells and assigns.
    Every two-pin cell with pins A and X (buffers and the hold repair's
    delay cells) passes the chain on.
    """
    net = f"scan_in[{chain}]"
    flops = []
    while True:
        found = []
        frontier = [net]
        seen = set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            frontier.extend(aliases.get(current, []))
            for cell, name, pin, pins in sinks.get(current, []):
                if cell.startswith("sg13g2_sdf") and pin == "SCD":
                    found.append((name, current, pins))
                elif pin == "A" and set(pins) == {"A", "X"}:
                    frontier.append(pins["X"])
        if len(found) != 1:
            return flops
        name, scan_net, pins = found[0]
        flops.append((name, scan_net))
        net = pins["Q"]


if __name__ == "__main__":
    sys.exit(main())
