#!/usr/bin/env python3
"""Usage: scripts/check_floorplan.py DATABASE [SETUP ...]

Checks a placed database against the floorplan and scan settings in SETUP
(default flow/hn_wdb/setup.tcl) and exits 1 on any failure. A grade's file
given after the setup file overrides its settings, as in the flow:

    scripts/check_floorplan.py DATABASE flow/hn_wdb/setup.tcl flow/hn_wdb/grade_1g.tcl
"""

import fnmatch
import math
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    # odb lives inside openroad
    if os.environ.get("CHECK_FLOORPLAN_INNER"):
        raise
    env = dict(os.environ, CHECK_FLOORPLAN_INNER="1")
    command = ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:]
    sys.exit(subprocess.run(command, env=env).returncode)

DBU = 1000.0


def tcl_list(text):
    items = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
        elif text[index] == "{":
            depth = 0
            start = index + 1
            while True:
                if index == len(text):
                    raise ValueError(f"unbalanced braces in {text!r}")
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                if depth == 0:
                    break
                index += 1
            items.append(text[start:index])
            index += 1
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            items.append(text[start:index])
    return items


def read_setup(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            lines = iter(handle.read().splitlines())
        for line in lines:
            match = re.match(r"^set (\w+) (.+)$", line.strip())
            if not match or match.group(2).startswith("["):
                continue
            name, value = match.groups()
            while value.count("{") > value.count("}"):
                following = next(lines, None)
                if following is None:
                    raise ValueError(f"{path}: no closing brace for {name}")
                value += " " + following.strip()
            if value.startswith("{") and value.endswith("}"):
                settings[name] = tcl_list(value[1:-1])
                continue
            try:
                settings[name] = float(value)
            except ValueError:
                settings[name] = value
    return settings


def plain(name):
    return name.replace("\\", "")


def macro_role(name):
    name = plain(name)
    match = re.search(r"g_bank\[(\d)\]\..*g_lane\[(\d)\]", name)
    if match:
        return ("data", int(match.group(2)), int(match.group(1)))
    match = re.search(r"g_bank\[(\d)\]\..*u_side", name)
    if match:
        return ("data", 4, int(match.group(1)))
    match = re.search(r"u_attr_store\..*g_port\[(\d)\]", name)
    if match:
        return ("attr", int(match.group(1)), 1)
    return None


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, ok, detail):
        print(f"{'pass' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            self.failures += 1


def box_of(obj):
    box = obj.getBBox()
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def corners(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_area(block, settings, report):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        used += master.getWidth() * master.getHeight()
    utilization = used / core_area
    low = settings["utilization"] - 0.01
    high = settings["utilization_max"]
    report.check("utilization", low <= utilization <= high,
                 f"{100 * utilization:.1f}% (allowed {100 * low:.0f} to {100 * high:.0f}%)")
    width = core.dx() / DBU
    height = core.dy() / DBU
    ratio = width / height
    report.check("outline", abs(ratio - settings["aspect"]) < 0.05,
                 f"core {width:.2f} x {height:.2f} um, {ratio:.3f} to 1 (planned {settings['aspect']})")


def macro_columns(macros):
    """Group macros into columns by x; abutted macros share a column."""
    columns = []
    for inst, role in sorted(macros, key=lambda item: box_of(item[0])[0]):
        box = box_of(inst)
        if columns and box[0] <= columns[-1]["right"]:
            columns[-1]["right"] = max(columns[-1]["right"], box[2])
            columns[-1]["members"].append((inst, role))
        else:
            columns.append({"left": box[0], "right": box[2], "members": [(inst, role)]})
    return columns


def check_macros(block, settings, report):
    macros = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            macros.append((inst, macro_role(inst.getName())))
    unknown = [plain(inst.getName()) for inst, role in macros if role is None]
    report.check("macro roles", not unknown and len(macros) == 12,
                 f"{len(macros)} macros" + (f", unknown: {unknown}" if unknown else ""))
    if unknown:
        return None

    wrong = []
    for inst, (kind, index, group) in macros:
        expected = ("MY" if index in (0, 2) else "R0") if kind == "data" else ("R0" if index == 0 else "MY")
        if inst.getOrient() != expected:
            wrong.append(f"{plain(inst.getName())} {inst.getOrient()} (not {expected})")
    report.check("macro orientation", not wrong, "; ".join(wrong) or "slices 0 and 2 and attribute port 1 mirrored")

    columns = macro_columns(macros)
    order = []
    for column in columns:
        kinds = sorted({(role[0], role[1]) for inst, role in column["members"]})
        order.append("attr" if kinds[0][0] == "attr" else f"s{kinds[0][1]}")
    expected = ["s0", "s1", "attr", "s2", "s3", "s4"]
    report.check("macro columns", order == expected, " ".join(order))

    stacked = True
    for column in columns:
        groups = {role[2]: box_of(inst) for inst, role in column["members"] if role[0] == "data"}
        if len(groups) == 2 and groups[0][1] <= groups[1][1]:
            stacked = False
    report.check("macro groups", stacked, "group 0 above group 1 in every slice")

    core = block.getCoreArea()
    halo = round(settings["halo"] * DBU)
    channel = round(settings["channel"] * DBU)
    gaps = [(columns[i + 1]["left"] - columns[i]["right"]) / DBU for i in range(len(columns) - 1)]
    west = (columns[0]["left"] - core.xMin()) / DBU
    report.check("channels", min(gaps) >= settings["channel"] and west >= settings["west_strip"],
                 f"west strip {west:.2f} um, channels " + ", ".join(f"{gap:.2f}" for gap in gaps)
                 + f" um (at least {settings['channel']})")

    inside = all(box_of(inst)[0] >= core.xMin() and box_of(inst)[1] >= core.yMin()
                 and box_of(inst)[2] <= core.xMax() and box_of(inst)[3] <= core.yMax() for inst, role in macros)
    tracks = all(box_of(inst)[1] % 48 == 0 for inst, role in macros)
    report.check("macro grid", inside and tracks, "inside the core, pins on M4 tracks" if inside and tracks
                 else f"inside {inside}, on track {tracks}")

    zones = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in (box_of(inst) for inst, role in macros)]
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = box_of(inst)
        if any(overlaps(box, zone) for zone in zones):
            intruders.append(plain(inst.getName()))
    report.check("halos", not intruders,
                 f"{len(intruders)} cells inside a {settings['halo']} um halo" + (f", e.g. {intruders[:3]}" if intruders else ""))
    return columns


def check_density(block, columns, settings, report):
    core = block.getCoreArea()
    left = columns[1]["right"]
    right = next(column["left"] for column in columns[2:] if column["members"][0][1][0] == "data")
    region = (left, core.yMin(), right, core.yMax())
    used = 0
    blocked = 0
    for inst in block.getInsts():
        box = box_of(inst)
        if inst.getMaster().isBlock():
            dx = min(box[2], region[2]) - max(box[0], region[0])
            dy = min(box[3], region[3]) - max(box[1], region[1])
            if dx > 0 and dy > 0:
                blocked += dx * dy
            continue
        if not inst.isPlaced():
            continue
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        if region[0] <= x < region[2] and region[1] <= y < region[3]:
            used += (box[2] - box[0]) * (box[3] - box[1])
    density = used / ((region[2] - region[0]) * (region[3] - region[1]) - blocked)
    limit = settings["control_density_max"]
    report.check("control column", density < limit,
                 f"{(right - left) / DBU:.2f} um wide, density {100 * density:.1f}% (below {100 * limit:.0f}%)")


def pin_edge(block, bterm):
    die = block.getDieArea()
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        return None, None, None
    box = boxes[0]
    x = (box.xMin() + box.xMax()) / 2
    y = (box.yMin() + box.yMax()) / 2
    touched = [edge for edge, on in (("west", box.xMin() <= die.xMin()), ("east", box.xMax() >= die.xMax()),
                                     ("south", box.yMin() <= die.yMin()), ("north", box.yMax() >= die.yMax())) if on]
    edge = touched[0] if len(touched) == 1 else "corner" if touched else "inside"
    return edge, (x, y), box.getTechLayer().getName()


def expected_side(name, spans):
    """The edge and, for lanes, the x span of a port."""
    match = re.match(r"^(rxdat[01]|mc_dat[01])_(data|be|parity)\[(\d+)\]$", name)
    if match:
        edge = "north" if match.group(1).startswith("rx") else "south"
        slice_index = int(match.group(3)) // 64 if match.group(2) == "data" else 4
        return edge, spans[slice_index]
    if re.match(r"^(rxreq|txrsp|rxdat)[01]_", name):
        return "north", spans["control"]
    if name.startswith("mc_"):
        return "south", spans["control"]
    return "west", None


def check_pins(block, columns, settings, report):
    die = block.getDieArea()
    data = [column for column in columns if column["members"][0][1][0] == "data"]
    middle = [(data[i]["right"] + data[i + 1]["left"]) / 2 for i in range(len(data) - 1)]
    spans = {
        0: (die.xMin(), middle[0]),
        1: (middle[0], data[1]["right"]),
        "control": (data[1]["right"], data[2]["left"]),
        2: (data[2]["left"], middle[2]),
        3: (middle[2], middle[3]),
        4: (middle[3], die.xMax()),
    }
    misplaced = []
    layers = {}
    signals = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    for bterm in signals:
        name = plain(bterm.getName())
        edge, point, layer = pin_edge(block, bterm)
        layers[layer] = layers.get(layer, 0) + 1
        want, span = expected_side(name, spans)
        if edge != want or (span and not span[0] <= point[0] <= span[1]):
            misplaced.append(f"{name} on {edge}")
    east = sum(1 for bterm in block.getBTerms() if pin_edge(block, bterm)[0] == "east")
    report.check("pin sides", not misplaced and east == 0,
                 f"{len(signals)} signal pins, none east" if not misplaced and east == 0
                 else f"{len(misplaced)} misplaced, e.g. {misplaced[:4]}")
    report.check("pin layers", set(layers) <= {settings["pin_layer_ns"], settings["pin_layer_w"]},
                 ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items(), key=str)))


