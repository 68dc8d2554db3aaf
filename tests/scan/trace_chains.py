#!/usr/bin/env python3
"""Usage: tests/scan/trace_chains.py NETLIST.v [OUT.svh]

Follows every scan chain of a netlist from scan_in[i] to scan_out[i] and
prints its length, its inversion parity and its clock port. OUT.svh gets
the same as parameters for tests/scan/scan_tb.sv. Exits 1 on a chain that
forks, breaks or does not end on its own scan_out.
"""

import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../scripts"))
import netlist  # noqa: E402

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
FLOP = re.compile(r"^(SDFH|DFFH)")

# the plan's scan section: 15 chains on clk and one on aclk, 580 flops at most
CLOCK_CHAINS = {"clk": 15, "aclk": 1}
MAX_LENGTH = 580


class ChainError(Exception):
    pass


def connectivity(design):
    loads = defaultdict(list)
    drivers = {}
    for name, (master, pins) in design.instances.items():
        for pin, bits in pins.items():
            for bit in bits:
                if pin in ("Y", "QN", "Q", "GCLK", "H", "L") or pin == "rdata_out":
                    drivers[bit] = (name, pin)
                else:
                    loads[bit].append((name, pin))
    for left, right in design.assigns:
        loads[right].append(("port", left))
        drivers[left] = ("assign", right)
    return loads, drivers


def stage_ends(design, loads, net):
    """SI pins and scan outputs that a net reaches through buffers and inverters."""
    ends = []
    front = [(net, 0)]
    for _ in range(16):
        following = []
        for bit, inversions in front:
            if bit.startswith("scan_out["):
                ends.append(("out", bit, inversions))
            for name, pin in loads[bit]:
                if name == "port":
                    following.append((pin, inversions))
                    continue
                master = design.instances[name][0]
                if FLOP.match(master) and pin == "SI":
                    ends.append(("flop", name, inversions))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    step = 1 if INVERTER.match(master) else 0
                    following += [(out, inversions + step) for out in design.instances[name][1]["Y"]]
        front = following
    return ends


def clock_port(design, drivers, bit):
    for _ in range(32):
        if design.ports.get(bit.split("[")[0]) == "input":
            return bit
        if bit not in drivers:
            return None
        name, pin = drivers[bit]
        if name == "assign":
            bit = pin
            continue
        master, pins = design.instances[name]
        if master.startswith("ICG"):
            bit = pins["CLK"][0]
        elif BUFFER.match(master) or INVERTER.match(master):
            bit = pins["A"][0]
        else:
            return None
    return None


def trace(design, loads, drivers, index):
    net = f"scan_in[{index}]"
    if net not in loads:
        raise ChainError(f"chain {index}: scan_in[{index}] drives nothing")
    flops = []
    inversions = 0
    clocks = set()
    seen = set()
    while True:
        ends = stage_ends(design, loads, net)
        if len(ends) != 1:
            where = ", ".join(f"{kind} {name}" for kind, name, _ in ends[:4]) or "nothing"
            raise ChainError(f"chain {index}: after {len(flops)} flops, {net} reaches {where}")
        kind, name, steps = ends[0]
        inversions += steps
        if kind == "out":
            if name != f"scan_out[{index}]":
                raise ChainError(f"chain {index}: ends on {name}")
            return flops, inversions % 2, clocks
        if name in seen:
            raise ChainError(f"chain {index}: loops at {name}")
        seen.add(name)
        flops.append(name)
        pins = design.instances[name][1]
        output = "QN" if "QN" in pins else "Q"
        inversions += output == "QN"
        clocks.add(clock_port(design, drivers, pins["CLK"][0]))
        net = pins[output][0]


def tied(design, name):
    group = "_".join(name.split("_")[:2])
    _, pins = design.instances[name]
    return all(nets == [f"{group}_low"] for pin, nets in pins.items() if pin in ("CLK", "D", "SE", "SI"))


def main():
    if len(sys.argv) not in (2, 3):
        print(__doc__)
        return 2
    try:
        design = netlist.read(sys.argv[1])
        loads, drivers = connectivity(design)
        if design.ports.get("scan_in") != "input" or "scan_in" not in design.widths:
            raise ChainError("no scan_in bus")
        count = design.widths["scan_in"][0] + 1
        chains = [trace(design, loads, drivers, index) for index in range(count)]
        chained = {name for flops, _, _ in chains for name in flops}
        loose = [name for name, (master, _) in design.instances.items() if FLOP.match(master) and name not in chained]
        # an unused spare flop has every input on its group's tie net and
        # belongs to no chain; a used one must be chained like any other
        spares = [name for name in loose if name.startswith("spare_") and tied(design, name)]
        loose = [name for name in loose if name not in spares]
        if loose:
            raise ChainError(f"{len(loose)} flops are on no chain, such as {loose[0]}")
    except (OSError, netlist.NetlistError, ChainError, KeyError) as error:
        print(f"SCAN TRACE FAIL: {error}")
        return 1

    lines = []
    for index, (flops, parity, clocks) in enumerate(chains):
        clock = ",".join(sorted(str(clock) for clock in clocks))
        print(f"chain {index} {len(flops)} flops, parity {parity}, clock {clock}")
        lines.append((len(flops), parity, clock))
    if len(sys.argv) == 3:
        with open(sys.argv[2], "w") as out:
            out.write(f"// written by tests/scan/trace_chains.py from {sys.argv[1]}\n")
            out.write(f"chains = {count};\n")
            for index, (length, parity, _) in enumerate(lines):
                out.write(f"length[{index}] = {length}; parity[{index}] = {parity};\n")
    if spares:
        print(f"{len(spares)} unused spare flops, every input tied, on no chain")
    total = sum(item[0] for item in lines)
    problems = []
    for clock, wanted in CLOCK_CHAINS.items():
        found = sum(1 for item in lines if item[2] == clock)
        if found != wanted:
            problems.append(f"{found} chains on {clock}, expected {wanted}")
    if count != sum(CLOCK_CHAINS.values()):
        problems.append(f"{count} chains, expected {sum(CLOCK_CHAINS.values())}")
    longest = max(item[0] for item in lines)
    if longest > MAX_LENGTH:
        problems.append(f"longest chain {longest} flops, limit {MAX_LENGTH}")
    if problems:
        print(f"SCAN TRACE FAIL: {'; '.join(problems)}")
        return 1
    print(f"SCAN TRACE: {count} chains, {total} flops, longest {longest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
