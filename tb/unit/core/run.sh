#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../../.."
export PYTHONPATH=$PWD
export TMPDIR=/tmp
out=build/core/sim
vectors=build/core/vec
mkdir -p $out $vectors

iverilog -V 2>/dev/null | head -1 | grep -q "version 13\." || { echo "Icarus 13 is not the iverilog on the PATH"; exit 1; }
command -v yosys > /dev/null || { echo "yosys is not on the PATH"; exit 1; }

units="rtl/common/reset_copy.sv rtl/core/tone_buffer.sv rtl/core/correlator.sv rtl/common/mem_tdp.sv rtl/core/coef_average.sv rtl/core/canceller.sv rtl/core/coef_ctrl.sv"
standins="tb/unit/core/fft_rx_standin.sv tb/unit/core/denoiser_standin.sv"
real="rtl/common/clock_gate.sv rtl/core/denoiser.sv rtl/fft/fft_sdf.sv rtl/fft/fft_rx.sv"
averaging="rtl/common/mem_tdp.sv rtl/core/coef_average.sv rtl/core/canceller.sv"
failed=0

# LINT
for top in tone_buffer correlator mem_tdp coef_average canceller coef_ctrl; do
  verilator --lint-only -Wall rtl/common/mem_dp.sv $units --top-module $top
done
verilator --lint-only -Wall rtl/common/mem_dp.sv $units rtl/core/fdx_core.sv $standins --top-module fdx_core
verilator --lint-only -Wall rtl/common/mem_dp.sv rtl/common/mem_rom.sv $units rtl/core/fdx_core.sv $real \
  --top-module fdx_core

# VECTORS
python3 -m model.vectors --unit correlator --out $vectors/correlator --seed 1
python3 -m model.vectors --unit canceller --out $vectors/canceller --seed 1

# CHECKS
# Each test runs once as it is and once with one wrong expectation, which
# must fail. With a pattern, the failure must come from that group.
# A simulation that runs past LIMIT seconds fails, so a design that hangs a
# testbench is reported instead of stalling the run. Once a check has failed
# the wrong-expectation runs are skipped, because each could hang as well.
LIMIT=${SIM_LIMIT:-300}

run() {
  local name=$1; shift
  if timeout $LIMIT "$@" > $out/$name.log 2>&1; then
    grep -E "PASSED|checked|symbols|version|latency|swap|runs|store|collisions|^scenario" $out/$name.log || true
  else
    echo "FAIL $name (log $out/$name.log)"; grep -E "ERROR|FAIL|^\[|^model|^scenario" $out/$name.log | head -30 || true
    failed=1
  fi
}

must_fail() {
  local name=$1 pattern=$2; shift 2
  if [ $failed = 1 ]; then
    echo "$name not run with a wrong expectation, an earlier check failed"; return
  fi
  if timeout $LIMIT "$@" > $out/$name-break.log 2>&1; then
    echo "FAIL $name passed with a wrong expectation"; failed=1
  elif [ -n "$pattern" ] && ! grep -q -- "$pattern" $out/$name-break.log; then
    echo "FAIL $name failed for another reason with a wrong expectation (log $out/$name-break.log)"; failed=1
  else
    echo "$name fails on a wrong expectation, as it must"
  fi
}

# FOUR-STATE RUNS
# Icarus runs beside the Verilator builds. It cannot read canceller.sv, so
# the synthesis front end elaborates the canceller for it first.
fourstate() {
  iverilog -g2012 -o $out/coef_average_tb.vvp -s coef_average_tb rtl/core/coef_average.sv \
    tb/unit/core/coef_average_tb.sv
  iverilog -g2012 -o $out/mem_tdp_tb.vvp -s mem_tdp_tb rtl/common/mem_tdp.sv tb/unit/core/mem_tdp_tb.sv
  yosys -q -l $out/canceller_elaborate.log -p "
      read_slang $averaging --top canceller --keep-hierarchy
      hierarchy -top canceller
      bwmuxmap
      write_verilog -noattr $out/canceller_elaborated.v"
  python3 tb/fourstate/x_select.py $out/canceller_elaborated.v $out/canceller_x.v
  iverilog -g2012 -o $out/canceller_avg_tb.vvp -s canceller_avg_tb $out/canceller_x.v \
    tb/unit/core/canceller_avg_tb.sv

  failed=0
  run coef_average-fourstate vvp -n $out/coef_average_tb.vvp
  must_fail coef_average-fourstate "ERROR \[fourstate\]" vvp -n $out/coef_average_tb.vvp +break=fourstate
  run mem_tdp vvp -n $out/mem_tdp_tb.vvp
  for group in data collision; do
    must_fail mem_tdp-$group "ERROR \[$group\]" vvp -n $out/mem_tdp_tb.vvp +break=$group
  done
  run canceller_avg-fourstate vvp -n $out/canceller_avg_tb.vvp +stride=4
  must_fail canceller_avg-fourstate "ERROR \[collision\]" vvp -n $out/canceller_avg_tb.vvp +stride=4 +break=collision
  return $failed
}