def fanout_through_buffers(net, pin_name, seen=None):
    """Instances whose pin_name is reached from net, through buffers."""
    found = []
    todo = [net]
    seen = set() if seen is None else seen
    while todo:
        net = todo.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if iterm.getMTerm().getName() == pin_name and master.startswith("SDF"):
                found.append(inst)
            elif re.match(r"^(BUF|HB)", master):
                todo.append(inst.findITerm("Y").getNet())
    return found


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return plain(net.getBTerms()[0].getName())
        driver = driver_of(net)
        if driver is None:
            return None
        cell = driver.getInst()
        master = cell.getMaster().getName()
        if master.startswith("ICG"):
            net = cell.findITerm("CLK").getNet()
        elif re.match(r"^(BUF|INV|CKINV|HB)", master):
            net = cell.findITerm("A").getNet()
        else:
            return None
    return None


def is_spare(inst):
    return inst.getName().startswith("spare_")


def scan_chains(block, count):
    """The flops of each chain from its scan_in port, and the faults found on the way."""
    chains = {}
    broken = []
    seen = set()
    for index in range(count):
        start = block.findBTerm(f"scan_in[{index}]")
        end = block.findBTerm(f"scan_out[{index}]")
        if start is None or end is None or start.getNet() is None:
            broken.append(f"chain {index}: no ports")
            continue
        chain = []
        net = start.getNet()
        while True:
            loads = fanout_through_buffers(net, "SI")
            if len(loads) != 1:
                break
            inst = loads[0]
            if inst.getName() in seen:
                broken.append(f"chain {index} loops at {plain(inst.getName())}")
                break
            seen.add(inst.getName())
            chain.append(inst)
            net = inst.findITerm("QN").getNet()
        reached = set()
        fanout_through_buffers(net, "SI", reached)
        ends_on_port = end.getNet() is not None and end.getNet().getName() in reached
        if not chain or not ends_on_port:
            broken.append(f"chain {index} does not reach scan_out[{index}] ({len(chain)} flops)")
        chains[index] = chain
    return chains, broken


