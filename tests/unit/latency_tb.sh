#!/usr/bin/env bash
# ============================================================================
# latency_tb.sh  Build and run the latency bench of the block
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-$root/rtl}
out=${LATENCY_TB_OUT:-$root/build/checks/latency_tb}
bench=$root/tests/unit/sltx_latency_tb.sv
models="$root/tests/models/ICGx1_ASAP7_75t_L.v $root/tests/models/AO22x2_ASAP7_75t_L.v
        $root/tests/models/INVx1_ASAP7_75t_L.v $root/tests/models/fakeram_256x64.v"

verdict() {
  echo "LATENCY TB $*"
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
timeout 900 verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module sltx_latency_tb -Mdir "$out/obj" -o sltx_latency_tb $files $models "$bench" \
    > "$out/verilator.log" 2>&1 \
  || verdict FAIL "Verilator build, see $out/verilator.log"

# Runs, three at once
cases="malformed_first two_malformed good_malformed_good"
for name in $cases; do
  timeout 300 "$out/obj/sltx_latency_tb" +case=$name > "$out/$name.log" 2>&1 &
done
wait

failed=""
worst=-1
for name in $cases; do
  log=$out/$name.log
  result=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  figure=$(grep -E "^FIGURE worst_latency_cycles " "$log" | tail -1 | awk '{print $3}')
  echo "${result:-BENCH FAIL no verdict} $name, worst_latency_cycles ${figure:-none}"
  if [[ $result != "BENCH PASS" || -z $figure ]]; then
    grep -m 5 "^BENCH FAIL \[" "$log"
    failed="$failed $name"
  fi
  if [[ -n $figure ]] && (( figure > worst )); then
    worst=$figure
  fi
done

summary="in$failed"
if (( worst >= 0 )); then
  echo "FIGURE worst_latency_cycles $worst"
  summary="$summary, worst_latency_cycles $worst"
fi
if [[ -n $failed ]]; then
  verdict FAIL "$summary"
fi
verdict PASS
