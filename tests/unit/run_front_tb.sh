#!/usr/bin/env bash
# ============================================================================
# run_front_tb.sh  Build and run the front-end unit bench on every case
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/front/sim
mkdir -p "$out"

rtl="sltx_pkg sltx_front_pkg sltx_skid_buffer sltx_entry_store sltx_bit_framer sltx_intake
     sltx_gold_sequence sltx_psfch_sequence sltx_modulator sltx_bit_window sltx_mapper"
files=""
for module in $rtl; do
    files="$files $root/rtl/$module.sv"
done
files="$files $root/tests/unit/sltx_front_tb.sv"

python3 "$root/model/gen_front_tables.py" --out "$out/sltx_front_pkg.sv"
cmp -s "$out/sltx_front_pkg.sv" "$root/rtl/sltx_front_pkg.sv" || { echo "FAIL rtl/sltx_front_pkg.sv is stale"; exit 1; }

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module sltx_front_tb -Mdir "$out/obj" -o front_tb $files > "$out/verilator.log" 2>&1
iverilog -g2012 -gsupported-assertions -o "$out/front_tb.vvp" $files 2> "$out/iverilog.log"

cases=${CASES:-"small qam errors twoslots workload fullscale random:1:12:errors random:2:12 random:3:20:errors"}
status=0

run() {
    local name=$1 tag=$2 log=$out/$1$2.log
    shift 2
    "$@" +vectors="$out/$name" > "$log" 2>&1 || true
    local result
    result=$(grep -E "^(PASS|FAIL)" "$log" | tail -1)
    echo "${result:-FAIL $name: no verdict} $tag"
    [[ $result == PASS* ]] || status=1
}

for source in $cases; do
    name=${source//:/_}
    python3 "$root/tests/unit/front_vectors.py" "$source" --out "$out/$name" > /dev/null
    run "$name" ""                "$out/obj/front_tb" +gap=3
    run "$name" "+bits_after_desc" "$out/obj/front_tb" +gap=3 +bits_after_desc
done

# Full rate, for the mapping time of a full carrier
run workload "+gap=0" "$out/obj/front_tb" +gap=0
grep FIGURE "$out/workload+gap=0.log"

# Core reset in mid-traffic
for cycle in 50 777 2500 4444; do
    run errors "+reset_at=$cycle" "$out/obj/front_tb" +gap=2 +reset_at=$cycle
done

# Four-state runs
run small "+icarus" vvp -n "$out/front_tb.vvp" +gap=2
run errors "+icarus+reset" vvp -n "$out/front_tb.vvp" +gap=1 +reset_at=777
exit $status
