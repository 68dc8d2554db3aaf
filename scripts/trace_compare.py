#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import pathlib
import shutil
import subprocess
import sys
import tarfile
import io

ROOT = pathlib.Path(__file__).resolve().parent.parent
WORK = ROOT / "build" / "model" / "trace"
PERIOD_NS = "1.111"
JOBS = 4
RUN_SECONDS = 600
CLOCK_GATE_MODEL = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"


class Failure(Exception):
    pass


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def bench_runs(design):
    return [(run_name(plusargs), plusargs) for plusargs in design["bench"]["plusargs"]]


def parse_trace(text):
    ports = None
    rows = []
    for line in text.splitlines():
        if line.startswith("TRACE_PORTS "):
            if ports is not None:
                raise Failure("TRACE_PORTS printed twice")
            ports = []
            for word in line.split()[1:]:
                name, width = word.rsplit(":", 1)
                ports.append((name, int(width)))
        elif line.startswith("TRACE "):
            if ports is None:
                raise Failure("TRACE line before TRACE_PORTS")
            words = line.split()
            if len(words) != len(ports) + 2:
                raise Failure(f"TRACE {words[1]} has {len(words) - 2} values for {len(ports)} ports")
            values = []
            for (name, width), digits in zip(ports, words[2:]):
                if len(digits) != (width + 3) // 4 or any(c not in "0123456789abcdef" for c in digits):
                    raise Failure(f"TRACE {words[1]}: {name} is '{digits}', not {(width + 3) // 4} hex digits")
                values.append(int(digits, 16))
            rows.append((int(words[1]), values))
    if ports is None:
        raise Failure("no TRACE_PORTS line")
    for expected, (cycle, _) in enumerate(rows):
        if cycle != expected:
            raise Failure(f"TRACE rows skip from cycle {expected - 1} to {cycle}")
    return ports, rows


# a git revision's files, unpacked from an archive
def export_revision(revision, folder):
    sha = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--verify", f"{revision}^{{commit}}"],
                         capture_output=True, text=True)
    if sha.returncode:
        raise Failure(f"{revision} is neither a directory nor a git revision")
    archive = subprocess.run(["git", "-C", str(ROOT), "archive", "--format=tar", sha.stdout.strip()],
                             capture_output=True)
    if archive.returncode:
        raise Failure(f"git archive {revision} failed: {archive.stderr.decode()[:300]}")
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    with tarfile.open(fileobj=io.BytesIO(archive.stdout)) as tar:
        tar.extractall(folder)
    return folder


def source_tree(revision, folder):
    path = pathlib.Path(revision)
    if path.is_dir():
        return path.resolve()
    return export_revision(revision, folder / "src")


def build(source, folder, log):
    design_file = source / "design.json"
    if not design_file.is_file():
        raise Failure(f"{design_file} is missing")
    design = json.loads(design_file.read_text())
    bench = design["bench"]
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise Failure("FLOW_HOME is not set, so the clock-gate cell model cannot be found")
    cell_model = pathlib.Path(flow_home) / CLOCK_GATE_MODEL
    files = [*design["files"], "sim/fakeregfile_64x64.sv", *bench["files"]]
    missing = [name for name in files if not (source / name).is_file()]
    if not cell_model.is_file():
        missing.append(str(cell_model))
    if missing:
        raise Failure(f"missing sources: {' '.join(missing)}")
    include = dict.fromkeys([*bench.get("inc", []), *design.get("inc", []),
                             *(str(pathlib.Path(name).parent) for name in design["files"]), "."])
    defines = [*design.get("defines", []), *bench.get("defines", [])]
    obj = folder / "obj"
    argv = ["verilator", "--binary", "--timing", "-j", str(JOBS),
            "--timescale", bench.get("timescale", "1ns/1ps"),
            "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "-DUNIT_DELAY=",
            "--top-module", bench["top"], "-o", "bench", "--Mdir", str(obj),
            *(f"-D{define}" for define in defines), *(f"-I{path}" for path in include),
            *files, str(cell_model)]
    # a build of the same sources with the same command is reused
    digest = hashlib.sha256(" ".join(argv).encode())
    headers = [path for folder_name in include for path in sorted((source / folder_name).glob("*"))
               if path.suffix in (".sv", ".svh", ".v", ".vh")]
    for path in [*(source / name for name in files), cell_model, *headers]:
        digest.update(path.read_bytes())
    stamp = folder / "sources.sha256"
    if (obj / "bench").is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        return obj / "bench"
    if obj.exists():
        shutil.rmtree(obj)
    stamp.unlink(missing_ok=True)
    with open(log, "w") as handle:
        done = subprocess.run(argv, cwd=source, stdout=handle, stderr=subprocess.STDOUT)
    if done.returncode:
        first = next((line for line in log.read_text(errors="replace").splitlines()
                      if line.startswith("%Error")), "see the log")
        raise Failure(f"build failed: {first[:300]} ({log})")
    stamp.write_text(digest.hexdigest())
    return obj / "bench"


