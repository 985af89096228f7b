#!/usr/bin/env python3
# ===========================================================================
# scan_chains.py -- scan chains of the placed netlist against their list
# ===========================================================================

import argparse
import re
import sys

OUTPUTS = ("X", "Y", "Q", "GCLK", "L_HI", "L_LO")
CLOCKS = {"clk": 7, "reg_clk": 1}


def read_netlist(path):
    text = open(path).read()
    cells, drivers = {}, {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        name = name.lstrip("\\").strip()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\)", body)}
        cells[name] = (master, pins)
        for pin in OUTPUTS:
            if pin in pins:
                drivers[pins[pin]] = (name, master, pin)
    return cells, drivers


def read_chains(path):
    chains = []
    for line in open(path):
        words = line.split()
        if words and words[0] == "chain":
            chains.append((int(words[1]), words[2], []))
        elif words:
            chains[-1][2].append(words[0].replace("\\", ""))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chain_list")
    options = parser.parse_args()
    cells, drivers = read_netlist(options.netlist)
    chains = read_chains(options.chain_list)

    # Back through buffers and inverters to the cell pin or port that drives a
    # net; clocks also pass through clock gates.
    def source(net, through_gates=False):
        inverted = False
        while net in drivers:
            name, master, pin = drivers[net]
            if re.match(r"sg13g2_(buf|inv)_", master):
                inverted ^= master.startswith("sg13g2_inv_")
                net = cells[name][1]["A"]
                continue
            if through_gates and "gcp_" in master:
                net = cells[name][1]["CLK"]
                continue
            return name, pin, inverted
        return net, "port", inverted

    faults = []
    flops = [name for name, (master, _) in cells.items() if master.startswith("sg13g2_sdf")]
    listed = [name for _, _, members in chains for name in members]
    if sorted(listed) != sorted(flops):
        faults.append(f"the chains list {len(listed)} flops, the netlist holds {len(flops)} scan flops")
    counts = {clock: sum(1 for _, name, _ in chains if name == clock) for clock in CLOCKS}
    if counts != CLOCKS:
        faults.append(f"chains by clock {counts}, expected {CLOCKS}")

    for number, clock, members in chains:
        if source(cells[members[0]][1]["SCD"]) != (f"scan_in[{number}]", "port", False):
            faults.append(f"chain {number} does not start at scan_in[{number}]")
        for previous, flop in zip(members, members[1:]):
            if source(cells[flop][1]["SCD"]) != (previous, "Q", False):
                faults.append(f"chain {number}: {flop} does not follow {previous}")
        if source(f"scan_out[{number}]") != (members[-1], "Q", False):
            faults.append(f"chain {number} does not end at scan_out[{number}]")
        for flop in members:
            if source(cells[flop][1]["SCE"]) != ("scan_en", "port", False):
                faults.append(f"chain {number}: {flop} is not enabled by scan_en")
                break
        for flop in members:
            if source(cells[flop][1]["CLK"], True) != (clock, "port", False):
                faults.append(f"chain {number} on {clock}: {flop} is clocked otherwise")
                break
        if re.search(r"\.(metastable|stages\[0\])\$", members[-1]):
            faults.append(f"chain {number} ends on a synchronizer's first stage")
        print(f"chain {number}  {clock:8s} {len(members):6d} flops")

    for fault in faults[:20]:
        print(f"FAIL: {fault}")
    if faults:
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
