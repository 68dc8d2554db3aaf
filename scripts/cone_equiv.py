#!/usr/bin/env python3
"""Usage: python3 scripts/cone_equiv.py GOLD.v GATE.v

Proves two cones of ASAP7 cells equivalent, such as
eco/credit_reserve_cone.v and eco/credit_reserve_spare_cone.v: the same
ports in the same order, every output equal for all inputs and register
states, and every register's next state (its D) equal, the registers matched
by instance name. Registers are SDFHx1_ASAP7_75t_L with only D and QN
connected; each is cut into a free input (its QN) and an output (its D).
The combinational cells take their logic from the kit's Liberty files, and
the register model used for the cut is first checked against the kit's
SDFHx1 (QN = ~Q, Q <= SE ? SI : D on the rising clock). Yosys does the
parsing and the proof (a miter and sat). Prints the count of each master
in both files, then a one-line PASS or FAIL.

Exit status: 0 equivalent, 1 not equivalent, 2 the check could not be made
(a missing tool or file, a parse error, an unknown cell, an undecided proof).
"""

import collections
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
COMB_LIBS = ("INVBUF", "SIMPLE", "AO", "OA")
SEQ_LIB = "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"
REGISTER = "SDFHx1_ASAP7_75t_L"
# what every spare group of the base layout holds (its TIELO aside)
SPARE = {REGISTER, "INVx2_ASAP7_75t_L", "BUFx2_ASAP7_75t_L", "NAND2x1_ASAP7_75t_L",
         "NOR2x1_ASAP7_75t_L", "AOI22x1_ASAP7_75t_L", "OAI22x1_ASAP7_75t_L",
         "AOI21x1_ASAP7_75t_L", "OAI21x1_ASAP7_75t_L", "AND2x2_ASAP7_75t_L", "OR2x2_ASAP7_75t_L"}
YOSYS_TIMEOUT = 600

REGISTER_MODEL = """\
module sdfh_model (input CLK, input D, input SE, input SI, output QN);
  reg Q;
  always @(posedge CLK) Q <= SE ? SI : D;
  assign QN = ~Q;
endmodule
"""


class Problem(Exception):
    """the check could not be made"""


def run_yosys(work, name, script):
    path = os.path.join(work, f"{name}.ys")
    with open(path, "w") as handle:
        handle.write(script)
    try:
        done = subprocess.run(["yosys", "-s", path], capture_output=True, text=True,
                              timeout=YOSYS_TIMEOUT, cwd=work)
    except subprocess.TimeoutExpired:
        raise Problem(f"yosys ({name}) ran over {YOSYS_TIMEOUT} s")
    output = done.stdout + done.stderr
    with open(os.path.join(work, f"{name}.log"), "w") as handle:
        handle.write(output)
    return done.returncode, output


def tail(output, lines=15):
    return "\n".join(output.rstrip().splitlines()[-lines:])


def liberty_files():
    files = []
    for kind in COMB_LIBS:
        found = glob.glob(os.path.join(LIB_DIR, f"asap7sc7p5t_{kind}_LVT_SS_nldm_*.lib.gz"))
        if len(found) != 1:
            raise Problem(f"want one {kind} LVT SS Liberty file in {LIB_DIR}, found {len(found)}")
        files.append(found[0])
    seq = os.path.join(LIB_DIR, SEQ_LIB)
    if not os.path.isfile(seq):
        raise Problem(f"no Liberty file {seq}")
    return files, seq


# the kit's SDFHx1 must behave as the model: then a register's next QN is
# ~D whenever SE is low, and the cut at D and QN is sound
def check_register_model(work, seq):
    with open(os.path.join(work, "sdfh_model.v"), "w") as handle:
        handle.write(REGISTER_MODEL)
    code, output = run_yosys(work, "register", "\n".join([
        f"read_liberty -ignore_miss_func {seq}",
        "read_verilog sdfh_model.v",
        "proc",
        f"select -assert-any {REGISTER}/t:$_DFF_P_",
        f"miter -equiv -flatten sdfh_model {REGISTER} sdfh_miter",
        "hierarchy -top sdfh_miter",
        # free start states: the second step depends on the first step's inputs only
        "sat -verify -seq 2 -prove-skip 1 -prove trigger 0 sdfh_miter",
        ""]))
    if code != 0 or "SUCCESS!" not in output:
        raise Problem(f"the register model does not match {REGISTER} in {seq}:\n{tail(output)}")


def parse(work, label, path):
    if not os.path.isfile(path):
        raise Problem(f"no file {path}")
    out = os.path.join(work, f"{label}_read.json")
    code, output = run_yosys(work, f"{label}_read",
                             f"read_verilog -noautowire {os.path.abspath(path)}\nwrite_json {out}\n")
    if code != 0:
        raise Problem(f"yosys cannot read {path}:\n{tail(output)}")
    with open(out) as handle:
        modules = json.load(handle)["modules"]
    if len(modules) != 1:
        raise Problem(f"{path} holds {len(modules)} modules, not one")
    return next(iter(modules.values()))


def port_list(module):
    return [(name, port["direction"], len(port["bits"])) for name, port in module["ports"].items()]


def cut_name(kind, register):
    return f"{kind}__" + re.sub(r"[^A-Za-z0-9_]", "_", register)


