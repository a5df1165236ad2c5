#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp
out=build/core/ooc
mkdir -p $out

units=${*:-tone_buffer correlator canceller coef_ctrl}
sources="rtl/common/mem_dp.sv rtl/common/mem_tdp.sv rtl/core/tone_buffer.sv rtl/core/correlator.sv rtl/core/coef_average.sv rtl/core/canceller.sv rtl/core/coef_ctrl.sv"

for unit in $units; do
  yosys -q -l $out/$unit-yosys.log -p "read_slang $sources --top $unit; synth_ecp5 -nowidelut -top $unit -json $out/$unit.json; tee -o $out/$unit-stat.txt stat"
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq "${FREQ:-67}" \
    --json $out/$unit.json --report $out/$unit-report.json --log $out/$unit-nextpnr.log --seed 1 --quiet
  echo "$unit: $(grep "Max frequency" $out/$unit-nextpnr.log | tail -1 | sed "s/Info: //")"
done
