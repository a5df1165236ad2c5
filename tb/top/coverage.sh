#!/usr/bin/env bash
set -uo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=$ROOT/build/coverage
THRESHOLD=${THRESHOLD:-90}
cd "$ROOT"
mkdir -p "$OUT"

fail() {
    echo "coverage: FAIL: $*" >&2
    exit 1
}

# RTL SOURCE
# The binaries are dropped whenever the exported source changes.
previous=$(head -1 "$OUT/source.txt" 2>/dev/null)
source "$ROOT/tb/rtl_source.sh"
select_rtl_source "$@"
SOURCE_ROOT=$ROOT
[ "$FILES" != rtl/files.f ] && SOURCE_ROOT=$ROOT/$(dirname "$FILES")
if [ "$(head -1 "$OUT/source.txt")" != "$previous" ]; then
    rm -rf "$OUT"/obj_rtl_m*
fi
export FILES COVERAGE=1 DUT=rtl

# SCENARIOS
# Every case and binary is made before any scenario starts, because two
# scenarios that build one binary at once corrupt each other's objects (chg_gap
# and avg_gap share the START_HOLDOFF binary). smoke goes first because
# swapreset locates the swap from its summary. The rest start longest first,
# so that host_trace_long sets the wall time.
rm -rf "$OUT/runs/rtl"
scenarios=$(tb/top/run.sh list) || fail "run.sh list"
tb/top/run.sh prepare $scenarios > "$OUT/prepare.log" 2>&1 || fail "cases or binaries, see $OUT/prepare.log"
started=$SECONDS
failed=0

run() {
    tb/top/run.sh "$1" > "$OUT/$1.log" 2>&1 &
    pids+=($!)
    names+=("$1")
}

collect() {
    local index
    for index in "${!pids[@]}"; do
        if wait "${pids[$index]}"; then
            echo "${names[$index]} PASS"
        else
            echo "${names[$index]} FAIL, see $OUT/${names[$index]}.log"
            failed=1
        fi
    done
    pids=()
    names=()
}

pids=()
names=()
run smoke
run full
collect

first="host_trace_long host_train_len swapreset"
for name in $first; do
    case " $scenarios " in
        *" $name "*) run "$name" ;;
    esac
done
for name in $scenarios; do
    case " smoke full $first " in
        *" $name "*) ;;
        *) run "$name" ;;
    esac
done
collect
echo "scenarios took $((SECONDS - started)) s"

# POWER-UP COUNTS
# Verilator starts every flop at a random value, and the first clock edges come
# before the reset synchronizers have cleared, so they run the logic from that
# state. Lines hit only then (default arms, error flags) would count as covered,
# although the asynchronous clear holds from power-on in the device. Each run is
# therefore repeated with the same seed up to the release of rst_n, and its counts
# are taken off. A clock that first ticks after that release shows the same effect
# later, and this cut does not catch it.
mapfile -t run_dirs < <(find "$OUT/runs/rtl" -name coverage.dat -printf '%h\n' | sort)
[ ${#run_dirs[@]} -gt 0 ] || fail "no coverage data under $OUT/runs/rtl"
rm -rf "$OUT/early"
data=()
for run_dir in "${run_dirs[@]}"; do
    name=${run_dir#"$OUT"/runs/rtl/}
    early=$OUT/early/$name
    mkdir -p "$early"

    read -r _ train_len holdoff _ <<< "$(python3 tb/top/scenario.py info "${name%%/*}")"
    binary=$OUT/obj_rtl_m$train_len
    [ "$holdoff" != 0 ] && binary=${binary}_h$holdoff
    release=$(awk '$2 == "rst_n" && $3 == 1 {print $1; exit}' "$run_dir/events.txt")
    [ -n "$release" ] || fail "no release of rst_n in $run_dir/events.txt"
    cut=$((release - 1000))
    awk -v cut=$cut '$1 < cut && $2 != "end"' "$run_dir/events.txt" > "$early/events.txt"
    echo "$cut end 0 0" >> "$early/events.txt"

    plusargs=()
    while read -r arg; do
        case $arg in
            +out=*)    arg=+out=$early ;;
            +events=*) arg=+events=$early/events.txt ;;
            +host=*)   cp "${arg#+host=}" "$early/host.txt"; arg=+host=$early/host.txt ;;
        esac
        plusargs+=("$arg")
    done < "$run_dir/plusargs.txt"
    "$binary/Vtb_top" "${plusargs[@]}" "+verilator+coverage+file+$early/coverage.dat" \
        > "$early/sim.log" 2>&1 || fail "power-up run of $name, see $early/sim.log"
    python3 tools/coverage_late.py "$run_dir/coverage.dat" "$early/coverage.dat" "$early/late.dat" ||
        fail "power-up counts of $name"
    data+=("$early/late.dat")
done
echo "${#data[@]} runs, power-up counts taken off"

# MERGE
rm -rf "$OUT/annotated"
verilator_coverage --write "$OUT/merged.dat" "${data[@]}" || fail "verilator_coverage --write"
verilator_coverage --write "$OUT/merged_raw.dat" "${run_dirs[@]/%//coverage.dat}" || fail "verilator_coverage --write"
verilator_coverage --annotate "$OUT/annotated" --annotate-min 1 "$OUT/merged.dat" > "$OUT/annotate.log" 2>&1 ||
    fail "verilator_coverage --annotate"
grep -i "total" "$OUT/annotate.log"

# REPORT
python3 tools/coverage_report.py "$OUT/merged.dat" --threshold 0 \
    --source-root "$SOURCE_ROOT" --files "$SOURCE_ROOT/rtl/files.f" --uncovered > "$OUT/report.txt"
python3 tools/coverage_report.py "$OUT/merged_raw.dat" --threshold 0 \
    --source-root "$SOURCE_ROOT" --files "$SOURCE_ROOT/rtl/files.f" > "$OUT/report_raw.txt"
echo "with the power-up counts: $(grep '^| total' "$OUT/report_raw.txt")"
python3 tools/coverage_report.py "$OUT/merged.dat" --threshold "$THRESHOLD" \
    --source-root "$SOURCE_ROOT" --files "$SOURCE_ROOT/rtl/files.f" --units
verdict=$?
echo "uncovered lines are listed in $OUT/report.txt, annotated sources in $OUT/annotated"

[ $failed -eq 0 ] || fail "a scenario failed, so the coverage figure does not stand"
exit $verdict
