#!/usr/bin/env bash
# Shift simulation of the scan chains of a netlist in Icarus Verilog, with the
# kit's cell models and the project's macro model.
#
#   tests/scan/run.sh [NETLIST] [--out DIR]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

netlist=build/hn_wdb/place/hn_wdb.v
out=build/scripts/scan
while [ $# -gt 0 ]; do
  case "$1" in
    --out) out=$2; shift 2 ;;
    -*) echo "usage: $0 [NETLIST] [--out DIR]"; exit 2 ;;
    *) netlist=$1; shift ;;
  esac
done

verdict() {
  echo "$1"
  exit "$2"
}

models=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
[ -f "$netlist" ] || verdict "SCAN FAIL: no netlist $netlist" 1
[ -d "$models" ] || verdict "SCAN FAIL: the kit's cell models are missing ($models)" 1
command -v iverilog >/dev/null && command -v vvp >/dev/null || verdict "SCAN FAIL: iverilog or vvp not found" 1

rm -rf "$out"
mkdir -p "$out"
python3 tests/scan/trace_chains.py "$netlist" "$out/chains.svh" | tee "$out/trace.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || verdict "SCAN FAIL: the chains cannot be traced in $netlist" 1
python3 scripts/sim_netlist.py "$netlist" "$out" || verdict "SCAN FAIL: no simulation netlist" 1

# the kit's sequential cells carry timing checks that Icarus declines with a "sorry"
if ! iverilog -g2012 -gspecify -s scan_tb -I "$out" -o "$out/sim" tests/scan/scan_tb.sv "$out/netlist.v" \
     sim/fakeregfile_64x64.sv "$models"/asap7sc7p5t_*_RVT_TT_*.v "$models"/empty.v > "$out/build.log" 2>&1; then
  grep -v "sorry: \|Timing checks are not supported" "$out/build.log" | head -20
  verdict "SCAN FAIL: Icarus cannot build the netlist; see $out/build.log" 1
fi

timeout 1800 vvp -n "$out/sim" +sdf="$out/flops.sdf" +scan_shift > "$out/run.log" 2>&1
code=$?
grep -E "^chain |SDF ERROR" "$out/run.log"
line=$(grep -E "^SCAN (PASS|FAIL)" "$out/run.log" | tail -n 1)
[ -n "$line" ] || verdict "SCAN FAIL: the run ended without a verdict (exit $code); see $out/run.log" 1
[ "$code" -eq 0 ] || verdict "$line, but vvp exited with $code" 1
grep -q "SDF ERROR" "$out/run.log" && verdict "SCAN FAIL: the flop delays were not annotated; see $out/run.log" 1
case "$line" in
  "SCAN PASS"*) verdict "$line" 0 ;;
  *) verdict "$line" 1 ;;
esac
