#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "scripts"))

import hn_wdb_model as model  # noqa: E402
import trace_compare  # noqa: E402

WORK = ROOT / "build" / "model" / "compare"


# parity of the clk edges at which the slave's outputs change, or None when
# they tell nothing
def infer_aclk_phase(ports, rows):
    columns = [i for i, (name, _) in enumerate(ports) if name in model.SLAVE_OUTPUTS]
    parities = set()
    for cycle in range(1, len(rows)):
        before, after = rows[cycle - 1][1], rows[cycle][1]
        if any(before[i] != after[i] for i in columns):
            parities.add((cycle - 1) % 2)
    return parities.pop() if len(parities) == 1 else None


def simulate(ports, rows, phase):
    column = {name: i for i, (name, _) in enumerate(ports)}
    wdb = model.HnWdb(aclk_phase=phase)
    mismatches = []
    compared = 0
    for cycle, values in rows:
        inputs = {name: values[column[name]] for name in model.INPUTS}
        expected = wdb.outputs(inputs)
        for name in model.OUTPUTS:
            want = expected[name]
            if want is None:
                continue
            compared += 1
            seen = values[column[name]]
            if seen != want:
                mismatches.append((cycle, name, want, seen))
        wdb.step(inputs)
    return mismatches, compared


def compare(ports, rows, phase=None):
    wanted = [(name, width) for name, width, _ in model.PORTS]
    if ports != wanted:
        extra = [name for name, _ in ports if name not in dict(wanted)]
        absent = [name for name, _ in wanted if name not in dict(ports)]
        raise trace_compare.Failure("TRACE_PORTS does not list the ports of hn_wdb in order"
                                    + (f"; unknown: {' '.join(extra)}" if extra else "")
                                    + (f"; missing: {' '.join(absent)}" if absent else ""))
    if phase is None:
        phase = infer_aclk_phase(ports, rows)
    if phase is not None:
        return (phase, *simulate(ports, rows, phase))
    tries = [(p, *simulate(ports, rows, p)) for p in (0, 1)]
    return max(tries, key=lambda t: (not t[1], t[1][0][0] if t[1] else 0))


def width_of(name):
    return (model.WIDTH[name] + 3) // 4


def report(label, ports, rows, phase=None, limit=10, quiet=False):
    phase, mismatches, compared = compare(ports, rows, phase)
    for cycle, name, want, seen in mismatches[:limit]:
        digits = width_of(name)
        print(f"{label}: cycle {cycle} {name}: expected {want:0{digits}x}, seen {seen:0{digits}x}")
    if mismatches:
        first = mismatches[0]
        print(f"{label}: {len(mismatches)} mismatches in {len(rows)} cycles, first at cycle {first[0]} "
              f"on {first[1]} (aclk edges on {'odd' if phase else 'even'} clk edges)")
    elif compared == 0:
        print(f"{label}: nothing compared in {len(rows)} cycles (no reset seen)")
    elif not quiet:
        print(f"{label}: {len(rows)} cycles, {compared} output values compared, no mismatch")
    return mismatches, compared


# hand-written cases: "CYCLE name=hex ..." sets a port from that cycle on,
# "name:hex" for that cycle alone; "expect mismatch CYCLE PORT" marks a case
# that must fail there; "end CYCLE" sets the last cycle.
def expand_case(path):
    names = [name for name, _, _ in model.PORTS]
    held = {name: 0 for name in names}
    rows = []
    expect = None
    last = None
    settings = {}
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "expect":
            expect = (int(words[2]), words[3])
            continue
        if words[0] == "end":
            last = int(words[1])
            continue
        cycle = int(words[0])
        for word in words[1:]:
            sticky = "=" in word
            name, value = word.split("=" if sticky else ":", 1)
            if name not in held:
                raise trace_compare.Failure(f"{path}:{number}: unknown port {name}")
            settings.setdefault(cycle, []).append((name, int(value, 16), sticky))
    last = max([last or 0, *settings]) if settings else (last or 0)
    for cycle in range(last + 1):
        row = dict(held)
        for name, value, sticky in settings.get(cycle, []):
            row[name] = value
            if sticky:
                held[name] = value
        for name in names:
            row[name] &= (1 << model.WIDTH[name]) - 1
        rows.append((cycle, [row[name] for name in names]))
    ports = [(name, width) for name, width, _ in model.PORTS]
    return ports, rows, expect


def run_cases(paths, phase):
    failed = 0
    for path in paths:
        ports, rows, expect = expand_case(path)
        mismatches, compared = report(path.name, ports, rows, phase, quiet=expect is not None)
        if expect is None:
            if mismatches or compared == 0:
                failed += 1
            continue
        first = mismatches[0][:2] if mismatches else None
        if first == expect:
            print(f"{path.name}: fails as it must, at cycle {expect[0]} on {expect[1]}")
        else:
            failed += 1
            print(f"{path.name}: must fail at cycle {expect[0]} on {expect[1]}, "
                  + (f"fails at cycle {first[0]} on {first[1]}" if first else "passes"))
    print(f"model_compare: {len(paths) - failed} passed, {failed} failed")
    return 1 if failed else 0


def run_bench(names, phase):
    design = json.loads((ROOT / "design.json").read_text())
    runs = dict(trace_compare.bench_runs(design))
    if names == ["all"]:
        names = list(runs)
    unknown = [name for name in names if name not in runs]
    if unknown:
        print(f"unknown bench runs: {' '.join(unknown)}; the bench has {' '.join(runs)}")
        return 1
    WORK.mkdir(parents=True, exist_ok=True)
    try:
        program = trace_compare.build(ROOT, WORK, WORK / "build.log")
    except trace_compare.Failure as problem:
        print(f"model_compare: {problem}")
        return 1
    failed = 0
    for name in names:
        try:
            text = trace_compare.run(program, ROOT, runs[name], WORK / f"{name.replace('/', '_')}.log")
            ports, rows = trace_compare.parse_trace(text)
            mismatches, compared = report(name, ports, rows, phase)
        except trace_compare.Failure as problem:
            print(f"{name}: {problem}")
            failed += 1
            continue
        if mismatches or compared == 0:
            failed += 1
    print(f"model_compare: {len(names) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(
        description="Compare the outputs in a port trace of hn_wdb with the reference model, cycle by cycle.")
    parser.add_argument("inputs", nargs="*",
                        help="trace files (bench output), hand-written .case files, or a folder of them")
    parser.add_argument("--run", action="append", metavar="NAME",
                        help="build the bench and compare this run (a name such as test=workload, or all)")
    parser.add_argument("--aclk-phase", type=int, choices=(0, 1),
                        help="aclk rises with even (0) or odd (1) clk edges; found from the trace by default")
    parser.add_argument("--limit", type=int, default=10, help="mismatches printed (default 10)")
    args = parser.parse_args()

    if args.run:
        return run_bench(args.run, args.aclk_phase)
    if not args.inputs:
        parser.error("give a trace, a case, a folder of cases or --run")

    paths = []
    for name in args.inputs:
        path = pathlib.Path(name)
        paths += sorted(path.glob("*.case")) if path.is_dir() else [path]
    try:
        if all(path.suffix == ".case" for path in paths):
            return run_cases(paths, args.aclk_phase)
        failed = 0
        for path in paths:
            ports, rows = trace_compare.parse_trace(path.read_text(errors="replace"))
            mismatches, compared = report(path.name, ports, rows, args.aclk_phase, args.limit)
            failed += bool(mismatches) or compared == 0
        return 1 if failed else 0
    except trace_compare.Failure as problem:
        print(f"model_compare: {problem}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