# each register becomes an input (its QN) and an output (its D)
def cut_registers(path, module):
    registers = {name: cell for name, cell in module["cells"].items() if cell["type"] == REGISTER}
    for name, cell in registers.items():
        pins = cell["connections"]
        extra = sorted(pin for pin, bits in pins.items() if pin not in ("D", "QN") and bits)
        if extra:
            raise Problem(f"{path}: register {name} has {', '.join(extra)} connected; only D and QN may be")
        for pin in ("D", "QN"):
            if len(pins.get(pin, [])) != 1:
                raise Problem(f"{path}: register {name} has no single net on {pin}")
        if not isinstance(pins["QN"][0], int):
            raise Problem(f"{path}: register {name} has a constant on QN")
        for kind, direction, pin in (("qn", "input", "QN"), ("d", "output", "D")):
            port = cut_name(kind, name)
            if port in module["ports"]:
                raise Problem(f"{path}: port {port} for register {name} exists already")
            module["ports"][port] = {"direction": direction, "bits": pins[pin]}
        del module["cells"][name]
    return sorted(registers)


def read_model(text, register_ports):
    # the values that sat prints for a counterexample, by port of the miter
    values = {}
    for line in text.splitlines():
        match = re.match(r"^\s*\\(in|gold|gate)_(\S+)\s+\S+\s+\S+\s+([01xz]+)\s*$", line)
        if match:
            values[(match.group(1), match.group(2))] = match.group(3)
    inputs = [f"{name}={value}" for (side, name), value in sorted(values.items()) if side == "in"]
    differ = []
    for (side, name), value in sorted(values.items()):
        if side == "gold" and values.get(("gate", name)) != value:
            differ.append(f"next state of {register_ports[name]}" if name in register_ports else name)
    return differ, inputs


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    gold_path, gate_path = sys.argv[1], sys.argv[2]
    if shutil.which("yosys") is None:
        print("cone_equiv: no yosys on PATH")
        print(f"FAIL: {gate_path} against {gold_path}: the check could not be made")
        return 2
    with tempfile.TemporaryDirectory(prefix="cone_equiv_") as work:
        try:
            return check(work, gold_path, gate_path)
        except Problem as problem:
            print(f"cone_equiv: {problem}")
            print(f"FAIL: {gate_path} against {gold_path}: the check could not be made")
            return 2


def check(work, gold_path, gate_path):
    comb, seq = liberty_files()
    check_register_model(work, seq)

    modules = {"gold": parse(work, "gold", gold_path), "gate": parse(work, "gate", gate_path)}
    for label, path in (("gold", gold_path), ("gate", gate_path)):
        counts = collections.Counter(cell["type"] for cell in modules[label]["cells"].values())
        print(f"masters in {path}: {sum(counts.values())} cells")
        for master, count in sorted(counts.items()):
            note = "" if master in SPARE else "  (not a spare-group master)"
            print(f"  {count:4d} {master}{note}")

    gold_ports, gate_ports = port_list(modules["gold"]), port_list(modules["gate"])
    if gold_ports != gate_ports:
        print(f"cone_equiv: the ports differ (name, direction, width, in order):\n"
              f"  {gold_path}: {gold_ports}\n  {gate_path}: {gate_ports}")
        print(f"FAIL: {gate_path} is not equivalent to {gold_path}: ports differ")
        return 1
    registers = {label: cut_registers(path, modules[label])
                 for label, path in (("gold", gold_path), ("gate", gate_path))}
    if registers["gold"] != registers["gate"]:
        print(f"cone_equiv: registers of {gold_path}: {registers['gold']}\n"
              f"cone_equiv: registers of {gate_path}: {registers['gate']}")
        print(f"FAIL: {gate_path} is not equivalent to {gold_path}: the registers differ by name")
        return 1
    register_ports = {cut_name("d", name): name for name in registers["gold"]}
    print(f"registers, matched by name and cut at QN and D: {len(registers['gold'])}")
    for name in registers["gold"]:
        print(f"  {name}")

    for label in ("gold", "gate"):
        with open(os.path.join(work, f"{label}.json"), "w") as handle:
            json.dump({"modules": {label: modules[label]}}, handle)
    script = [f"read_liberty {path}" for path in comb] + [
        "read_json gold.json",
        "read_json gate.json",
        "hierarchy -check",
        "flatten",
        # every cell came from the Liberty with its function: none is left
        "select -assert-none gold/t:*_ASAP7_* gate/t:*_ASAP7_*",
        "check -assert gold gate",
        "miter -equiv -flatten -make_outputs gold gate miter",
        "hierarchy -top miter",
        "sat -verify -prove trigger 0 -show-ports miter",
        ""]
    code, output = run_yosys(work, "prove", "\n".join(script))
    outputs = len([port for port in gold_ports if port[1] == "output"])
    if code == 0 and output.count("no model found: SUCCESS!") == 1:
        print(f"PASS: {gate_path} is equivalent to {gold_path} "
              f"({outputs} outputs and {len(registers['gold'])} register next states)")
        return 0
    if "model found: FAIL!" in output:
        differ, inputs = read_model(output, register_ports)
        if inputs:
            print(f"counterexample: {' '.join(inputs)}")
        print(f"FAIL: {gate_path} is not equivalent to {gold_path}: differs in "
              f"{', '.join(differ) if differ else 'an output'}")
        return 1
    errors = [line for line in output.splitlines() if line.startswith("ERROR:")]
    if errors:
        raise Problem(f"yosys stopped before the proof: {errors[0]}")
    raise Problem(f"the proof did not finish:\n{tail(output)}")


if __name__ == "__main__":
    sys.exit(main())