def check_scan(block, settings, report):
    count = int(settings["chains"])
    limit = int(settings["chain_max"])
    # spare flops have their scan pins tied and are never chained
    flops = {inst.getName() for inst in block.getInsts()
             if inst.getMaster().getName().startswith("SDF") and not is_spare(inst)}
    async_ports = settings.get("async_inputs", [])
    first_stages = set()
    for port in async_ports:
        bterm = block.findBTerm(port)
        if bterm and bterm.getNet():
            for inst in fanout_through_buffers(bterm.getNet(), "D"):
                # a register that samples the pin for logic of its own is no synchronizer
                if fanout_through_buffers(inst.findITerm("QN").getNet(), "D"):
                    first_stages.add(inst.getName())

    chains, broken = scan_chains(block, count)
    seen = {inst.getName() for chain in chains.values() for inst in chain}
    lengths = [len(chain) for chain in chains.values()]
    domains = {index: {clock_root(inst) for inst in chain} for index, chain in chains.items()}
    bad_ends = [f"chain {index}" for index, chain in chains.items() if chain and chain[-1].getName() in first_stages]

    unchained = len(flops - seen)
    report.check("scan chains", not broken and unchained == 0 and len(lengths) == count,
                 f"{len(lengths)} chains, {len(seen)} of {len(flops)} flops" + (f"; {broken[:3]}" if broken else ""))
    report.check("scan chain length", lengths and max(lengths) <= limit,
                 f"longest {max(lengths) if lengths else 0} (at most {limit}): " + " ".join(map(str, lengths)))
    mixed = [index for index, clocks in domains.items() if len(clocks) != 1]
    registers = [index for index, clocks in domains.items() if "aclk" in clocks]
    report.check("scan clock domains", not mixed and len(registers) == 1,
                 f"aclk flops on chain {registers}" + (f", mixed clocks on {mixed}" if mixed else ""))
    report.check("scan chain ends", not bad_ends,
                 "no chain ends on a synchronizer's first stage" if not bad_ends else ", ".join(bad_ends))


