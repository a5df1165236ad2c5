#!/usr/bin/env bash
set -uo pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
MODELS=$ROOT/tb/models
OUT=$ROOT/build/models/selftest
cd "$ROOT"
failed=0

if ! command -v verilator > /dev/null; then
    echo "ERROR: verilator is not on PATH"
    exit 1
fi
version=$(verilator --version | awk '{print $2}')
if [ "${version%%.*}" -lt 5 ] 2>/dev/null || [ -z "$version" ]; then
    echo "ERROR: Verilator 5 is needed for --timing, $(command -v verilator) is $version"
    exit 1
fi
rm -rf "$OUT"
mkdir -p "$OUT"

# BUILD
build() {
    local top=$1
    shift
    if ! verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
            --top-module "$top" --Mdir "$OUT/$top" "$@" > "$OUT/$top.build.log" 2>&1; then
        echo "ERROR: $top does not build, see $OUT/$top.build.log"
        grep -E '%Error' "$OUT/$top.build.log" | head -10
        return 1
    fi
}

# ONE RUN
# A clean run needs model_errors 0 and mismatches 0. A planted fault needs at
# least one model error and a log line that matches its pattern.
run() {
    local top=$1 test=$2 pattern=$3
    shift 3
    local dir=$OUT/runs/$top/$test
    mkdir -p "$dir"
    timeout 300 "$OUT/$top/V$top" +test="$test" +out="$dir" "$@" > "$dir/sim.log" 2>&1
    local status=$?
    local result
    result=$(grep '^RESULT' "$dir/sim.log")
    if [ $status -ne 0 ] || [ -z "$result" ]; then
        echo "FAIL $top $test: simulation exited with $status or printed no result"
        return 1
    fi
    local errors mismatches
    errors=$(echo "$result" | sed -n 's/.*model_errors \([0-9]*\).*/\1/p')
    mismatches=$(echo "$result" | sed -n 's/.*mismatches \([0-9]*\).*/\1/p')
    if [ -z "$pattern" ]; then
        if [ "$errors" != 0 ] || [ "${mismatches:-0}" != 0 ]; then
            echo "FAIL $top $test: $result"
            grep -E 'ERROR|MISMATCH' "$dir/sim.log" | head -5
            return 1
        fi
    elif [ "$errors" = 0 ] || ! grep -qE "$pattern" "$dir/sim.log"; then
        echo "FAIL $top $test: the planted fault was not reported ($result)"
        return 1
    fi
    echo "pass $top $test${pattern:+, caught: $(grep -E "$pattern" "$dir/sim.log" | head -1)}"
}

# SDRAM
if build tb_sdram_selftest "$MODELS/sdram_model.sv" "$MODELS/selftest/tb_sdram_selftest.sv"; then
    run tb_sdram_selftest clean "" || failed=1
    run tb_sdram_selftest postpone_ok "" || failed=1
    while read -r test pattern; do
        run tb_sdram_selftest "$test" "SDRAM ERROR .*$pattern" || failed=1
    done <<'LIST'
powerup power-up wait
init_order ACTIVE before the initialization
trcd tRCD
trp tRP
tras tRAS \(
tras_max tRAS max
trc tRC \(
twr tWR
trfc tRFC
tmrd tMRD
refresh refresh missed
postpone refresh missed
not_active not active
open_bank which is open
column out of range
contention contention
LIST
else
    failed=1
fi

# MDIO
if build tb_mdio_selftest "$MODELS/mdio_phy_model.sv" "$MODELS/selftest/tb_mdio_selftest.sv"; then
    run tb_mdio_selftest clean "" || failed=1
    while read -r test pattern; do
        run tb_mdio_selftest "$test" "MDIO ERROR .*$pattern" || failed=1
    done <<'LIST'
fast MDC
start start field
preamble preamble of
turnaround turnaround
opcode opcode
reset rst_n is low
hold hold violated
LIST
else
    failed=1
fi

# HOST
SCRIPT=$MODELS/selftest/host_script.txt
if build tb_host_selftest "$MODELS/rgmii_host_model.sv" "$MODELS/selftest/tb_host_selftest.sv"; then
    if run tb_host_selftest clean "" +host="$SCRIPT"; then
        log=$OUT/runs/tb_host_selftest/clean/host.log
        result=$(grep '^RESULT' "$OUT/runs/tb_host_selftest/clean/sim.log")
        for line in '^arp [0-9]+ 02:00:00:00:fd:01$' \
                    '^rsp [0-9]+ 1234abcd 2 1 0 00000014 1 cafe0001 readback$' \
                    '^timeout [0-9]+ after_lose$' \
                    '^rsp [0-9]+ 1234abcd 4 1 0 00000004 1 10000001 -$' \
                    '^timeout [0-9]+ after_corrupt$' \
                    '^rsp [0-9]+ 1234abcd 6 1 0 00000018 1 00000005 poll$' \
                    '^rsp [0-9]+ 1234abcd 100 1 1 00000000 0 stale$' \
                    '^rsp [0-9]+ 99999999 0 2 0 00000020 0 other_session$' \
                    '^mark [0-9]+ end of script$'; do
            if ! grep -qE "$line" "$log"; then
                echo "FAIL tb_host_selftest clean: host.log has no line matching $line"
                failed=1
            fi
        done
        for field in 'dropped 1' 'trig 1' 'registers_5 cafe0001'; do
            if ! echo "$result" | grep -q "$field"; then
                echo "FAIL tb_host_selftest clean: expected $field in $result"
                failed=1
            fi
        done
    else
        failed=1
    fi
    while read -r test pattern; do
        run tb_host_selftest "$test" "HOST ERROR .*$pattern" +host="$SCRIPT" || failed=1
    done <<'LIST'
fcs FCS wrong
preamble preamble
ipsum header checksum
port UDP source port
udplen UDP length
arp ARP sender IP
ethertype EtherType
LIST
else
    failed=1
fi

if [ $failed -ne 0 ]; then
    echo "=== model self test: FAIL"
    exit 1
fi
echo "=== model self test: PASS"
