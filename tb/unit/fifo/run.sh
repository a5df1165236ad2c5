#!/usr/bin/env bash
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${OUT:-$ROOT/build/fifo}
FIFO=${FIFO:-$ROOT/rtl/common/async_fifo.sv}
mkdir -p "$OUT"
cd "$ROOT"

COMMON=(rtl/common/{reset_sync,sync_bits,mem_dp_2clk}.sv)
VFLAGS=(--binary --timing --assert -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style
        -Wno-INITIALDLY -Wno-ZERODLY -Itb/unit/fifo)

# WIDTH DEPTH OUT_REG of every instance: link_rx bridge, link_tx data and header,
# trace, sdram_ctrl read FIFO, Ethernet receive FIFO
SETS="71,512,0 36,8,1 48,4,1 36,512,0 32,512,1 10,16,0"

# wr_period rd_period in ps: 150 MHz into 50 MHz, and 50 MHz into 125 MHz
RATIOS="6667,20000 20000,8000"

# MUTANTS
mutate() {
  local name=$1 script=$2
  sed "$script" rtl/common/async_fifo.sv > "$OUT/async_fifo_$name.sv"
  if cmp -s rtl/common/async_fifo.sv "$OUT/async_fifo_$name.sv"; then
    echo "run.sh: FAIL, the $name mutation did not apply to rtl/common/async_fifo.sv"
    exit 1
  fi
}

# Full is taken from the current write pointer instead of the one after this
# clock's write, so it rises one write late.
mutate late_full 's/write ? wr_gray_inc == rd_gray_wrapped : wr_gray == rd_gray_wrapped/wr_gray == rd_gray_wrapped/'

# The pop that moves the read pointer leaves out the head, so a pop asked
# while rd_valid is low skips a word or runs past the write pointer.
mutate unguarded_pop 's/\(assign pop *= rd_pop\) && head_ready;/\1;/'

