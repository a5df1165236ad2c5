#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp
out=build/trace/ooc
mkdir -p $out

sources="rtl/common/sync_bits.sv rtl/trace/trace_capture.sv"

yosys -q -l $out/trace_capture-yosys.log \
  -p "read_slang $sources --top trace_capture; synth_ecp5 -nowidelut -top trace_capture -json $out/trace_capture.json; tee -o $out/trace_capture-stat.txt stat"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq "${FREQ:-67}" \
  --json $out/trace_capture.json --report $out/trace_capture-report.json \
  --log $out/trace_capture-nextpnr.log --seed "${SEED:-1}" --quiet
echo "trace_capture: $(grep "Max frequency" $out/trace_capture-nextpnr.log | tail -1 | sed "s/Info: //")"
