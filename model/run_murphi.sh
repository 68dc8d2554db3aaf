#!/usr/bin/env bash
# Checks both Murphi models and the turn run of the cycle model, then each
# planted fault, which must be found.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/model/murphi
threads=${THREADS:-4}
limit=300

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "run_murphi: $tool is missing"
    exit 1
  fi
done
mkdir -p "$out"

# runs that change constants of their model: the turn run checks the wait
# bound with requests that stay valid, at one line to keep within the limit
declare -A source=([messages]=messages [cycles]=cycles [turns]=cycles)
declare -A constants=([turns]="LINES=1 WAITING=1")

# run, deadlock mode, fault number (0 for none), words the error must contain
checks=(
  "messages stuck 0 -"
  "cycles stuttering 0 -"
  "turns stuttering 0 -"
  "messages stuck 1 line order"
  "messages stuck 2 no flit without a credit"
  "cycles stuttering 1 deadlock"
  "cycles stuttering 2 line order"
)

failed=0
for check in "${checks[@]}"; do
  read -r model mode fault expect <<<"$check"
  name=$model
  [ "$fault" = 0 ] || name=$model-fault$fault
  cp "model/murphi/${source[$model]}.m" "$out/$name.m"
  missing=
  for setting in ${constants[$model]:-} FAULT=$fault; do
    sed -i "s/^  ${setting%=*}: [0-9]*;/  ${setting%=*}: ${setting#*=};/" "$out/$name.m"
    grep -q "^  ${setting%=*}: ${setting#*=};" "$out/$name.m" || missing=$setting
  done
  if [ -n "$missing" ]; then
    echo "$name: cannot set $missing"
    failed=1
    continue
  fi

  if ! rumur --quiet --colour off --threads "$threads" --deadlock-detection "$mode" \
      --output "$out/$name.c" "$out/$name.m" >"$out/$name.rumur.log" 2>&1; then
    echo "$name: rumur failed, see $out/$name.rumur.log"
    failed=1
    continue
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >"$out/$name.cc.log" 2>&1; then
    echo "$name: cc failed, see $out/$name.cc.log"
    failed=1
    continue
  fi

  start=$SECONDS
  timeout "$limit" "$out/$name" >"$out/$name.log" 2>&1 </dev/null
  status=$?
  seconds=$((SECONDS - start))
  states=$(grep -oE '[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -n 1)
  found=$(grep -E 'Assertion failed|failed$|deadlock' "$out/$name.log" | head -n 1 | sed 's/^[[:space:]]*//')

  if [ "$status" = 124 ]; then
    echo "$name: no verdict within $limit s"
    failed=1
  elif [ "$fault" = 0 ]; then
    if [ "$status" = 0 ] && grep -q 'No error found' "$out/$name.log"; then
      echo "$name: no error, $states in $seconds s"
    else
      echo "$name: ${found:-exit status $status}, see $out/$name.log"
      failed=1
    fi
  elif [ "$status" != 0 ] && [[ "$found" == *"$expect"* ]]; then
    echo "$name: found as planted ($found) in $seconds s"
  else
    echo "$name: planted fault not found as '$expect' (${found:-exit status $status}), see $out/$name.log"
    failed=1
  fi
done

if [ "$failed" != 0 ]; then
  echo "run_murphi: FAIL"
  exit 1
fi
echo "run_murphi: PASS"
