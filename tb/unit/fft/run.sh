#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../../.."

out=${OUT:-build/fft/unit}
seed=${SEED:-1}
mkdir -p $out
status=0

fail() {
  echo "FAIL: $*"
  status=1
}

# LINT
rtl="rtl/common/mem_dp.sv rtl/common/mem_rom.sv rtl/common/clock_gate.sv rtl/fft/fft_sdf.sv"
for pipe in 0 1; do
  verilator --lint-only -Wall -Irtl/common $rtl --top-module fft_sdf -GCLOCK_PIPE=$pipe \
    > $out/lint_sdf_$pipe.log 2>&1 || fail "lint fft_sdf CLOCK_PIPE=$pipe"
done
verilator --lint-only -Wall -Irtl/common $rtl rtl/fft/fft_rx.sv --top-module fft_rx \
  > $out/lint_rx.log 2>&1 || fail "lint fft_rx"

# VECTORS
python3 tb/unit/fft/make_vectors.py --unit sdf --out $out/sdf --seed $seed || fail "sdf vectors"
python3 tb/unit/fft/make_vectors.py --unit rx --out $out/rx --seed $seed || fail "rx vectors"
python3 tb/unit/fft/make_vectors.py --unit sdf --out $out/sdf_wrong --seed $seed --corrupt || fail "altered vectors"
python3 tb/unit/fft/saturation.py write --out $out/sat --seed $seed || fail "clipping vectors"

# The same testbenches also run on the project model's own vectors.
model_seeds=${MODEL_SEEDS:-"1 2"}
for model_seed in $model_seeds; do
  model=$out/model_$model_seed
  python3 -m model.vectors --unit fft --out $model --seed $model_seed || fail "model fft vectors, seed $model_seed"
  python3 -m model.vectors --unit fft_rx --out $model --seed $model_seed || fail "model fft_rx vectors, seed $model_seed"
  python3 tb/unit/fft/make_vectors.py --unit model_fft --model $model --out $model/sdf || fail "model sdf stimulus"
  python3 tb/unit/fft/make_vectors.py --unit model_rx --model $model --out $model/rx || fail "model rx stimulus"
done

# FOUR-STATE
# The Icarus runs take longest, so they start here and are judged last.
iverilog -g2012 -o $out/iv_sdf -Ptb_fft_sdf.CLOCK_PIPE=0 $rtl tb/unit/fft/tb_fft_sdf.sv -s tb_fft_sdf \
  > $out/iv_sdf.build.log 2>&1 || fail "iverilog tb_fft_sdf"
iverilog -g2012 -o $out/iv_rx $rtl rtl/fft/fft_rx.sv tb/unit/fft/tb_fft_rx.sv -s tb_fft_rx \
  > $out/iv_rx.build.log 2>&1 || fail "iverilog tb_fft_rx"
declare -A icarus
vvp -n $out/iv_sdf +vectors=$out/sdf +en_mode=1 > $out/run_iv_sdf.log 2>&1 &
icarus[iv_sdf]=$!
vvp -n $out/iv_rx +vectors=$out/rx +strobe_phase=0 > $out/run_iv_rx.log 2>&1 &
icarus[iv_rx]=$!

# BUILD
build() {
  local name=$1
  shift
  verilator --binary --timing -j 4 -Irtl/common -Mdir $out/obj_$name -o tb "$@" > $out/build_$name.log 2>&1
}

build sdf_step --top-module tb_fft_sdf -GCLOCK_PIPE=0 $rtl tb/unit/fft/tb_fft_sdf.sv &
pid_step=$!
build sdf_lag --top-module tb_fft_sdf -GCLOCK_PIPE=1 $rtl tb/unit/fft/tb_fft_sdf.sv &
pid_lag=$!
build rx --top-module tb_fft_rx $rtl rtl/fft/fft_rx.sv tb/unit/fft/tb_fft_rx.sv &
pid_rx=$!
wait $pid_step || fail "build sdf_step"
wait $pid_lag || fail "build sdf_lag"
wait $pid_rx || fail "build rx"

# RUN
judge() {
  local log=$out/run_$1.log
  if [ "$2" -eq 0 ] && grep -q '^PASS' $log; then
    echo "$1: $(grep '^PASS' $log)"
  else
    tail -n 12 $log
    fail "$log"
  fi
}

run() {
  local name=$1
  shift
  "$@" > $out/run_$name.log 2>&1
  judge $name $?
}

for mode in 0 1 2; do
  run sdf_step_$mode $out/obj_sdf_step/tb +vectors=$out/sdf +en_mode=$mode
  run sdf_lag_$mode $out/obj_sdf_lag/tb +vectors=$out/sdf +en_mode=$mode
done
run rx_1 $out/obj_rx/tb +vectors=$out/rx +strobe_phase=1
run rx_0 $out/obj_rx/tb +vectors=$out/rx +strobe_phase=0

for model_seed in $model_seeds; do
  model=$out/model_$model_seed
  run model_sdf_step_$model_seed $out/obj_sdf_step/tb +vectors=$model/sdf +en_mode=2
  run model_sdf_lag_$model_seed $out/obj_sdf_lag/tb +vectors=$model/sdf +en_mode=1
  run model_rx_$model_seed $out/obj_rx/tb +vectors=$model/rx +strobe_phase=$((model_seed % 2))
done

# Every clipping step of both signs, counted against the model. The check must
# reject a wrong count.
run sat_step $out/obj_sdf_step/tb +vectors=$out/sat +en_mode=2
run sat_lag $out/obj_sdf_lag/tb +vectors=$out/sat +en_mode=1
for name in sat_step sat_lag; do
  python3 tb/unit/fft/saturation.py check --out $out/sat --log $out/run_$name.log || fail "clipping counts of $name"
done
sed '0,/^SAT \(.*\): \([0-9]*\)$/s//SAT \1: 1\2/' $out/run_sat_step.log > $out/run_sat_wrong.log
if python3 tb/unit/fft/saturation.py check --out $out/sat --log $out/run_sat_wrong.log > $out/check_sat_wrong.log; then
  fail "clipping check accepted a wrong count"
else
  echo "clipping check rejects a wrong count: $(grep -m1 'RTL' $out/check_sat_wrong.log)"
fi

for name in iv_sdf iv_rx; do
  wait ${icarus[$name]}
  judge $name $?
done

# The checker itself must reject one altered expected value.
if $out/obj_sdf_step/tb +vectors=$out/sdf_wrong > $out/run_wrong.log 2>&1; then
  fail "altered expectation passed"
else
  echo "altered expectation rejected: $(grep -m1 '^frame' $out/run_wrong.log)"
fi

if [ $status -eq 0 ]; then
  echo "fft unit tests passed"
fi
exit $status
