#!/usr/bin/env bash
set -euo pipefail
seed=${1:-1}
out=build/pnr
mkdir -p $out

# PLACE AND ROUTE
# router1 stays. router2 brings the overuse from about 61,000 wires down to
# 3,000 in twenty minutes and then stalls in the band around the multiplier
# row at Y58, where its iterations grow to minutes and the overuse rises
# again. No router2 run finished on any seed or with either placer.
# A seed that has not routed in three hours fails, so a release always ends.
timeout 3h nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
  --json build/synth/diabase_fdx.json \
  --lpf constraints/diabase_fdx.lpf \
  --pre-place flow/floorplan.py \
  --placer static --router router1 --seed "$seed" \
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
