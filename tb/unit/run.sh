#!/usr/bin/env bash
# Runs every unit testbench side by side and fails if any of them fails.
set -uo pipefail
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
cd "$ROOT"
OUT=build/unit
mkdir -p $OUT

units="fft link core denoiser eth_mac eth_host host_regs trace sdram fifo"

declare -A pid
for unit in $units; do
  script=tb/unit/$unit/run.sh
  if [ ! -x $script ]; then
    echo "unit: $script is missing or not executable"
    exit 1
  fi
  $script > $OUT/$unit.log 2>&1 &
  pid[$unit]=$!
done

# board model self test
tb/models/selftest/run.sh > $OUT/models.log 2>&1 &
pid[models]=$!

failed=0
for unit in $units models; do
  if wait ${pid[$unit]}; then
    echo "unit $unit: pass"
  else
    echo "unit $unit: FAIL, see $OUT/$unit.log"
    tail -15 $OUT/$unit.log
    failed=1
  fi
done
exit $failed
