#!/usr/bin/env bash
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$ROOT"
OUT=build/denoiser
ENGINES=${1:-all}
mkdir -p "$OUT"

# VECTORS
for seed in 1 2; do
  python3 -m model.vectors --unit denoiser --out "$OUT/vectors/seed$seed" --seed "$seed"
done

# Clocks from start to reads_done and to set_done. The second follows the
# engine latency, and the stand-in has 12 register stages past its delay lines.
READS_CYCLES=15364
declare -A DONE_CYCLES=([real]=19481 [standin]=19475)
declare -A ENGINE_FILES=([real]=rtl/fft/fft_sdf.sv [standin]=tb/unit/denoiser/fft_sdf_standin.sv)

build() {
  local engine=$1
  if [ ! -f "${ENGINE_FILES[$engine]}" ]; then
    echo "FAIL: engine source ${ENGINE_FILES[$engine]} is missing" >&2
    exit 1
  fi
  local engine_sources=("${ENGINE_FILES[$engine]}")
  if [ "$engine" = real ]; then
    engine_sources+=(rtl/common/mem_rom.sv rtl/common/clock_gate.sv)
  fi
  verilator --binary --timing --unroll-count 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module denoiser_tb -Mdir "$OUT/obj_$engine" -o sim \
    rtl/common/mem_dp.sv "${engine_sources[@]}" rtl/core/denoiser.sv \
    tb/unit/denoiser/denoiser_tb.sv > "$OUT/build_$engine.log" 2>&1 \
    || { cat "$OUT/build_$engine.log" >&2; echo "FAIL: build of $engine" >&2; exit 1; }
}

simulate() {
  local engine=$1
  shift
  "$OUT/obj_$engine/sim" +set0="$OUT/vectors/seed1" +set1="$OUT/vectors/seed2" \
    +reads_cycles=$READS_CYCLES +done_cycles="${DONE_CYCLES[$engine]}" "$@"
}

case "$ENGINES" in
  all) ENGINE_LIST=(standin real) ;;
  real|standin) ENGINE_LIST=("$ENGINES") ;;
  *) echo "unknown engine $ENGINES" >&2; exit 2 ;;
esac

# NOISE SUMS
# E_p of each vector set from the model's inverse transform, for the noise
# sum testbench below.
CHANGE=$OUT/change
mkdir -p "$CHANGE"
for seed in 1 2; do
  PYTHONPATH=$ROOT python3 tb/unit/denoiser/noise_sums.py "$OUT/vectors/seed$seed" "$CHANGE/noise_seed$seed.txt"
done

build_noise() {
  local engine=$1
  local engine_sources=("${ENGINE_FILES[$engine]}")
  if [ "$engine" = real ]; then
    engine_sources+=(rtl/common/mem_rom.sv rtl/common/clock_gate.sv)
  fi
  verilator --binary --timing --unroll-count 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module denoiser_noise_tb -Mdir "$CHANGE/obj_$engine" -o sim \
    rtl/common/mem_dp.sv "${engine_sources[@]}" rtl/core/denoiser.sv \
    tb/unit/denoiser/denoiser_noise_tb.sv > "$CHANGE/build_$engine.log" 2>&1 \
    || { cat "$CHANGE/build_$engine.log" >&2; echo "FAIL: noise sum build of $engine" >&2; exit 1; }
}

simulate_noise() {
  local engine=$1
  shift
  timeout "${SIM_LIMIT:-300}" "$CHANGE/obj_$engine/sim" +set0="$OUT/vectors/seed1" +set1="$OUT/vectors/seed2" \
    +sums0="$CHANGE/noise_seed1.txt" +sums1="$CHANGE/noise_seed2.txt" "$@"
}

for engine in "${ENGINE_LIST[@]}"; do
  build "$engine"

  echo "== $engine engine, model vectors"
  simulate "$engine" | tee "$OUT/sim_$engine.log"
  grep -q '^PASS' "$OUT/sim_$engine.log" || { echo "FAIL: $engine" >&2; exit 1; }

  # The compare must catch one flipped bit in the expectation.
  echo "== $engine engine, wrong expectation (must fail)"
  if simulate "$engine" +wrong_expectation > "$OUT/sim_${engine}_wrong.log" 2>&1; then
    echo "FAIL: a wrong expectation passed" >&2
    exit 1
  fi
  grep -q 'response 4 tone 300' "$OUT/sim_${engine}_wrong.log" \
    || { echo "FAIL: wrong expectation failed for another reason" >&2; exit 1; }
  grep -m1 ERROR "$OUT/sim_${engine}_wrong.log"

  build_noise "$engine"
  echo "== $engine engine, noise sums"
  if ! simulate_noise "$engine" > "$CHANGE/sim_$engine.log" 2>&1; then
    cat "$CHANGE/sim_$engine.log" >&2
    echo "FAIL: noise sums, $engine" >&2
    exit 1
  fi
  grep -E "^run|^  noise|^PASS" "$CHANGE/sim_$engine.log"
  grep -q '^PASS' "$CHANGE/sim_$engine.log" || { echo "FAIL: noise sums, $engine" >&2; exit 1; }

  echo "== $engine engine, noise sums with a wrong expectation (must fail)"
  if simulate_noise "$engine" +wrong_expectation > "$CHANGE/sim_${engine}_wrong.log" 2>&1; then
    echo "FAIL: a wrong noise sum passed" >&2
    exit 1
  fi
  grep -q 'set 1 port 1: noise_sum' "$CHANGE/sim_${engine}_wrong.log" \
    || { echo "FAIL: wrong noise sum failed for another reason" >&2; exit 1; }
  grep -m1 ERROR "$CHANGE/sim_${engine}_wrong.log"
done

echo "denoiser tests passed: ${ENGINE_LIST[*]}"