# Each side raises alive on its first clock after its reset, without the
# acknowledge, as in release 1.4, so a side whose clock is stopped never sees
# the other side's reset.
mutate no_ack "s/if (\(wr\|rd\)_acked)/if (1'b1)/"
if grep -q 'if (\(wr\|rd\)_acked)' "$OUT/async_fifo_no_ack.sv" ||
   [ "$(grep -c "if (1'b1)" "$OUT/async_fifo_no_ack.sv")" != 2 ]; then
  echo "run.sh: FAIL, the no_ack mutation did not remove both acknowledge waits"
  exit 1
fi

# The write side's full flag uses the synchronized read pointer before its
# alive rises. With the read clock stopped that pointer is the old one, and
# the writer overwrites words it took while waiting.
mutate stale_full '/assign rd_gray_wrapped = wr_alive ?/{N;s/wr_alive ? \([^\n]*\)\n *: [^;]*;/\1;/}'
if grep -q 'rd_gray_wrapped = wr_alive\|2.b11, (ADDR_W - 1)' "$OUT/async_fifo_stale_full.sv"; then
  echo "run.sh: FAIL, the stale_full mutation left the select on wr_alive in place"
  exit 1
fi

# The write side waits for the acknowledge before it is ready, as the read
# side does.
mutate late_ready 's/assign wr_ready = wr_up &&/assign wr_ready = wr_alive \&\&/'

# The acknowledge passes four flops more, so both sides come up later than
# the bound of the stopped-clock runs.
mutate slow_ack 's/#(.STAGES(PTR_STAGES)) u_\(wr\|rd\)_ack_sync/#(.STAGES(PTR_STAGES + 4)) u_\1_ack_sync/'
if [ "$(grep -c 'PTR_STAGES + 4' "$OUT/async_fifo_slow_ack.sv")" != 2 ]; then
  echo "run.sh: FAIL, the slow_ack mutation did not reach both acknowledge synchronizers"
  exit 1
fi

# BUILD
build() {
  local name=$1 fifo=$2 set=$3
  local width depth out_reg
  IFS=, read -r width depth out_reg _ <<< "$set"
  verilator "${VFLAGS[@]}" -Mdir "$OUT/obj_$name" --top-module async_fifo_tb \
    -GWIDTH="$width" -GDEPTH="$depth" -GOUT_REG="$out_reg" \
    "${COMMON[@]}" "$fifo" tb/unit/fifo/async_fifo_tb.sv > "$OUT/build_$name.log" 2>&1
}

# The reset testbench runs on the FIFO and on a stand-in that meets the reset
# rule, which also carries the planted faults of the reset checks.
build_reset() {
  local name=$1 set=$2; shift 2
  local width depth out_reg
  IFS=, read -r width depth out_reg _ <<< "$set"
  verilator "${VFLAGS[@]}" -Mdir "$OUT/obj_$name" --top-module async_fifo_reset_tb \
    -GWIDTH="$width" -GDEPTH="$depth" -GOUT_REG="$out_reg" \
    "$@" tb/unit/fifo/async_fifo_reset_tb.sv > "$OUT/build_$name.log" 2>&1
}

# WIDTH DEPTH OUT_REG wr_period rd_period of every instance: link_rx bridge
# clk_rx into clk_core, link_tx data and header clk_core into clk_tx, trace
# clk_core into clk_sdram, sdram_ctrl read FIFO clk_sdram into clk_eth,
# Ethernet receive FIFO eth_rxc into clk_eth
RESET_SETS="71,512,0,6667,20000 36,8,1,20000,6667 48,4,1,20000,6667 36,512,0,20000,10000
            32,512,1,10000,8000 10,16,0,8000,8000"
MODEL_SETS="48,4,1,20000,6667 36,512,0,20000,10000"

# link_tx data and header, clk_core into clk_tx
LINK_TX_SETS="36,8,1,20000,6667 48,4,1,20000,6667"

declare -A pid
for set in $SETS; do
  name=${set//,/_}
  build "$name" "$FIFO" "$set" &
  pid[$name]=$!
  build "late_$name" "$OUT/async_fifo_late_full.sv" "$set" &
  pid[late_$name]=$!
done
for set in $LINK_TX_SETS; do
  IFS=, read -r width depth out_reg _ <<< "$set"
  name=${width}_${depth}_${out_reg}
  build "unguarded_$name" "$OUT/async_fifo_unguarded_pop.sv" "$set" &
  pid[unguarded_$name]=$!
  build_reset "unguarded_reset_$name" "$set" "${COMMON[@]}" "$OUT/async_fifo_unguarded_pop.sv" &
  pid[unguarded_reset_$name]=$!
done
for set in $RESET_SETS; do
  IFS=, read -r width depth out_reg _ <<< "$set"
  name=${width}_${depth}_${out_reg}
  build_reset "reset_$name" "$set" "${COMMON[@]}" "$FIFO" &
  pid[reset_$name]=$!
  build_reset "no_ack_$name" "$set" "${COMMON[@]}" "$OUT/async_fifo_no_ack.sv" &
  pid[no_ack_$name]=$!
done
for set in $MODEL_SETS; do
  IFS=, read -r width depth out_reg _ <<< "$set"
  name=model_${width}_${depth}_${out_reg}
  build_reset "$name" "$set" tb/unit/fifo/async_fifo_model.sv &
  pid[$name]=$!
done
build_reset slow_ack_48_4_1 48,4,1 "${COMMON[@]}" "$OUT/async_fifo_slow_ack.sv" &
pid[slow_ack_48_4_1]=$!
build_reset late_ready_48_4_1 48,4,1 "${COMMON[@]}" "$OUT/async_fifo_late_ready.sv" &
pid[late_ready_48_4_1]=$!
for set in $LINK_TX_SETS; do
  IFS=, read -r width depth out_reg _ <<< "$set"
  name=stale_full_${width}_${depth}_${out_reg}
  build_reset "$name" "$set" "${COMMON[@]}" "$OUT/async_fifo_stale_full.sv" &
  pid[$name]=$!
done
for name in "${!pid[@]}"; do
  wait "${pid[$name]}" || { tail -20 "$OUT/build_$name.log"; echo "run.sh: build of $name failed"; exit 1; }
done

# RUNS
# A run passes on its pass line and a zero exit. A mutant run must end in the
# testbench's own $fatal (exit 1) with an error of the check named in want,
# not in a crash or a time-out. Runs go side by side, and their reports are
# printed in order at the end. A run that fails leaves a .failed file, as a
# variable set in a background job is lost.
order=()
queue() {
  local name=$2
  while [ "$(jobs -rp | wc -l)" -ge 14 ]; do wait -n || true; done
  rm -f "$OUT/$name.failed" "$OUT/$name.report"
  "$@" > "$OUT/$name.report" 2>&1 &
  order+=("$name")
}

run() {
  local name=$1 binary=$2 want=$3; shift 3
  local log=$OUT/$name.log rc=0 caught
  timeout 300 "$OUT/obj_$binary/Vasync_fifo_tb" "$@" > "$log" 2>&1 || rc=$?
  case $want in
    full)      caught='wr_full\|stalled\|words held' ;;
    integrity) caught='words\? lost\|no word written\|rd_data [0-9a-f]*, expected' ;;
  esac
  if [[ $want == pass ]]; then
    if [[ $rc == 0 ]] && grep -q "^async_fifo_tb: pass" "$log" && ! grep -q "ERROR\|FAIL" "$log"; then
      echo "run.sh: $name passed: $(grep -m1 'fills of' "$log" | sed 's/async_fifo_tb: //')"
      grep 'rd_valid low' "$log" | sed "s/^async_fifo_tb:/run.sh: $name/" || true
    else
      echo "run.sh: $name FAILED (exit $rc)"
      grep -m5 "ERROR\|FAIL" "$log" || tail -5 "$log"
      touch "$OUT/$name.failed"
    fi
  elif [[ $rc == 1 ]] && grep -q "^async_fifo_tb: FAIL" "$log" && grep -q "ERROR.*\($caught\)" "$log"; then
    echo "run.sh: $name failed as it must: $(grep -m1 "ERROR.*\($caught\)" "$log" | sed 's/async_fifo_tb: //')"
  else
    echo "run.sh: $name FAIL, the $want check did not catch it (exit $rc)"
    tail -5 "$log"
    touch "$OUT/$name.failed"
  fi
}

seed=1
for set in $SETS; do
  name=${set//,/_}
  for ratio in $RATIOS; do
    IFS=, read -r wr rd <<< "$ratio"
    queue run "${name}_wr${wr}_rd${rd}" "$name" pass +wr_period="$wr" +rd_period="$rd" +seed=$seed
    queue run "late_${name}_wr${wr}_rd${rd}" "late_$name" full +wr_period="$wr" +rd_period="$rd" +seed=$seed
    seed=$((seed + 1))
  done
done

# RESETS AT ANY PHASE
# Each set runs with its instance's clocks and with the two swapped. A planted
# fault must fail on its own check, not by a crash or a time-out.
run_reset() {
  local name=$1 binary=$2 want=$3; shift 3
  local log=$OUT/$name.log rc=0
  timeout 120 "$OUT/obj_$binary/Vasync_fifo_reset_tb" "$@" > "$log" 2>&1 || rc=$?
  if [[ $want == pass ]]; then
    if [[ $rc == 0 ]] && grep -q "^async_fifo_reset_tb: pass" "$log" && ! grep -q "ERROR\|FAIL" "$log"; then
      echo "run.sh: $name passed: $(grep -m1 ' resets (' "$log" | sed 's/async_fifo_reset_tb: //')"
      grep 'rd_valid low\|stops of\|up at most\|waited\|old contents' "$log" |
        sed "s/^async_fifo_reset_tb:/run.sh: $name/" || true
    else
      echo "run.sh: $name FAILED (exit $rc)"
      grep -m3 "ERROR" "$log" || tail -5 "$log"
      grep "check, [1-9]" "$log" || true
      touch "$OUT/$name.failed"
    fi
  elif [[ $want == stale_stop ]]; then
    # a stale word must come out after a stopped clock, not only after a short plain reset
    local stale='stale words after a stopped clock'
    if [[ $rc != 0 && $rc != 124 ]] && grep -q "^async_fifo_reset_tb: [1-9][0-9]* $stale" "$log"; then
      echo "run.sh: $name failed as it must: $(grep -m1 "$stale" "$log" | sed 's/async_fifo_reset_tb: //')"
    else
      echo "run.sh: $name FAIL, no stale word after a stopped clock (exit $rc)"
      grep "stale words\|check, [1-9]" "$log" || tail -6 "$log"
      touch "$OUT/$name.failed"
    fi
  elif [[ $rc != 0 && $rc != 124 ]] && grep -q "^async_fifo_reset_tb: $want check, [1-9]" "$log"; then
    echo "run.sh: $name failed as it must: $(grep -m1 "ERROR $want" "$log" | sed 's/async_fifo_reset_tb: //')"
  else
    echo "run.sh: $name FAIL, the $want check did not catch it (exit $rc)"
    tail -6 "$log"
    touch "$OUT/$name.failed"
  fi
}

for set in $RESET_SETS; do
  IFS=, read -r width depth out_reg wr rd <<< "$set"
  name=reset_${width}_${depth}_${out_reg}
  queue run_reset "${name}_wr${wr}_rd${rd}" "$name" pass +wr_period="$wr" +rd_period="$rd" +seed=$seed
  queue run_reset "${name}_wr${rd}_rd${wr}_start3001" "$name" pass +wr_period="$rd" +rd_period="$wr" \
    +seed=$((seed + 1)) +rd_start=3001
  seed=$((seed + 2))
done

for set in $MODEL_SETS; do
  IFS=, read -r width depth out_reg wr rd <<< "$set"
  name=model_${width}_${depth}_${out_reg}
  queue run_reset "${name}_wr${wr}_rd${rd}" "$name" pass +wr_period="$wr" +rd_period="$rd" +seed=$seed
  queue run_reset "${name}_wr${rd}_rd${wr}" "$name" pass +wr_period="$rd" +rd_period="$wr" +seed=$((seed + 1))
  queue run_reset "${name}_stale" "$name" integrity +wr_period="$wr" +rd_period="$rd" +seed=$seed +fifo_plant=stale
  queue run_reset "${name}_ready" "$name" ready +wr_period="$wr" +rd_period="$rd" +seed=$seed +fifo_plant=ready
  queue run_reset "${name}_async_reset" "$name" edge +wr_period="$wr" +rd_period="$rd" +seed=$seed \
    +fifo_plant=async_reset
  seed=$((seed + 2))
done

# STOPPED CLOCKS
# One clock stops in mid-traffic while the other side is reset alone, in
# both directions and at the instance's own clocks. Without the acknowledge
# the side whose clock was stopped misses the reset, and old words are read.
for set in $RESET_SETS; do
  IFS=, read -r width depth out_reg wr rd <<< "$set"
  name=${width}_${depth}_${out_reg}
  for clock in wr rd; do
    args=(+wr_period="$wr" +rd_period="$rd" +stop_clock=$clock +seed=$seed)
    queue run_reset "stop_${clock}_${name}_wr${wr}_rd${rd}" "reset_$name" pass "${args[@]}"
    queue run_reset "no_ack_stop_${clock}_${name}_wr${wr}_rd${rd}" "no_ack_$name" stale_stop "${args[@]}"

    # The Ethernet receive FIFO repeats words after a read clock restart, so
    # with no repeat allowed its run must fail on the repeat check.
    if [[ $clock == rd && $name == 10_16_0 ]]; then
      queue run_reset "repeat_limit_stop_rd_${name}_wr${wr}_rd${rd}" "reset_$name" repeat "${args[@]}" \
        +repeat_limit=0
    fi
    seed=$((seed + 1))
  done
done
queue run_reset slow_ack_stop_rd_48_4_1_wr20000_rd6667 slow_ack_48_4_1 lockup +wr_period=20000 +rd_period=6667 \
  +stop_clock=rd +seed=$seed
seed=$((seed + 1))

queue run_reset late_ready_48_4_1_wr20000_rd6667 late_ready_48_4_1 waiting +wr_period=20000 +rd_period=6667 \
  +seed=$seed
seed=$((seed + 1))

# A writer released in a read clock stop fills the FIFO against the old read
# pointer under stale_full. The small link_tx FIFOs fill within a stop.
for set in $LINK_TX_SETS; do
  IFS=, read -r width depth out_reg wr rd <<< "$set"
  name=${width}_${depth}_${out_reg}
  queue run_reset "stale_full_stop_rd_${name}_wr${wr}_rd${rd}" "stale_full_$name" early +wr_period="$wr" \
    +rd_period="$rd" +stop_clock=rd +seed=$seed
  seed=$((seed + 1))
done

# POPS WITHOUT RD_VALID
# The link_tx output FIFOs are asked with rd_pop alone, so their sets run once
# more with a reader that ignores rd_valid. The unguarded mutant must then lose
# or invent a word.
for set in $LINK_TX_SETS; do
  IFS=, read -r width depth out_reg wr rd <<< "$set"
  name=${width}_${depth}_${out_reg}
  args=(+wr_period="$wr" +rd_period="$rd" +blind_pop)
  queue run "blind_${name}_wr${wr}_rd${rd}" "$name" pass "${args[@]}" +seed=$seed
  queue run "unguarded_${name}_wr${wr}_rd${rd}" "unguarded_$name" integrity "${args[@]}" +seed=$seed
  queue run_reset "blind_reset_${name}_wr${wr}_rd${rd}" "reset_$name" pass "${args[@]}" +seed=$((seed + 1))
  queue run_reset "unguarded_reset_${name}_wr${wr}_rd${rd}" "unguarded_reset_$name" integrity "${args[@]}" \
    +seed=$((seed + 1))
  seed=$((seed + 2))
done

wait
failed=0
for name in "${order[@]}"; do
  if [ -s "$OUT/$name.report" ]; then
    cat "$OUT/$name.report"
  else
    echo "run.sh: $name FAILED, it left no report"
    failed=1
  fi
  [ ! -e "$OUT/$name.failed" ] || failed=1
done

if [ "$failed" -ne 0 ]; then
  echo "run.sh: async_fifo unit tests FAILED"
  exit 1
fi
echo "run.sh: async_fifo unit tests passed"