fourstate > $out/fourstate.log 2>&1 &
fourstate_job=$!

# BUILD
build() {
  local name=$1 top=$2; shift 2
  verilator --binary --timing -j 0 -Wno-fatal -Wno-WIDTH --top-module $top -o $top \
    --Mdir $out/obj_$name "$@" > $out/build_$name.log 2>&1 || { cat $out/build_$name.log; exit 1; }
}

builds=()
build correlator_tb correlator_tb rtl/common/mem_dp.sv rtl/core/correlator.sv tb/unit/core/correlator_tb.sv &
builds+=($!)
build canceller_tb canceller_tb rtl/common/mem_dp.sv $averaging tb/unit/core/canceller_tb.sv &
builds+=($!)
build canceller_avg_tb canceller_avg_tb $averaging tb/unit/core/canceller_avg_tb.sv &
builds+=($!)
build coef_average_tb coef_average_tb rtl/core/coef_average.sv tb/unit/core/coef_average_tb.sv &
builds+=($!)
build coef_ctrl_tb coef_ctrl_tb rtl/core/coef_ctrl.sv tb/unit/core/coef_ctrl_tb.sv &
builds+=($!)
build fdx_core_standin fdx_core_tb rtl/common/mem_dp.sv $units rtl/core/fdx_core.sv $standins \
  tb/unit/core/fdx_core_tb.sv &
builds+=($!)
build fdx_core_real fdx_core_tb rtl/common/mem_dp.sv rtl/common/mem_rom.sv $units rtl/core/fdx_core.sv \
  $real tb/unit/core/fdx_core_tb.sv &
builds+=($!)

# Channel-change tests, and coef_ctrl with READY set straight from set_stored,
# a clock before the registered decision, which the gap swap case must catch.
change=build/core/change
mkdir -p $change
build_change() {
  local name=$1 top=$2; shift 2
  verilator --binary --timing -j 0 -Wno-fatal -Wno-WIDTH --top-module $top -o $top \
    --Mdir $change/obj_$name "$@" > $change/build_$name.log 2>&1 || { cat $change/build_$name.log; exit 1; }
}

[ "$(grep -cF 'if (set_decided && writing)' rtl/core/coef_ctrl.sv)" = 1 ] \
  || { echo "FAIL the READY condition of coef_ctrl.sv is not there once, so the early READY copy cannot be made"; exit 1; }
sed 's/if (set_decided && writing)/if (set_stored \&\& writing)/' rtl/core/coef_ctrl.sv > $change/coef_ctrl_early_ready.sv

build_change canceller canceller_change_tb $averaging tb/unit/core/canceller_change_tb.sv &
builds+=($!)
build_change coef_ctrl coef_ctrl_change_tb rtl/core/coef_ctrl.sv tb/unit/core/coef_ctrl_change_tb.sv &
builds+=($!)
build_change early_ready coef_ctrl_change_tb $change/coef_ctrl_early_ready.sv tb/unit/core/coef_ctrl_change_tb.sv &
builds+=($!)

for job in "${builds[@]}"; do
  wait $job || { echo "FAIL a Verilator build"; kill $fourstate_job 2>/dev/null; exit 1; }
done

# RUNS
run correlator $out/obj_correlator_tb/correlator_tb +vectors=$vectors/correlator
must_fail correlator "" $out/obj_correlator_tb/correlator_tb +vectors=$vectors/correlator +break
run canceller $out/obj_canceller_tb/canceller_tb +vectors=$vectors/canceller
must_fail canceller "" $out/obj_canceller_tb/canceller_tb +vectors=$vectors/canceller +break

