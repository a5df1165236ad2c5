#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
out=${1:-$here/../../build/murphi}
limit=300
mkdir -p "$out"

for tool in rumur cc timeout; do
  command -v "$tool" >/dev/null || { echo "FAIL: $tool not found" >&2; exit 1; }
done

# RUNS
# Model, flags set to true in a copy (NONE for none), and the message that
# the run must fail with. A run without a message must pass.
runs=(
  'handover|NONE|'
  'handover|ASYNC_SWAP_REQUEST|invariant "one bank select for every port" failed'
  'handover|TRAIN_ANY_PORTS|invariant "no READY set from a run with a port down" failed'
  'handover|HOLD_IN_RESET|swap under hold'
  'handover|SHORT_GAP|invariant "subtractor bank never being written" failed'
  'handover|COUNT_RUN|'
  'handover|COUNT_RUN,LIVE_RUN|'
  'handover|COUNT_RUN,EARLY_SET_DONE|invariant "READY only after the decision of its set" failed'
  'handover|COUNT_RUN,LATCH_CLEAR_WINS|invariant "update count follows the restarts" failed'
  'handover|COUNT_RUN,SILENCE_UNFLAGGED|invariant "update count follows the restarts" failed'
  'handover|COUNT_RUN,DECISION_AFTER_READY|invariant "update count follows the restarts" failed'
  'host|NONE|'
  'host|NO_SESSION|host accepted the response of another request'
  'host|NO_SESSION,QUIET_RESTART|host accepted the response of another request'
  'host|EXECUTE_ANY_NEW|write applied out of order or twice'
)

failures=0

# BUILD
# Every verifier is compiled at once, because the compiles take longer than
# most of the runs.
for entry in "${runs[@]}"; do
  IFS='|' read -r model flags expect <<<"$entry"
  name=${model}_${flags//,/_}
  source=$out/$name.m
  rm -f "$out/$name" "$out/$name.missing"
  cp "$here/$model.m" "$source"
  if [ "$flags" != NONE ]; then
    for flag in ${flags//,/ }; do
      sed -i "s/^  $flag: false;/  $flag: true;/" "$source"
      grep -q "^  $flag: true;" "$source" || echo "flag $flag not found in $model.m" >"$out/$name.missing"
    done
  fi

  # One thread keeps a counterexample the same from run to run.
  threads=()
  if [ -n "$expect" ]; then
    threads=(--threads 1)
  fi

  # Unpacked states shorten the single-threaded liveness pass.
  ( rumur "${threads[@]}" --pack-state off --output "$out/$name.c" "$source" \
    && cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread ) >"$out/$name.build.log" 2>&1 &
done
wait

# CHECK
for entry in "${runs[@]}"; do
  IFS='|' read -r model flags expect <<<"$entry"
  name=${model}_${flags//,/_}
  log=$out/$name.log

  if [ -e "$out/$name.missing" ]; then
    echo "FAIL $name: $(cat "$out/$name.missing")"
    failures=$((failures + 1))
    continue
  fi
  if [ ! -x "$out/$name" ]; then
    echo "FAIL $name: no verifier built, see $out/$name.build.log"
    failures=$((failures + 1))
    continue
  fi

  start=$SECONDS
  rc=0
  timeout "$limit" "$out/$name" >"$log" 2>&1 || rc=$?
  seconds=$((SECONDS - start))
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 || true)

  if [ "$rc" -eq 124 ]; then
    echo "FAIL $name: time-out after ${limit} s"
    failures=$((failures + 1))
  elif [ -z "$expect" ]; then
    if grep -q "No error found" "$log" && [ "$rc" -eq 0 ]; then
      echo "PASS $name: $states in ${seconds} s"
    else
      echo "FAIL $name: see $log"
      grep -E 'failed|violated|not hit|rror' "$log" | head -5
      failures=$((failures + 1))
    fi
  else
    if grep -q "error(s) found" "$log" && grep -qF "$expect" "$log"; then
      echo "PASS $name: counterexample \"$expect\", $states in ${seconds} s"
    else
      echo "FAIL $name: expected counterexample \"$expect\" not reported, see $log"
      failures=$((failures + 1))
    fi
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "$failures model run(s) failed"
  exit 1
fi
echo "all model runs as expected"
