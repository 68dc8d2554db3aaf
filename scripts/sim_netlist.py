#!/usr/bin/env python3
"""Usage: scripts/sim_netlist.py NETLIST.v OUT_DIR [FLOP_DELAY_NS]

Writes OUT_DIR/netlist.v and OUT_DIR/flops.sdf for a gate-level run in
Icarus with the kit's cell models, which exist in the RVT flavour only.
"""

import os
import re
import sys

FLOP_DELAY_NS = 0.05
HEADER = re.compile(r"^(\s*)(\w+?)_ASAP7_75t_(L|R|SL)(\s+)(\\\S+|\w+)(\s*\()")
FLOP = re.compile(r"^(SDFH|DFFH)")


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__)
        return 2
    source, folder = sys.argv[1], sys.argv[2]
    delay = float(sys.argv[3]) if len(sys.argv) == 4 else FLOP_DELAY_NS
    if not os.path.isfile(source):
        print(f"sim_netlist: no file {source}")
        return 1
    os.makedirs(folder, exist_ok=True)

    # all flavours map to the RVT models, which have the same functions
    flops = []
    with open(source) as handle, open(os.path.join(folder, "netlist.v"), "w") as out:
        for line in handle:
            match = HEADER.match(line)
            if match:
                indent, cell, _, space, name, rest = match.groups()
                master = f"{cell}_ASAP7_75t_R"
                # Icarus reads escaped names with dots as paths in SDF, so
                # flops get plain names; their nets keep their own
                if FLOP.match(cell):
                    name = f"sim_flop_{len(flops)}"
                    output = "Q" if cell.startswith("DFFHQx") else "QN"
                    flops.append((master, name, output))
                line = f"{indent}{master}{space}{name}{rest}{line[match.end():]}"
            out.write(line)
    if not flops:
        print(f"sim_netlist: no flops in {source}")
        return 1

    # the kit's models have zero delays, so without a clock-to-output delay
    # flops behind clock buffers race their neighbours
    with open(os.path.join(folder, "flops.sdf"), "w") as sdf:
        sdf.write('(DELAYFILE\n(SDFVERSION "3.0")\n(DESIGN "hn_wdb")\n(TIMESCALE 1ns)\n')
        for master, name, output in flops:
            sdf.write(f'(CELL (CELLTYPE "{master}") (INSTANCE {name})\n'
                      f" (DELAY (ABSOLUTE (IOPATH (posedge CLK) {output} ({delay}) ({delay})))))\n")
        sdf.write(")\n")
    print(f"sim_netlist: {len(flops)} flops, clock to output {delay} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