run coef_ctrl $out/obj_coef_ctrl_tb/coef_ctrl_tb
for group in training sequence restarts swapclock clear saturation corereset hold silence registers storebusy; do
  must_fail coef_ctrl-$group "^\[$group\]" $out/obj_coef_ctrl_tb/coef_ctrl_tb +break=$group
done
must_fail coef_ctrl-model "^model:" $out/obj_coef_ctrl_tb/coef_ctrl_tb +break=model
must_fail coef_ctrl-silencemodel "^model:" $out/obj_coef_ctrl_tb/coef_ctrl_tb +break=silencemodel

# The averaging stage, and its words against the model.
run coef_average $out/obj_coef_average_tb/coef_average_tb +dump=$out/coef_average_words.txt
run coef_average-model python3 tb/unit/core/average_check.py $out/coef_average_words.txt
must_fail coef_average-model "differ" python3 tb/unit/core/average_check.py $out/coef_average_words.txt --break
for group in extremes ties random passthrough bounds; do
  must_fail coef_average-$group "ERROR \[$group\]" $out/obj_coef_average_tb/coef_average_tb +break=$group
done

run canceller_avg $out/obj_canceller_avg_tb/canceller_avg_tb
for group in passthrough average timing collision; do
  must_fail canceller_avg-$group "ERROR \[$group\]" $out/obj_canceller_avg_tb/canceller_avg_tb +break=$group
done

# Channel-change sums of the canceller and the decision of coef_ctrl.
run canceller_change $change/obj_canceller/canceller_change_tb
for group in sums busy zero clear reset; do
  must_fail canceller_change-$group "ERROR \[$group\]" $change/obj_canceller/canceller_change_tb +break=$group
done
must_fail canceller_change-late "ERROR \[busy\]" $change/obj_canceller/canceller_change_tb +late=1

run coef_ctrl_change $change/obj_coef_ctrl/coef_ctrl_change_tb
for group in decision sequence gapswap clear saturation held resetcut; do
  must_fail coef_ctrl_change-$group "^\[$group\]" $change/obj_coef_ctrl/coef_ctrl_change_tb +break=$group
done
must_fail coef_ctrl_change-rule "^\[decision\]" $change/obj_coef_ctrl/coef_ctrl_change_tb +break=rule
must_fail coef_ctrl_change-early-ready "^\[gapswap\]" $change/obj_early_ready/coef_ctrl_change_tb +only=gapswap

# The core with the stand-in FFT and denoiser, with the real ones, and with
# the real ones and a core reset in symbol 28.
for variant in standin real reset; do
  units_used=$variant; reset_args=(); sim_args=()
  if [ $variant = reset ]; then
    units_used=real; reset_args=(--reset-symbol 28); sim_args=(+reset_symbol=28)
  fi
  case=$vectors/core_$variant
  python3 tb/unit/core/core_case.py write --units $units_used --dir $case
  if timeout $LIMIT $out/obj_fdx_core_$units_used/fdx_core_tb +case=$case "${sim_args[@]}" > $out/fdx_core_$variant.log 2>&1 \
     && python3 tb/unit/core/core_case.py check --units $units_used --dir $case "${reset_args[@]}" \
        > $out/fdx_core_$variant-check.log 2>&1; then
    grep "core check:" $out/fdx_core_$variant-check.log
  else
    echo "FAIL fdx_core, $variant (logs $out/fdx_core_$variant.log, $out/fdx_core_$variant-check.log)"
    tail -20 $out/fdx_core_$variant-check.log || true; failed=1
  fi
  must_fail fdx_core-$variant "tones differ" \
    python3 tb/unit/core/core_case.py check --units $units_used --dir $case "${reset_args[@]}" --break tone
done
must_fail fdx_core-counts "AVG_SHIFT and restart flags" \
  python3 tb/unit/core/core_case.py check --units standin --dir $vectors/core_standin --break counts
must_fail fdx_core-resetread "end of the core reset" \
  python3 tb/unit/core/core_case.py check --units real --dir $vectors/core_reset --reset-symbol 28 --break probe

if wait $fourstate_job; then
  cat $out/fourstate.log
else
  cat $out/fourstate.log; echo "FAIL four-state runs"; failed=1
fi

if [ $failed -ne 0 ]; then
  echo "core unit tests FAILED"
  exit 1
fi
echo "core unit tests PASSED"
