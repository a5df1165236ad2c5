#!/usr/bin/env bash
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${OUT:-$ROOT/build/fifo}
FIFO=${FIFO:-$ROOT/rtl/common/async_fifo.sv}
mkdir -p "$OUT"
cd "$ROOT"

COMMON=(rtl/common/{reset_sync,sync_bits,mem_dp_2clk}.sv)
VFLAGS=(--binary --timing --assert -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style
        -Wno-INITIALDLY -Wno-ZERODLY)

# WIDTH DEPTH OUT_REG of every instance: link_rx bridge, link_tx data and header,
# trace, sdram_ctrl read FIFO, Ethernet receive FIFO
SETS="71,512,0 36,8,1 48,4,1 36,512,0 32,512,1 10,16,0"

# wr_period rd_period in ps: 150 MHz into 50 MHz, and 50 MHz into 125 MHz
RATIOS="6667,20000 20000,8000"

# MUTANT
# Full is taken from the current write pointer instead of the one after this
# clock's write, so it rises one write late.
MUTANT=$OUT/async_fifo_late_full.sv
sed 's/write ? wr_gray_inc == rd_gray_wrapped : wr_gray == rd_gray_wrapped/wr_gray == rd_gray_wrapped/' \
  rtl/common/async_fifo.sv > "$MUTANT"
if cmp -s rtl/common/async_fifo.sv "$MUTANT"; then
  echo "run.sh: FAIL, the late-full mutation did not apply to rtl/common/async_fifo.sv"
  exit 1
fi

# BUILD
build() {
  local name=$1 fifo=$2 set=$3
  local width depth out_reg
  IFS=, read -r width depth out_reg <<< "$set"
  verilator "${VFLAGS[@]}" -Mdir "$OUT/obj_$name" --top-module async_fifo_tb \
    -GWIDTH="$width" -GDEPTH="$depth" -GOUT_REG="$out_reg" \
    "${COMMON[@]}" "$fifo" tb/unit/fifo/async_fifo_tb.sv > "$OUT/build_$name.log" 2>&1
}

declare -A pid
for set in $SETS; do
  name=${set//,/_}
  build "$name" "$FIFO" "$set" &
  pid[$name]=$!
  build "late_$name" "$MUTANT" "$set" &
  pid[late_$name]=$!
done
for name in "${!pid[@]}"; do
  wait "${pid[$name]}" || { tail -20 "$OUT/build_$name.log"; echo "run.sh: build of $name failed"; exit 1; }
done

# RUNS
# A run passes on its pass line and a zero exit. A mutant run must end with an
# error of the full flag, not a crash or a time-out.
failed=0

run() {
  local name=$1 binary=$2 want=$3; shift 3
  local log=$OUT/$name.log rc=0
  timeout 300 "$OUT/obj_$binary/Vasync_fifo_tb" "$@" > "$log" 2>&1 || rc=$?
  if [[ $want == pass ]]; then
    if [[ $rc == 0 ]] && grep -q "^async_fifo_tb: pass" "$log" && ! grep -q "ERROR\|FAIL" "$log"; then
      echo "run.sh: $name passed: $(grep -m1 'fills of' "$log" | sed 's/async_fifo_tb: //')"
    else
      echo "run.sh: $name FAILED (exit $rc)"
      grep -m5 "ERROR\|FAIL" "$log" || tail -5 "$log"
      failed=1
    fi
  else
    if [[ $rc != 0 && $rc != 124 ]] && grep -q "ERROR.*\(wr_full\|stalled\|words held\)" "$log"; then
      echo "run.sh: $name failed as it must: $(grep -m1 'ERROR' "$log" | sed 's/async_fifo_tb: //')"
    else
      echo "run.sh: $name FAIL, the late-full mutant was not caught (exit $rc)"
      tail -5 "$log"
      failed=1
    fi
  fi
}

seed=1
for set in $SETS; do
  name=${set//,/_}
  for ratio in $RATIOS; do
    IFS=, read -r wr rd <<< "$ratio"
    run "${name}_wr${wr}_rd${rd}" "$name" pass +wr_period="$wr" +rd_period="$rd" +seed=$seed
    run "late_${name}_wr${wr}_rd${rd}" "late_$name" fail +wr_period="$wr" +rd_period="$rd" +seed=$seed
    seed=$((seed + 1))
  done
done

if [ "$failed" -ne 0 ]; then
  echo "run.sh: async_fifo unit tests FAILED"
  exit 1
fi
echo "run.sh: async_fifo unit tests passed"