def clock_nets(block):
    """Nets marked as clocks, and every net that one reaches through buffers, inverters and clock gates."""
    todo = [net for net in block.getNets() if net.getSigType() == "CLOCK"]
    todo += [bterm.getNet() for bterm in block.getBTerms() if bterm.getSigType() == "CLOCK" and bterm.getNet()]
    found = set()
    while todo:
        net = todo.pop()
        if net.getName() in found:
            continue
        found.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if master.startswith("ICG") and pin == "CLK":
                output = inst.findITerm("GCLK")
            elif re.match(r"^(BUF|INV|CKINV|HB)", master) and pin == "A":
                output = inst.findITerm("Y")
            else:
                continue
            if output is not None and output.getNet() is not None:
                todo.append(output.getNet())
    return found


def grid_points(block, pitch, halo):
    """The spare grid as the flow lays it out, without the points on a macro or its halo."""
    core = block.getCoreArea()
    step = round(pitch * DBU)
    margin = round(halo * DBU)
    columns = max(1, math.floor(core.dx() / step + 0.5))
    rows = max(1, math.floor(core.dy() / step + 0.5))
    macros = [box_of(inst) for inst in block.getInsts() if inst.getMaster().isBlock()]
    points = {}
    for row in range(rows):
        for column in range(columns):
            x = core.xMin() + int((column + 0.5) * core.dx() / columns)
            y = core.yMin() + int((row + 0.5) * core.dy() / rows)
            if any(box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin for box in macros):
                continue
            points[f"r{row}c{column}"] = (x, y)
    return points, columns, rows


