#!/usr/bin/env bash
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${OUT:-$ROOT/build/sdram/unit}
mkdir -p "$OUT"
cd "$ROOT"

MODEL=tb/models/sdram_model.sv
[[ -f $MODEL ]] || { echo "run.sh: $MODEL missing"; exit 1; }

RTL=(rtl/common/{sync_bits,reset_sync,mem_dp_2clk,async_fifo}.sv rtl/trace/sdram_io.sv rtl/trace/sdram_ctrl.sv)
CELLS=(sim/ecp5/{BB,IDDRX1F,ODDRX1F}.v)
VFLAGS=(--binary --timing --assert -j 8 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style)

# LINT
verilator --lint-only -Wall --timing --timescale 1ps/1ps "${RTL[@]}" "${CELLS[@]}" --top-module sdram_ctrl

# BUILD
build() {
  local name=$1; shift
  verilator "${VFLAGS[@]}" -Mdir "$OUT/obj_$name" --top-module tb_sdram_ctrl "$@" \
    "${RTL[@]}" "${CELLS[@]}" "$MODEL" tb/unit/sdram/tb_sdram_ctrl.sv > "$OUT/build_$name.log" 2>&1 \
    || { tail -20 "$OUT/build_$name.log"; echo "run.sh: build of $name failed"; exit 1; }
}

build main
build out_reg -GFIFO_OUT_REG=1 -GRECORDS=4
build refresh_late -GREFRESH_INTERVAL=1700 -GRECORDS=3
build init_short -GINIT_CYCLES=500 -GRECORDS=3

# RUNS
# A run passes on PASS in its log and no FAIL line. A planted run must fail.
failed=0

run() {
  local name=$1 binary=$2 want=$3; shift 3
  local log=$OUT/$name.log
  timeout 1200 "$OUT/obj_$binary/Vtb_sdram_ctrl" "$@" > "$log" 2>&1 || true
  local passed=0
  if grep -q "^PASS tb_sdram_ctrl" "$log" && ! grep -q "^FAIL" "$log"; then passed=1; fi
  if [[ $want == pass && $passed == 1 ]]; then
    echo "run.sh: $name passed"
  elif [[ $want == fail && $passed == 0 ]] && grep -q "FAIL\|SDRAM ERROR" "$log"; then
    echo "run.sh: $name failed as planted: $(grep -m1 "^FAIL\|SDRAM ERROR" "$log")"
  else
    echo "run.sh: $name wrong outcome, wanted $want"
    tail -5 "$log"
    failed=1
  fi
}

run main         main pass
run out_reg      out_reg pass
run plant_data   main fail +plant=data
run plant_ack    main fail +plant=ack
run plant_rate   main fail +plant=overrate
run plant_refresh refresh_late fail
run plant_init   init_short fail

grep -h "^RATE\|^HIGH WATER" "$OUT/main.log"
exit $failed
