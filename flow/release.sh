#!/usr/bin/env bash
# Every full-size run of a release, from the checkout as it stands.
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/release
mkdir -p $out
git rev-parse --short HEAD > $out/commit.txt
git status --porcelain > $out/status.txt

# SYNTHESIS
make synth > $out/synth.log 2>&1 || { echo "release: synthesis failed, see $out/synth.log"; exit 1; }

# PLACE AND ROUTE, BESIDE THE REST
make seeds > $out/seeds.log 2>&1 &
seeds=$!

# FOUR LANES OF CHECKS
# Each lane keeps to its own build folders, so the lanes can run side by side.
# The four-state run and the netlist smoke test each take a lane of their
# own, because together they were the longest lane of the release.
lane() {
  local status=0
  for target in "$@"; do
    local started=$SECONDS
    if make $target > $out/$target.log 2>&1; then
      echo "release: $target passed in $((SECONDS - started)) s"
    else
      echo "release: $target FAILED in $((SECONDS - started)) s, see $out/$target.log"
      status=1
    fi
  done
  return $status
}

# The out-of-context runs are made for each changed unit (make ooc) and are
# not repeated here, to keep the cores for the four seeds.
lane test tb-long suppression model > $out/lane-a.txt 2>&1 &
lane_a=$!
lane coverage > $out/lane-b.txt 2>&1 &
lane_b=$!
lane fourstate > $out/lane-c.txt 2>&1 &
lane_c=$!
lane gate > $out/lane-d.txt 2>&1 &
lane_d=$!

status=0
wait $lane_a || status=1
wait $lane_b || status=1
wait $lane_c || status=1
wait $lane_d || status=1
if wait $seeds; then
  echo "release: seeds passed" >> $out/lane-a.txt
  # Every clock must keep 8 % over its frequency on every seed.
  if python3 tools/margins.py release=build/pnr --margin 8 > $out/margins.txt 2>&1; then
    echo "release: margins passed" >> $out/lane-a.txt
  else
    echo "release: margins FAILED, see $out/margins.txt" >> $out/lane-a.txt
    status=1
  fi
else
  echo "release: seeds FAILED, see $out/seeds.log" >> $out/lane-a.txt
  status=1
fi
cat $out/lane-a.txt $out/lane-b.txt $out/lane-c.txt $out/lane-d.txt
exit $status
