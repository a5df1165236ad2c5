#!/usr/bin/env bash
set -uo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
TB=$ROOT/tb/top
OUT=$ROOT/build/tbtop
COVERAGE=${COVERAGE:-0}                 # 1 for a line-coverage build
[ "$COVERAGE" = 1 ] && OUT=$ROOT/build/coverage
DUT=${DUT:-rtl}                         # standin for the behavioural stand-in, asic_gate for the latch gate body
FILES=${FILES:-rtl/files.f}
# Another file list builds and runs beside the RTL's, so both builds are kept.
LIST=""
[ "$FILES" != rtl/files.f ] && LIST=_$(basename "$FILES" .f)
SIM_TIMEOUT=${SIM_TIMEOUT:-5400}
export TMPDIR=${TMPDIR:-/tmp}
cd "$ROOT"
source "$TB/models_check.sh"

# The change and averaging scenarios take longest, so they start first.
CI_SCENARIOS="chg_static chg_step avg_restarts avg_host avg_train cosim_ci smoke start_word8 resets clockloss portdown skew ppm stopboundary skewlimit host_regs host_coef host_trace host_resets host_first host_corners host_lockloss"
LONG_SCENARIOS="cosim_trace cosim_coef cosim_readout cosim_suppression cosim_clear full swapreset host_train_len host_trace_long avg_long avg_swapreset avg_gap gate_avg chg_inside chg_gap chg_reset chg_clear"
FAULTS="tone crc abort drop latency late header count version nocoef"
EXTRA_BUILDS=()

