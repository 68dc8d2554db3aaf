#!/usr/bin/env python3
"""Usage: tests/power/activity.py NETLIST.v DUMP.vcd OUT.saif SCOPE

Turns a dump of the netlist's nets (one VCD scope, SCOPE, such as
power_replay.dut) into a SAIF file of cell pins, which is what OpenSTA
annotates. The whole dump is the window. Exits 1 on a net that the netlist
lacks or a dump that cannot be read.
"""

import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../scripts"))
import netlist  # noqa: E402

OUTPUTS = ("Y", "QN", "Q", "GCLK", "H", "L", "rdata_out")


def saif_name(name):
    name = name[1:] if name.startswith("\\") else name
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


# read_saif drops every backslash and then misses many escaped instance
# names; tests/power/power.tcl renames instances the same way
def instance_name(name):
    name = name[1:] if name.startswith("\\") else name
    return re.sub(r"[^A-Za-z0-9_]", lambda match: f"_{ord(match.group(0)):02x}_", name)


class Counter:
    __slots__ = ("value", "since", "times", "toggles")

    def __init__(self):
        self.value = "x"
        self.since = 0
        self.times = {"0": 0, "1": 0, "x": 0}
        self.toggles = 0

    def change(self, value, time):
        value = value if value in "01" else "x"
        if value == self.value:
            return
        self.times[self.value] += time - self.since
        if {self.value, value} == {"0", "1"}:
            self.toggles += 1
        self.value = value
        self.since = time


def read_dump(path, scope):
    """Counters by net bit, and the first and last time of the dump."""
    wanted = scope.split(".")
    stack = []
    bits_of = defaultdict(list)
    counters = {}
    start = None
    time = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("$scope"):
                stack.append(line.split()[2])
            elif line.startswith("$upscope"):
                stack.pop()
            elif line.startswith("$var"):
                words = line.split()
                size, code, reference = int(words[2]), words[3], words[4]
                if stack != wanted:
                    continue
                if len(words) == 6:
                    names = [reference]
                else:
                    bounds = [int(part) for part in words[5].strip("[]").split(":")]
                    high, low = bounds[0], bounds[-1]
                    step = -1 if high >= low else 1
                    names = [f"{reference}[{bit}]" for bit in range(high, low + step, step)]
                if len(names) != size:
                    raise ValueError(f"cannot read {line.strip()}")
                for name in names:
                    counters[name] = Counter()
                    bits_of[code].append(counters[name])
            elif line.startswith("#"):
                time = int(line[1:])
                if start is None:
                    start = time
                    for counter in counters.values():
                        counter.since = time
            elif line[0] in "01xXzZ":
                for counter in bits_of.get(line[1:].strip(), ()):
                    counter.change(line[0].lower(), time)
            elif line[0] in "bB":
                value, code = line[1:].split()
                group = bits_of.get(code, ())
                value = value.lower().rjust(len(group), "0" if value[0] in "01" else value[0])
                for counter, bit in zip(group, value):
                    counter.change(bit, time)
    if start is None or not counters:
        raise ValueError(f"{path} holds no values under {scope}")
    for counter in counters.values():
        counter.times[counter.value] += time - counter.since
        counter.since = time
    return counters, start, time


def main():
    if len(sys.argv) != 5:
        print(__doc__)
        return 2
    source, dump, target, scope = sys.argv[1:]
    try:
        design = netlist.read(source)
        counters, start, end = read_dump(dump, scope)
    except (OSError, ValueError, netlist.NetlistError) as error:
        print(f"activity: {error}")
        return 1
    duration = end - start
    if duration <= 0:
        print(f"activity: {dump} spans no time")
        return 1

    def lookup(bit):
        if bit.startswith("1'b"):
            return None
        if bit not in counters:
            raise KeyError(bit)
        return counters[bit]

    def entry(name, counter):
        times = counter.times
        return (f"({saif_name(name)} (T0 {times['0']}) (T1 {times['1']}) (TX {times['x']}) "
                f"(TC {counter.toggles}) (IG 0))")

    missing = set()
    lines = []
    for port in design.ports:
        width = design.widths.get(port)
        bits = [port] if not width else [f"{port}[{bit}]" for bit in range(min(width), max(width) + 1)]
        for bit in bits:
            if bit in counters:
                lines.append("   " + entry(bit, counters[bit]))
            else:
                missing.add(bit)
    pins = 0
    instances = []
    for name, (master, connections) in design.instances.items():
        entries = []
        for pin, bits in connections.items():
            for index, bit in enumerate(bits):
                try:
                    counter = lookup(bit)
                except KeyError:
                    missing.add(bit)
                    continue
                if counter is None:
                    continue
                label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                entries.append(entry(label, counter))
        if entries:
            pins += len(entries)
            instances.append(f"   (INSTANCE {instance_name(name)}\n    (NET\n     " + "\n     ".join(entries) + "\n    )\n   )")
    if missing:
        print(f"activity: {len(missing)} nets of the netlist are not in the dump, such as {sorted(missing)[0]}")
        return 1

    top, child = scope.split(".")
    with open(target, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n'
                  f'(DESIGN "{design.module}")\n(TIMESCALE 1 ps)\n(DURATION {duration})\n')
        out.write(f"(INSTANCE {top}\n (INSTANCE {child}\n  (NET\n" + "\n".join(lines) + "\n  )\n")
        out.write("\n".join(instances) + "\n )\n)\n)\n")
    print(f"activity: {pins} cell pins and {len(lines)} ports over {duration} ps from {start} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
