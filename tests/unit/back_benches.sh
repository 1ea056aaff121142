#!/bin/bash
# ============================================================================
# back_benches.sh  Unit and smoke benches of the grid, readout and registers
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/back/benches
mkdir -p $out
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
models="tests/models/ICGx1_ASAP7_75t_L.v tests/models/AO22x2_ASAP7_75t_L.v tests/models/INVx1_ASAP7_75t_L.v tests/models/fakeram_256x64.v"
verilate="verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style"
failed=0

check() {
  if grep -q "BENCH FAIL" $1 || ! grep -q "BENCH PASS" $1; then
    echo "FAIL $1"
    failed=1
  else
    echo "pass $1"
  fi
}

# Grid control, banks and readout
$verilate --top-module sltx_grid_tb -Mdir $out/grid $files $models tests/unit/sltx_grid_tb.sv > $out/grid_build.log 2>&1
for args in "+seed=1" "+seed=2 +ready=70" "+seed=3 +ready=30" "+seed=13 +ready=60"; do
  log=$out/grid_${args//[ +=]/_}.log
  $out/grid/Vsltx_grid_tb $args > $log 2>&1
  check $log
done

# APB registers and crossings, in Verilator and Icarus
$verilate --top-module sltx_apb_regs_tb -Mdir $out/apb $files $models tests/unit/sltx_apb_regs_tb.sv > $out/apb_build.log 2>&1
$out/apb/Vsltx_apb_regs_tb > $out/apb.log 2>&1
check $out/apb.log
iverilog -g2012 -gno-assertions -s sltx_apb_regs_tb -o $out/apb.vvp $files $models tests/unit/sltx_apb_regs_tb.sv > $out/apb_icarus_build.log 2>&1
vvp -n $out/apb.vvp > $out/apb_icarus.log 2>&1
check $out/apb_icarus.log

# Whole block, in Verilator and in four-state Icarus
$verilate --top-module sltx_smoke_tb -Mdir $out/smoke $files $models tests/unit/sltx_smoke_tb.sv > $out/smoke_build.log 2>&1
$out/smoke/Vsltx_smoke_tb > $out/smoke.log 2>&1
check $out/smoke.log
$out/smoke/Vsltx_smoke_tb +core_reset > $out/smoke_reset.log 2>&1
check $out/smoke_reset.log
iverilog -g2012 -gno-assertions -s sltx_smoke_tb -o $out/smoke.vvp $files $models tests/unit/sltx_smoke_tb.sv > $out/smoke_icarus_build.log 2>&1
vvp -n $out/smoke.vvp > $out/smoke_icarus.log 2>&1
check $out/smoke_icarus.log
vvp -n $out/smoke.vvp +core_reset > $out/smoke_icarus_reset.log 2>&1
check $out/smoke_icarus_reset.log

exit $failed