# BUILD
build() {
    local train_len=$1 dut=$2 holdoff=${3:-0}
    local dir=$OUT/obj_${dut}_m${train_len}
    [ "$holdoff" != 0 ] && dir=${dir}_h${holdoff}
    dir=$dir$LIST
    local sources=()
    if [ "$dut" = standin ]; then
        sources=("$TB/standin_top.sv")
    else
        if [ ! -f "$FILES" ]; then
            echo "ERROR: $FILES is missing, the top level cannot be built" >&2
            return 1
        fi
        while read -r line; do
            line=${line%%#*}
            line=$(echo "$line" | tr -d '[:space:]')
            [ -n "$line" ] && sources+=("$ROOT/$line")
        done < "$FILES"
        if [ "$dut" = asic_gate ]; then
            local index swapped=0
            for index in "${!sources[@]}"; do
                if [ "${sources[$index]}" = "$ROOT/rtl/common/clock_gate.sv" ]; then
                    sources[$index]=$ROOT/rtl/asic/clock_gate.sv
                    swapped=1
                fi
            done
            if [ $swapped = 0 ]; then
                echo "ERROR: $FILES has no rtl/common/clock_gate.sv to replace with the ASIC body" >&2
                return 1
            fi
        fi
        sources+=("$ROOT"/sim/ecp5/*.v)
    fi
    sources=("$TB/tb_code_pkg.sv" "${sources[@]}" "$ROOT/tb/models/sdram_model.sv"
             "$ROOT/tb/models/mdio_phy_model.sv" "$ROOT/tb/models/rgmii_host_model.sv"
             "$TB/tb_lane_monitor.sv" "$TB/tb_top.sv")
    # the co-simulation build is the RTL build with the UDP bridge
    [ "$dut" = cosim ] && sources+=("$TB/cosim_bridge.c")

    # The build is redone when the content of a source, of the file list or
    # of the command changes (tools/run_stage.py), not when a date does.
    mkdir -p "$dir"
    local started=$SECONDS
    local options=()
    [ "$COVERAGE" = 1 ] && options=(--coverage-line)
    [ "$dut" != standin ] && options+=(+define+FLAG_WATCH)
    [ "$dut" = cosim ] && options+=(+define+COSIM)
    local command=(verilator --binary --timing -j 0 --top-module tb_top -GTRAIN_LEN="$train_len" -GSTART_HOLDOFF="$holdoff"
                   --timescale 1ps/1ps --x-assign unique --x-initial unique
                   -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD "${options[@]}"
                   -CFLAGS -O2 --Mdir "$dir" "${sources[@]}")
    if ! python3 "$ROOT/tools/run_stage.py" --stamp "$dir/stamp" --inputs "${sources[@]}" "$FILES" \
            --outputs "$dir/Vtb_top" -- bash -c '"$@" > "$0/build.log" 2>&1' "$dir" "${command[@]}" >&2; then
        echo "ERROR: Verilator build failed, see $dir/build.log" >&2
        grep -E '%Error' "$dir/build.log" | head -20 >&2
        return 1
    fi
    echo "build $dut M=$train_len holdoff $holdoff took $((SECONDS - started)) s" >&2
    echo "$dir/Vtb_top"
}

# CASE
make_case() {
    local case=$1
    local dir=$OUT/cases/$case
    # Written again when the case file or any file of the model changes.
    local model_files
    mapfile -t model_files < <(find model -type f -not -path '*/__pycache__/*' | sort)
    python3 "$ROOT/tools/run_stage.py" --stamp "$OUT/cases/$case.stamp" \
        --inputs "tests/cases/$case.yaml" "${model_files[@]}" --outputs "$dir/case.txt" -- \
        bash -c 'rm -rf "$0" && python3 -m model.cases --case "$1" --out "$0"' "$dir" "$case"
}

# The co-simulation scenarios run the host program through the bridge build.
scenario_dut() {
    case $1 in
        cosim_*) echo cosim ;;
        *)       echo "$DUT" ;;
    esac
}

# ONE RUN
simulate() {
    local name=$1 binary=$2 case_dir=$3 run_dir=$4 shift_ns=$5 plusarg=$6 dut=$7
    local extra=()
    [ -n "$shift_ns" ] && extra=(--offset-ns "$shift_ns")
    rm -rf "$run_dir"
    python3 "$TB/scenario.py" prepare "$name" --case-dir "$case_dir" --run-dir "$run_dir" "${extra[@]}" || return 1
    local plusargs
    mapfile -t plusargs < "$run_dir/plusargs.txt"
    [ -n "$plusarg" ] && plusargs+=("$plusarg")
    [ "$COVERAGE" = 1 ] && plusargs+=("+verilator+coverage+file+$run_dir/coverage.dat")
    timeout "$SIM_TIMEOUT" "$binary" "${plusargs[@]}" > "$run_dir/sim.log" 2>&1
    local status=$?
    tail -3 "$run_dir/sim.log"
    if [ $status -ne 0 ]; then
        echo "ERROR: simulation exited with $status (124 is a time-out)"
    elif [ "$COVERAGE" = 1 ] && [ ! -s "$run_dir/coverage.dat" ]; then
        echo "ERROR: the simulation wrote no coverage data"
        status=1
    fi
    check_board_models "$run_dir/sim.log" || status=1
    # access watch of host_regs
    if grep -q 'ended IN_RESET' "$run_dir/sim.log"; then
        grep 'ended IN_RESET' "$run_dir/sim.log" | head -3
        echo "ERROR: an access decided while its domain was up ended IN_RESET"
        status=1
    fi
    local checks=()
    [ "$dut" != standin ] && checks=(--flags)
    local host=0
    [ -f "$run_dir/host.txt" ] && host=1
    # Host-requested resets and HOLD open their lane windows at the logged times.
    [ $host = 1 ] && python3 "$TB/check_host.py" windows --run "$run_dir" --config "$run_dir/config.json"
    python3 "$TB/check.py" --case "$case_dir" --run "$run_dir" --config "$run_dir/config.json" "${checks[@]}"
    local verdict=$?
    if [ $host = 1 ]; then
        python3 "$TB/check_host.py" check --case "$case_dir" --run "$run_dir" || verdict=1
    fi
    [ $status -ne 0 ] && return 1
    return $verdict
}

run_scenario() {
    local name=$1
    local info case train_len holdoff offsets
    info=$(python3 "$TB/scenario.py" info "$name") || return 1
    read -r case train_len holdoff offsets <<< "$info"
    # A scenario without a case or a binary is listed as failed too.
    if ! make_case "$case"; then
        echo "$name FAIL 0 (no case)" >> "$RESULTS"
        return 1
    fi
    local binary dut
    dut=$(scenario_dut "$name")
    if ! binary=$(build "$train_len" "$dut" "$holdoff"); then
        echo "$name FAIL 0 (no build)" >> "$RESULTS"
        return 1
    fi

    local started=$SECONDS failed=0 runs=$OUT/runs/$DUT$LIST
    echo "=== $name (case $case, M = $train_len, start holdoff $holdoff, $dut${LIST:+, $FILES})"
    if [ "$dut" = cosim ]; then
        timeout "$SIM_TIMEOUT" python3 "$TB/cosim.py" "$name" --binary "$binary" --case-dir "$OUT/cases/$case" \
            --run-dir "$OUT/runs/cosim/$name" || failed=1
    elif [ -z "$offsets" ]; then
        simulate "$name" "$binary" "$OUT/cases/$case" "$runs/$name" "" "" "$DUT" || failed=1
    else
        # offsets run side by side, JOBS at a time
        local offset pids=() logs=()
        rm -rf "$runs/$name"
        mkdir -p "$runs/$name"
        for offset in $offsets; do
            simulate "$name" "$binary" "$OUT/cases/$case" "$runs/$name/$offset" "$offset" "" "$DUT" \
                > "$runs/$name/$offset.log" 2>&1 &
            pids+=($!)
            logs+=("$offset")
            if [ ${#pids[@]} -ge "$JOBS" ]; then
                wait "${pids[0]}" || failed=1
                pids=("${pids[@]:1}")
            fi
        done
        for pid in "${pids[@]}"; do
            wait "$pid" || failed=1
        done
        for offset in "${logs[@]}"; do
            echo "--- $name, offset $offset (core reset in ns, decision trigger in core clocks, or host variant)"
            grep -vE '^- ' "$runs/$name/$offset.log"
        done
    fi
    local verdict=PASS
    [ $failed -ne 0 ] && verdict=FAIL
    echo "=== $name: $verdict in $((SECONDS - started)) s"
    echo "$name $verdict $((SECONDS - started))" >> "$RESULTS"
    return $failed
}

# SELF TEST
# The stand-in replays the model, once clean and once per planted fault. The clean
# run must pass and every faulty one must fail.
# One planted fault on the RTL: the run must fail, and on the named check.
planted_rtl_run() {
    local name=$1 plant=$2 plusarg=$3 check=$4 what=$5 binary=$6
    local log=$OUT/runs/selftest/$plant.log
    echo "--- rtl, $what"
    simulate "$name" "$binary" "$OUT/cases/$name" "$OUT/runs/selftest/$plant" "" "$plusarg" rtl > "$log" 2>&1
    local status=$?
    grep -vE '^- ' "$log"
    if [ $status -eq 0 ]; then
        echo "ERROR: the $check check missed $what"
        return 1
    elif ! grep -q "FAIL $check" "$log"; then
        echo "ERROR: $what failed the run, but not on the $check check"
        return 1
    fi
    echo "$what caught"
}

selftest() {
    local failed=0
    local dir=$OUT/code_table
    mkdir -p "$dir"
    verilator --binary -Wno-fatal --top-module tb_code_table --Mdir "$dir" \
        "$TB/tb_code_pkg.sv" "$TB/tb_code_table.sv" > "$dir/build.log" 2>&1 &&
        "$dir/Vtb_code_table" > "$dir/table.txt" &&
        python3 "$TB/code_check.py" "$dir/table.txt" || failed=1
    python3 "$TB/check_host.py" selftest || failed=1

    make_case smoke || return 1

    # A case without channel steps must not run when the model finds a change.
    local doctored=$OUT/runs/selftest/static_change
    rm -rf "$doctored"
    mkdir -p "$doctored/case"
    cp "$OUT/cases/smoke/"{case.txt,symbols.txt,changes.txt} "$doctored/case/"
    sed -i '1s/^\([0-9]*\) 0 /\1 1 /' "$doctored/case/changes.txt"
    if python3 "$TB/scenario.py" prepare smoke --case-dir "$doctored/case" --run-dir "$doctored/run" \
            > "$doctored/prepare.log" 2>&1; then
        echo "ERROR: the static-channel check passed a change in the model"
        failed=1
    else
        echo "change on a static channel caught: $(tail -1 "$doctored/prepare.log")"
    fi

    local binary
    binary=$(build 4 standin) || return 1
    echo "--- stand-in, no fault"
    simulate smoke "$binary" "$OUT/cases/smoke" "$OUT/runs/selftest/clean" "" "" standin || failed=1
    for fault in $FAULTS; do
        echo "--- stand-in, fault $fault"
        if simulate smoke "$binary" "$OUT/cases/smoke" "$OUT/runs/selftest/$fault" "" "+standin_fault=$fault" standin; then
            echo "ERROR: the checks missed the planted fault $fault"
            failed=1
        else
            echo "fault $fault caught"
        fi
    done

    # The flag check needs the RTL. A queue overflow forced at 500 us lies outside
    # every window of smoke and must fail the run on that check.
    binary=$(build 4 rtl) || return 1
    planted_rtl_run smoke flag "+plant_flag_us=500" flags "the forced queue overflow" "$binary" || failed=1

    # Every first-clock release one clk_eth cycle late puts each aimed read into the
    # reset, so host_first must fail on its first-clock check.
    make_case host_first || return 1
    planted_rtl_run host_first first_late "+first_late=1" first_clock "the late first-clock releases" "$binary" \
        || failed=1

    local verdict=PASS
    [ $failed -ne 0 ] && verdict=FAIL
    echo "=== selftest: $verdict"
    return $failed
}

# Scenarios run side by side, JOBS at a time, after their binaries are built.
# Each scenario's output is kept and printed in list order.
JOBS=${JOBS:-6}

run_list() {
    local failed=0 name info case train_len holdoff
    RESULTS=$OUT/results${LIST}_$(echo "$*" | tr " " "_").txt
    : > "$RESULTS"
    for name in "$@"; do
        info=$(python3 "$TB/scenario.py" info "$name") || return 1
        read -r case train_len holdoff _ <<< "$info"
        build "$train_len" "$(scenario_dut "$name")" "$holdoff" > /dev/null || return 1
    done

    local pids=() names=() logs=$OUT/logs$LIST
    mkdir -p "$logs"
    for name in "$@"; do
        run_scenario "$name" > "$logs/$name.log" 2>&1 &
        pids+=($!)
        names+=("$name")
        while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do
            sleep 1
        done
    done
    local index
    for index in "${!pids[@]}"; do
        wait "${pids[$index]}" || failed=1
        cat "$logs/${names[$index]}.log"
    done
    echo "=== summary"
    cat "$RESULTS"
    return $failed
}

# Every case and binary that a list needs, made side by side before it runs,
# so that runs started together never make the same case or build at once.
prepare_all() {
    local name info case train_len holdoff failed=0
    local -A cases=() builds=()
    for name in "$@"; do
        info=$(python3 "$TB/scenario.py" info "$name") || return 1
        read -r case train_len holdoff _ <<< "$info"
        cases[$case]=1
        builds["$train_len $(scenario_dut "$name") $holdoff"]=1
    done
    for name in "${EXTRA_BUILDS[@]}"; do
        builds[$name]=1
    done
    local pids=()
    for case in "${!cases[@]}"; do
        make_case "$case" > /dev/null &
        pids+=($!)
    done
    for name in "${!builds[@]}"; do
        build $name > /dev/null &
        pids+=($!)
    done
    for pid in "${pids[@]}"; do
        wait "$pid" || failed=1
    done
    [ $failed -eq 0 ] || echo "ERROR: a case or a build of the list failed" >&2
    return $failed
}

mkdir -p "$OUT/logs"
case "${1:-}" in
    all-ci)
        # The self test and smoke with the latch gate body run beside the
        # list, on the smoke and host_first cases and the stand-in, RTL and
        # gate body builds of M = 4.
        EXTRA_BUILDS=("4 standin 0" "4 rtl 0" "4 asic_gate 0")
        prepare_all $CI_SCENARIOS host_first || exit 1
        selftest > "$OUT/logs/selftest.log" 2>&1 &
        self=$!
        # The run leaves its exit in a file. Once it has ended, a later child
        # of this shell can get the same pid on a busy machine (pid_max
        # 32768), bash then drops the saved status and the wait answers 127.
        gate_status=$OUT/asic_gate_smoke.status
        rm -f "$gate_status"
        (DUT=asic_gate RESULTS=$OUT/results_asic_gate.txt; : > "$RESULTS"; run_scenario smoke
         echo $? > "$gate_status") > "$OUT/logs/asic_gate_smoke.log" 2>&1 &
        gated=$!
        run_list $CI_SCENARIOS
        listed=$?
        wait $self
        first=$?
        wait $gated
        gate_body=$(cat "$gate_status" 2>/dev/null || echo "no status")
        [ "$gate_body" = 0 ] || gate_body=1
        cat "$OUT/logs/selftest.log" "$OUT/logs/asic_gate_smoke.log"
        echo "all-ci: list exit $listed, self test exit $first, smoke with the latch gate body exit $gate_body"
        exit $((first | listed | gate_body)) ;;
    all-long) run_list $LONG_SCENARIOS ;;
    list)     echo $CI_SCENARIOS $LONG_SCENARIOS ;;
    prepare)  shift; prepare_all "$@" ;;
    selftest) selftest ;;
    "")       echo "usage: $0 SCENARIO... | all-ci | all-long | selftest | list | prepare SCENARIO..." >&2; exit 2 ;;
    *)        run_list "$@" ;;
esac
