#!/usr/bin/env bash
# ============================================================================
# counter_tb.sh  Build and run the counter bench of the block
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-$root/rtl}
out=${COUNTER_TB_OUT:-$root/build/checks/counter_tb}
bench=$root/tests/unit/sltx_counter_tb.sv
models="$root/tests/models/ICGx1_ASAP7_75t_L.v $root/tests/models/AO22x2_ASAP7_75t_L.v
        $root/tests/models/INVx1_ASAP7_75t_L.v $root/tests/models/fakeram_256x64.v"

verdict() {
  echo "COUNTER TB $*"
  [[ $1 == PASS ]]
  exit $?
}

for tool in verilator python3 timeout; do
  command -v $tool > /dev/null || verdict FAIL "missing $tool"
done

# RTL files in the order of design.json, taken from the given folder
names=$(python3 -c 'import json, os, sys; print(" ".join(os.path.basename(f) for f in json.load(open(sys.argv[1]))["files"]))' \
        "$root/design.json") || verdict FAIL "cannot read $root/design.json"
files=""
for name in $names; do
  files="$files $rtl/$name"
done
for file in $files $models "$bench"; do
  [[ -f $file ]] || verdict FAIL "missing $file"
done

rm -rf "$out"
mkdir -p "$out"

# Build
start=$SECONDS
timeout 900 verilator --binary --timing --assert -j 4 --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
    --top-module sltx_counter_tb -Mdir "$out/obj" -o sltx_counter_tb $files $models "$bench" \
    > "$out/verilator.log" 2>&1 \
  || verdict FAIL "Verilator build, see $out/verilator.log"
echo "build $((SECONDS - start)) s"

# Runs, zero and random initial values, both at once
seed=7
start=$SECONDS
timeout 120 "$out/obj/sltx_counter_tb" > "$out/zero.log" 2>&1 &
timeout 120 "$out/obj/sltx_counter_tb" +verilator+rand+reset+2 +verilator+seed+$seed > "$out/random.log" 2>&1 &
wait
echo "runs $((SECONDS - start)) s"

failed=""
for name in zero random; do
  log=$out/$name.log
  result=$(grep -E "^BENCH (PASS|FAIL)( |$)" "$log" | tail -1)
  echo "${result:-BENCH FAIL no verdict} ($name initial values)"
  if [[ $result != "BENCH PASS"* ]]; then
    grep -m 5 "^BENCH FAIL \[" "$log"
    failed="$failed $name"
  fi
done

if [[ -n $failed ]]; then
  verdict FAIL "in$failed"
fi
verdict PASS "zero and random initial values (seed $seed)"