# one bench run with +trace from the tree's root; gives its standard output
def run(program, source, plusargs, log):
    argv = [str(program), *plusargs.split(), "+trace", f"+period_ns={PERIOD_NS}"]
    try:
        done = subprocess.run(argv, cwd=source, capture_output=True, text=True, errors="replace",
                              timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        raise Failure(f"no end after {RUN_SECONDS} s")
    log.write_text(done.stdout + done.stderr)
    if done.returncode:
        raise Failure(f"exit code {done.returncode} ({log})")
    return done.stdout


def verdict(text):
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    return "BENCH PASS" if lines and lines[-1].strip() == "BENCH PASS" else "no BENCH PASS"


# every difference: ports on one side only, and for each common port the
# cycles in which it differs
def differences(first, second):
    (ports_a, rows_a), (ports_b, rows_b) = first, second
    found = []
    names_a = [name for name, _ in ports_a]
    names_b = [name for name, _ in ports_b]
    for name in names_a:
        if name not in names_b:
            found.append(f"{name} only in the first")
    for name in names_b:
        if name not in names_a:
            found.append(f"{name} only in the second")
    widths_a = dict(ports_a)
    widths_b = dict(ports_b)
    common = [name for name in names_a if name in widths_b]
    for name in common:
        if widths_a[name] != widths_b[name]:
            found.append(f"{name} is {widths_a[name]} bits against {widths_b[name]}")
    common = [name for name in common if widths_a[name] == widths_b[name]]
    index_a = {name: names_a.index(name) for name in common}
    index_b = {name: names_b.index(name) for name in common}
    cycles = {name: [] for name in common}
    for (cycle, values_a), (_, values_b) in zip(rows_a, rows_b):
        for name in common:
            if values_a[index_a[name]] != values_b[index_b[name]]:
                cycles[name].append(cycle)
    for name in common:
        if cycles[name]:
            found.append(f"{name} differs in {len(cycles[name])} cycles, "
                         f"from {cycles[name][0]} to {cycles[name][-1]}")
    if len(rows_a) != len(rows_b):
        found.append(f"{len(rows_a)} cycles against {len(rows_b)}")
    return found


def main():
    parser = argparse.ArgumentParser(
        description="Run every bench run on two RTL revisions and compare their port traces cycle for cycle.")
    parser.add_argument("first", nargs="?", default="HEAD", help="git revision or directory (default HEAD)")
    parser.add_argument("second", nargs="?", default=str(ROOT), help="git revision or directory (default the working tree)")
    parser.add_argument("--out", default=str(WORK), help="work folder (default build/model/trace)")
    args = parser.parse_args()

    work = pathlib.Path(args.out).resolve()
    work.mkdir(parents=True, exist_ok=True)
    sides = []
    for label, revision in (("a", args.first), ("b", args.second)):
        folder = work / label
        folder.mkdir(parents=True, exist_ok=True)
        try:
            source = source_tree(revision, folder)
            program = build(source, folder, folder / "build.log")
        except Failure as problem:
            print(f"{revision}: {problem}")
            return 1
        sides.append((revision, source, program, folder))
        print(f"built {revision}")

    design = json.loads((sides[0][1] / "design.json").read_text())
    failed = 0
    for name, plusargs in bench_runs(design):
        traces = []
        for revision, source, program, folder in sides:
            log = folder / f"{name.replace('/', '_')}.log"
            try:
                text = run(program, source, plusargs, log)
                traces.append(parse_trace(text))
                status = verdict(text)
            except Failure as problem:
                print(f"{name}: {revision}: {problem}")
                failed += 1
                break
            if status != "BENCH PASS":
                print(f"{name}: {revision}: {status}")
        if len(traces) < 2:
            continue
        found = differences(*traces)
        if found:
            failed += 1
            print(f"{name}: differs")
            for line in found:
                print(f"  {line}")
        else:
            print(f"{name}: identical, {len(traces[0][1])} cycles")
    print(f"trace_compare: {args.first} against {args.second}: "
          + ("identical" if not failed else f"{failed} runs differ or failed"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