def register_median(block, patterns):
    xs = []
    ys = []
    for inst in block.getInsts():
        if not inst.getMaster().isSequential() or is_spare(inst):
            continue
        if any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in patterns):
            x, y = inst.getLocation()
            xs.append(x)
            ys.append(y)
    if not xs:
        return None
    return sorted(xs)[len(xs) // 2], sorted(ys)[len(ys) // 2]


def check_spares(block, settings, report):
    spares = [inst for inst in block.getInsts() if is_spare(inst)]
    pitch = settings.get("spare_pitch")
    if not isinstance(pitch, float):
        report.check("spare cells", False, "no spare_pitch in the setup")
        return
    if pitch <= 0:
        report.check("spare cells", not spares, "the level has no spare cells" if not spares
                     else f"{len(spares)} spare cells, but spare_pitch is {pitch:g}")
        return

    # settings
    names = ("spare_mix", "spare_flavour", "spare_beside", "tie_low", "halo", "chains")
    missing = [name for name in names if name not in settings]
    mix = settings.get("spare_mix")
    beside = settings.get("spare_beside")
    tie = settings.get("tie_low")
    understood = (isinstance(mix, list) and len(mix) % 2 == 0 and all(count.isdigit() for count in mix[1::2])
                  and isinstance(beside, list) and len(beside) % 3 == 0 and all(count.isdigit() for count in beside[1::3])
                  and isinstance(tie, list) and len(tie) == 2)
    if missing or not understood:
        report.check("spare cells", False, f"no {', '.join(missing)} in the setup" if missing
                     else "spare_mix, spare_beside or tie_low not understood")
        return
    flavour = settings["spare_flavour"]
    tie_master, tie_pin = tie
    tie_key = tie_master.split("_")[0].lower() + "_1"
    contents = {tie_key: tie_master}
    for cell, count in zip(mix[::2], mix[1::2]):
        for index in range(1, int(count) + 1):
            contents[f"{cell.lower()}_{index}"] = f"{cell}_ASAP7_75t_{flavour}"
    points, columns, rows = grid_points(block, pitch, settings["halo"])
    patterns = {}
    for name, count, pattern in zip(beside[::3], beside[1::3], beside[2::3]):
        for index in range(int(count)):
            patterns[f"{name}{index}"] = pattern.split()

    # groups by name
    groups = {}
    stray = []
    for inst in spares:
        match = re.match(r"^spare_([^_]+)_([^_]+_\d+)$", inst.getName())
        if match:
            groups.setdefault(match.group(1), {})[match.group(2)] = inst
        else:
            stray.append(inst.getName())
    expected = set(points) | set(patterns)
    absent = sorted(expected - set(groups))
    extra = sorted(set(groups) - expected)
    wrong = sorted(group for group, members in groups.items()
                   if {key: inst.getMaster().getName() for key, inst in members.items()} != contents)
    faults = ([f"no group {name}" for name in absent] + [f"unplanned group {name}" for name in extra]
              + [f"{name} not the mix" for name in wrong] + [f"stray {name}" for name in stray])
    report.check("spare count", not faults,
                 f"{len(groups)} groups, {len(points)} on the {columns} x {rows} grid off the macros and "
                 f"{len(patterns)} beside registers, each {len(contents) - 1} {flavour} cells and a {tie_master.split('_')[0]}"
                 if not faults else f"{len(faults)} faults: " + "; ".join(faults[:4]))
    if not groups:
        return

    # places
    cells_by_row = {}
    for inst in block.getInsts():
        if inst.isPlaced() and not inst.getMaster().isBlock() and not is_spare(inst):
            box = box_of(inst)
            cells_by_row.setdefault(box[1], []).append(box)
    half = pitch * DBU / 2
    faults = []
    grid_worst = 0.0
    beside_worst = 0.0
    medians = {}
    for group, members in sorted(groups.items()):
        boxes = sorted(box_of(inst) for inst in members.values())
        if any(box[1] != boxes[0][1] or box[0] != previous[2] for previous, box in zip(boxes, boxes[1:])):
            faults.append(f"{group} not side by side in one row")
        covered = sum(1 for other in cells_by_row.get(boxes[0][1], []) if any(overlaps(box, other) for box in boxes))
        if covered:
            faults.append(f"{group} overlaps {covered} cells")
        x = (boxes[0][0] + boxes[-1][2]) / 2
        y = (boxes[0][1] + boxes[0][3]) / 2
        if group in points:
            dx = abs(x - points[group][0])
            dy = abs(y - points[group][1])
            grid_worst = max(grid_worst, dx / DBU, dy / DBU)
            if dx > half or dy > half:
                faults.append(f"{group} {dx / DBU:.2f}, {dy / DBU:.2f} um off its grid point")
        elif group in patterns:
            key = tuple(patterns[group])
            if key not in medians:
                medians[key] = register_median(block, patterns[group])
            if medians[key] is None:
                faults.append(f"{group}: no register matches {' '.join(key)}")
                continue
            distance = math.hypot(x - medians[key][0], y - medians[key][1]) / DBU
            beside_worst = max(beside_worst, distance)
            if distance > 20:
                faults.append(f"{group} {distance:.2f} um from its registers")
    report.check("spare places", not faults,
                 f"grid groups within {grid_worst:.2f} um of their points in x and y (at most {pitch / 2:g}), "
                 f"the others within {beside_worst:.2f} um of their registers' median (at most 20), each in one row over no other cell"
                 if not faults else "; ".join(faults[:4]))

    # fixed
    # odb keeps a DEF FIXED cell as FIRM, and LOCKED and COVER are fixed too
    loose = sorted(f"{inst.getName()} {inst.getPlacementStatus()}" for inst in spares if not inst.isFixed())
    statuses = sorted({inst.getPlacementStatus() for inst in spares})
    report.check("spare fixed", not loose, f"{len(spares)} cells fixed ({' '.join(statuses)})"
                 if not loose else f"{len(loose)} not fixed: " + "; ".join(loose[:4]))

    # ties
    faults = []
    inputs = 0
    for group, members in sorted(groups.items()):
        low = block.findNet(f"spare_{group}_low")
        tie_cell = members.get(tie_key)
        if low is None or tie_cell is None:
            faults.append(f"{group} has no {'low net' if low is None else 'tie cell'}")
            continue
        drivers = [iterm.getInst().getName() for iterm in low.getITerms() if iterm.isOutputSignal()]
        output = tie_cell.findITerm(tie_pin)
        if drivers != [tie_cell.getName()] or low.getBTerms() or output is None or output.getNet() is None \
                or output.getNet().getName() != low.getName():
            faults.append(f"{low.getName()} driven by {drivers or 'nothing'}")
        for iterm in low.getITerms():
            if not iterm.getInst().getName().startswith(f"spare_{group}_"):
                faults.append(f"{low.getName()} reaches {iterm.getInst().getName()}")
        for key, inst in sorted(members.items()):
            if key == tie_key:
                continue
            for iterm in inst.getITerms():
                net = iterm.getNet()
                pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
                if iterm.isInputSignal():
                    inputs += 1
                    if net is None or net.getName() != low.getName():
                        faults.append(f"{pin} on {net.getName() if net else 'no net'}")
                elif iterm.isOutputSignal() and net is not None:
                    faults.append(f"{pin} drives {net.getName()}")
    report.check("spare ties", not faults,
                 f"{inputs} inputs on their own group's {tie_master.split('_')[0]}, every output open"
                 if not faults else f"{len(faults)} faults: " + "; ".join(faults[:4]))

    # scan chains and clocks
    chains, broken = scan_chains(block, int(settings["chains"]))
    chained = {inst.getName() for chain in chains.values() for inst in chain}
    clocks = clock_nets(block)
    flops = [inst for inst in spares if inst.getMaster().isSequential()]
    faults = [f"{inst.getName()} on a scan chain" for inst in flops if inst.getName() in chained]
    for inst in flops:
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and iterm.getNet().getName() in clocks:
                faults.append(f"{inst.getName()}/{iterm.getMTerm().getName()} on clock net {iterm.getNet().getName()}")
    # a broken chain or an unclocked block leaves the walk incomplete
    if broken or not clocks:
        faults.append("scan chains broken" if broken else "no clock net found")
    report.check("spare flops", not faults,
                 f"none of {len(flops)} spare flops on the {len(chains)} scan chains or the {len(clocks)} clock nets"
                 if not faults else "; ".join(faults[:4]))


def check_layers(block, settings, report):
    signal = settings["signal_layers"]
    clock = settings["clock_layers"]
    top = int(settings["top_signal_layer"].lstrip("M"))
    settings_ok = all(int(layer.lstrip("M")) <= top for layer in signal + clock)
    high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                high.add(plain(net.getName()))
                break
    supply = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel():
                    supply.add(layer.getName())
    report.check("routing layers", settings_ok and not high,
                 f"signals {'-'.join(signal)}, clocks {'-'.join(clock)}, power on {' '.join(sorted(supply))}"
                 + (f"; signal wires above M{top}: {sorted(high)[:3]}" if high else ""))
    report.check("power layers", {"M8", "M9"} <= supply, "M8 and M9 straps present" if {"M8", "M9"} <= supply
                 else "no straps on M8 or M9")

    # each supply pin is its net's M9 straps, shape for shape
    missing = []
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        bterm = block.findBTerm(name)
        if net is None or bterm is None:
            missing.append(f"{name} has no pin")
            continue
        straps = sorted(corners(box) for swire in net.getSWires() for box in swire.getWires()
                        if not box.isVia() and box.getTechLayer().getName() == "M9")
        shapes = sorted(corners(box) for pin in bterm.getBPins() for box in pin.getBoxes()
                        if box.getTechLayer().getName() == "M9")
        others = [box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()
                  if box.getTechLayer().getName() != "M9"]
        if not straps or shapes != straps or others:
            missing.append(f"{name}: {len(shapes)} M9 pin shapes for {len(straps)} straps, {len(others)} on other layers")
    report.check("supply pins", not missing, "VDD and VSS on every M9 strap" if not missing else "; ".join(missing))


def main():
    if len(sys.argv) < 2:
        print(__doc__)
        return 2
    database = sys.argv[1]
    setups = sys.argv[2:] or ["flow/hn_wdb/setup.tcl"]
    missing = [path for path in [database] + setups if not os.path.isfile(path)]
    if missing:
        print(f"FAIL  inputs: no {', '.join(missing)}")
        return 1
    settings = read_setup(setups)
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    report = Report()
    print(f"checking {database} with {' '.join(setups)}")
    check_area(block, settings, report)
    columns = check_macros(block, settings, report)
    if columns:
        check_density(block, columns, settings, report)
        check_pins(block, columns, settings, report)
    check_scan(block, settings, report)
    check_spares(block, settings, report)
    check_layers(block, settings, report)
    print(f"{report.failures} failed" if report.failures else "all floorplan checks passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
