#!/usr/bin/env bash
# Four-state run of hn_wdb under Icarus Verilog: after reset, no valid, ready
# or response field may be X or Z, and no macro may write and read one word at
# one edge. Exits 1 on any unknown value or such an edge, on a build failure
# and on a run without a verdict.
#
#   tests/fourstate/run.sh [--dut MODULE] [--add FILE]... [--out DIR]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

dut=hn_wdb
out=build/tb/fourstate
extra=()
while [ $# -gt 0 ]; do
  case "$1" in
    --dut) dut=$2; shift 2 ;;
    --add) extra+=("$2"); shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "usage: $0 [--dut MODULE] [--add FILE]... [--out DIR]"; exit 2 ;;
  esac
done

verdict() {
  echo "$1"
  exit "$2"
}

kit=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$kit" ] || verdict "FOURSTATE FAIL: the kit's clock-gate model is missing ($kit)" 1
command -v iverilog >/dev/null && command -v vvp >/dev/null || verdict "FOURSTATE FAIL: iverilog or vvp not found" 1
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || verdict "FOURSTATE FAIL: design.json cannot be read" 1

# the macro watch names instances of hn_wdb, so another top goes without it
watch=()
[ "$dut" = hn_wdb ] && watch=(-DCHECK_MACROS)

mkdir -p "$out"
# the kit's sequential cells carry specify blocks that Icarus declines with a "sorry"; they are timing only
if ! iverilog -g2012 -DDUT="$dut" "${watch[@]}" -s fourstate_tb -o "$out/sim" tests/fourstate/fourstate_tb.sv \
     $files "${extra[@]}" sim/fakeregfile_64x64.sv "$kit" > "$out/build.log" 2>&1; then
  grep -v "sorry: ifnone" "$out/build.log" | head -20
  verdict "FOURSTATE FAIL: Icarus cannot build the RTL; see $out/build.log" 1
fi

timeout 300 vvp -n "$out/sim" > "$out/run.log" 2>&1
code=$?
grep -E "^(unknown value|same word)" "$out/run.log"
line=$(grep -E "^FOURSTATE (PASS|FAIL)" "$out/run.log" | tail -n 1)
[ -n "$line" ] || verdict "FOURSTATE FAIL: the run ended without a verdict (exit $code); see $out/run.log" 1
[ "$code" -eq 0 ] || verdict "$line, but vvp exited with $code" 1
case "$line" in
  "FOURSTATE PASS"*) verdict "$line" 0 ;;
  *) verdict "$line" 1 ;;
esac
