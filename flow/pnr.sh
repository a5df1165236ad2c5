#!/usr/bin/env bash
set -euo pipefail
seed=${1:-1}
out=build/pnr
mkdir -p $out

# PLACE AND ROUTE
nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
  --json build/synth/diabase_fdx.json \
  --lpf constraints/diabase_fdx.lpf \
  --placer static --seed "$seed" \
  --report $out/report-$seed.json --detailed-timing-report \
  --placed-svg $out/placed-$seed.svg \
  --textcfg $out/diabase_fdx-$seed.config --write $out/routed-$seed.json \
  --log $out/nextpnr-$seed.log

# BITSTREAM
ecppack --compress $out/diabase_fdx-$seed.config $out/diabase_fdx-$seed.bit

# CLOCKS, CROSSINGS AND HOLD
python3 tools/timing_summary.py --report $out/report-$seed.json --log $out/nextpnr-$seed.log | tee $out/summary-$seed.txt

# RESOURCES AND PLACEMENT BY UNIT
python3 tools/floorplan.py $out/routed-$seed.json > $out/floorplan-$seed.md
