#!/usr/bin/env bash
# ============================================================================
# width_tb.sh  Block against the model at other sample widths
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-$root/rtl}
out=${WIDTH_TB_OUT:-$root/build/checks/width_tb}
widths=${WIDTH_TB_WIDTHS:-"17 18 19 20"}
chosen=${WIDTH_TB_CASES:-}
bench=$root/tests/unit/sltx_width_tb.sv
models="$root/tests/models/ICGx1_ASAP7_75t_L.v $root/tests/models/AO22x2_ASAP7_75t_L.v
        $root/tests/models/INVx1_ASAP7_75t_L.v $root/tests/models/fakeram_256x64.v"

verdict() {
  echo "WIDTH TB $*"
  [[ $1 == PASS ]]
  exit $?
}

throttle() {
  while (( $(jobs -rp | wc -l) >= $1 )); do
    wait -n
  done
}

for tool in verilator python3 timeout; do
  command -v $tool > /dev/null || verdict FAIL "missing $tool"
done
python3 -c "import numpy" 2> /dev/null || verdict FAIL "missing numpy"
[[ -n ${widths// /} ]] || verdict FAIL "no widths given"
for width in $widths; do
  [[ $width =~ ^[0-9]+$ ]] && (( width >= 16 && width <= 20 )) || verdict FAIL "width $width outside 16 to 20"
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

# ============================================================================
# Vectors
# ============================================================================

# NumPy's BLAS would start a thread for every core
export OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1 MKL_NUM_THREADS=1

# Release 1.1 cases, and those of ECO 1, which set PSFCH_SHIFT apart from
# OUT_SHIFT
for width in $widths; do
  throttle 4
  timeout 300 python3 "$root/model/gen_cases.py" --width $width --out "$out/cases_$width" \
      > "$out/cases_$width.log" 2>&1 &
  throttle 4
  timeout 300 python3 "$root/model/gen_cases.py" --eco1 --width $width --out "$out/eco_cases_$width" \
      > "$out/eco_cases_$width.log" 2>&1 &
done
wait
for width in $widths; do
  for set in cases eco_cases; do
    grep -q "^total " "$out/${set}_$width.log" || verdict FAIL "vectors at width $width, see $out/${set}_$width.log"
  done
done

# The vectors at 16 must be the locked ones
if [[ " $widths " == *" 16 "* ]]; then
  for file in "$out"/cases_16/*.hex; do
    cmp -s "$file" "$root/tests/cases/$(basename "$file")" \
      || verdict FAIL "vectors at width 16 differ from tests/cases in $(basename "$file")"
  done
  for file in "$out"/eco_cases_16/*.hex; do
    cmp -s "$file" "$root/eco/cases/$(basename "$file")" \
      || verdict FAIL "vectors at width 16 differ from eco/cases in $(basename "$file")"
  done
fi

# ============================================================================
# Builds, two at once with two jobs each
# ============================================================================

build() {
  local width=$1
  local start=$SECONDS
  timeout 900 verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
      -GSAMPLE_WIDTH=$width --top-module sltx_width_tb -Mdir "$out/obj_$width" -o sltx_width_tb \
      $files $models "$bench" > "$out/build_$width.log" 2>&1
  local status=$?
  echo "build width $width: status $status, $((SECONDS - start)) s" >> "$out/build_$width.log"
  return $status
}

for width in $widths; do
  throttle 2
  build $width &
done
wait

for width in $widths; do
  tail -1 "$out/build_$width.log"
  tail -1 "$out/build_$width.log" | grep -q "status 0," && [[ -x $out/obj_$width/sltx_width_tb ]] \
    || verdict FAIL "Verilator build at width $width, see $out/build_$width.log"
done

# ============================================================================
# Runs, four at once, each case with the front end always ready and
# with a seeded random ready
# ============================================================================

runs=""
for width in $widths; do
  for set in cases eco_cases; do
    cases=$(cd "$out/${set}_$width" && ls *.len.hex 2> /dev/null | sed 's/\.len\.hex$//')
    [[ -n $cases ]] || verdict FAIL "no $set at width $width"
    for name in $cases; do
      [[ -z $chosen || " $chosen " == *" $name "* ]] || continue
      runs="$runs $width/$set/$name/always $width/$set/$name/random"
    done
  done
  for name in $chosen; do
    [[ " $runs " == *"/$name/always "* ]] || verdict FAIL "no case $name at width $width"
  done
done

for run in $runs; do
  IFS=/ read -r width set name ready <<< "$run"
  log=$out/run_${width}_${name}_$ready.log
  output=replayed
  [[ $set == eco_cases ]] && output=written
  throttle 4
  ( start=$SECONDS
    timeout 300 "$out/obj_$width/sltx_width_tb" +cases="$out/${set}_$width" +case=$name \
        +ready=$ready +seed=$width +output=$output > "$log" 2>&1
    echo "status $?, $((SECONDS - start)) s" >> "$log" ) &
done
wait

failed=""
for run in $runs; do
  IFS=/ read -r width set name ready <<< "$run"
  log=$out/run_${width}_${name}_$ready.log
  result=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  status=$(tail -1 "$log")
  echo "${result:-BENCH FAIL no verdict for $run}, $status"
  if [[ $result != "BENCH PASS"* || $status != "status 0,"* ]]; then
    grep -m 3 "^ERROR" "$log"
    failed="$failed $width/$name/$ready"
  fi
done

if [[ -n $failed ]]; then
  verdict FAIL "in$failed"
fi
verdict PASS "widths $widths, $(echo $runs | wc -w) runs"
