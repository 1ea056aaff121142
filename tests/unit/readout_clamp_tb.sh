#!/usr/bin/env bash
# ============================================================================
# readout_clamp_tb.sh  Build and run the readout clamp bench
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-${READOUT_TB_RTL:-$root/rtl}}
out=${READOUT_TB_OUT:-$root/build/checks/readout_tb}
bench=$root/tests/unit/sltx_readout_clamp_tb.sv

verdict() {
  echo "READOUT TB $*"
  [[ $1 == PASS ]]
  exit $?
}

for file in "$rtl/sltx_pkg.sv" "$rtl/sltx_readout.sv" "$bench"; do
  [[ -f $file ]] || verdict FAIL "missing $file"
done
for tool in verilator iverilog vvp; do
  command -v $tool > /dev/null || verdict FAIL "missing $tool"
done

rm -rf "$out"
mkdir -p "$out"
files="$rtl/sltx_pkg.sv $rtl/sltx_readout.sv $bench"

# Builds
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module readout_tb -Mdir "$out/obj" -o readout_tb $files > "$out/verilator.log" 2>&1 \
  || verdict FAIL "Verilator build, see $out/verilator.log"
iverilog -g2012 -gno-assertions -s readout_tb -o "$out/readout_tb.vvp" $files > "$out/iverilog.log" 2>&1 \
  || verdict FAIL "Icarus build, see $out/iverilog.log"

# Runs
failed=""

run() {
  local name=$1
  shift
  local log=$out/$name.log
  timeout 600 "$@" > "$log" 2>&1
  local result
  result=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  echo "${result:-BENCH FAIL no verdict} $name"
  if [[ $result != "BENCH PASS" ]]; then
    grep -m 5 "^BENCH FAIL \[" "$log"
    failed="$failed $name"
  fi
}

run seed1        "$out/obj/readout_tb" +seed=1
run seed2        "$out/obj/readout_tb" +seed=2
run seed3_gated  "$out/obj/readout_tb" +seed=3 +gated
run icarus_seed4 vvp -n "$out/readout_tb.vvp" +seed=4 +random_slots=4

if [[ -n $failed ]]; then
  verdict FAIL "in$failed"
fi
verdict PASS
