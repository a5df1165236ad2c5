#!/usr/bin/env bash
set -uo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=$ROOT/build/fourstate
# Set 1 of the smoke case is in use from symbol 14, whose data frames end 793 us
# after time zero here, and those of symbol 15 end at 840 us.
STOP_NS=${STOP_NS:-845000}
# Icarus takes about 50 minutes for the 845 us on a quiet machine and over an
# hour beside the place-and-route runs of a release.
SIM_TIMEOUT=${SIM_TIMEOUT:-9000}
AVG_SHIFT=3
export TMPDIR=${TMPDIR:-/tmp}
cd "$ROOT"
mkdir -p "$OUT"

fail() {
    echo "fourstate: FAIL: $*" >&2
    exit 1
}

MODE=run
if [ "${1:-}" = selftest ]; then
    MODE=selftest
    shift
fi

# TOOLS
iverilog -V 2>/dev/null | head -1 | grep -q "version 13\." || fail "Icarus 13 is not the iverilog on the PATH"
command -v yosys > /dev/null || fail "yosys is not on the PATH"

# RTL SOURCE
source "$ROOT/tb/rtl_source.sh"
select_rtl_source "$@"

# CASE
python3 -m model.cases --case smoke --out "$OUT/case" > "$OUT/case.log" 2>&1 || fail "model.cases, see $OUT/case.log"
lane_chars=$(awk '$1 == "lane_chars" { print $2 }' "$OUT/case/case.txt")
[ -n "$lane_chars" ] || fail "no lane_chars in $OUT/case/case.txt"

# ARP REQUEST
# Broadcast from the host of tb_top (02:00:00:00:00:10, 192.168.1.10) for
# 192.168.1.50, padded to 60 bytes, with preamble, SFD and FCS.
python3 - "$OUT/arp.hex" <<'EOF' || fail "ARP frame"
import sys
import zlib

host_mac = bytes.fromhex("020000000010")
frame = bytes.fromhex("ffffffffffff") + host_mac + bytes.fromhex("0806")
frame += bytes.fromhex("0001080006040001") + host_mac + bytes([192, 168, 1, 10])
frame += bytes(6) + bytes([192, 168, 1, 50])
frame = frame.ljust(60, b"\0")
frame += zlib.crc32(frame).to_bytes(4, "little")
wire = bytes([0x55] * 7 + [0xD5]) + frame
open(sys.argv[1], "w").write("".join(f"{byte:02x}\n" for byte in wire))
EOF

# REGISTER REQUESTS
# TRAIN_LEN 4 for the M = 4 run of the smoke case, since the elaborated top
# level keeps its TRAIN_LEN_RESET of 16, then AVG_SHIFT, both before the run
# opens at 147 us, then block reads of CHANGE_GAIN to CHANGE_REF_C and of
# TRACE_STATUS to TRACE_LAST_SYMBOL. The change read is sent again at LATE_NS,
# after set 1 has been stored and its sums held.
# Each is one request in one session to the device's MAC address, padded and
# framed as the ARP request, and the answers leave on eth_txd, which is watched.
LATE_NS=780000
python3 - "$OUT/requests.hex" "$AVG_SHIFT" <<'EOF' || fail "register request frames"
import struct
import sys
import zlib


def checksum(data):
    if len(data) % 2:
        data += bytes(1)
    total = sum(struct.unpack(f"!{len(data) // 2}H", data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


host_mac, device_mac = bytes.fromhex("020000000010"), bytes.fromhex("02000000fd01")
host_ip, device_ip = bytes([192, 168, 1, 10]), bytes([192, 168, 1, 50])
wire = b""
requests = [(2, 1, 0x200, 4), (2, 1, 0x21C, int(sys.argv[2])), (1, 13, 0x22C, 0), (1, 5, 0x510, 0),
            (1, 13, 0x22C, 0)]
for sequence, (op, count, address, value) in enumerate(requests):
    payload = struct.pack("!IHBBII", 0x5EED0001, sequence, op, count, address, value)
    udp = struct.pack("!HHHH", 50000, 4660, 8 + len(payload), 0) + payload
    pseudo = host_ip + device_ip + struct.pack("!BBH", 0, 17, len(udp))
    udp = udp[:6] + struct.pack("!H", checksum(pseudo + udp) or 0xFFFF) + udp[8:]
    ip = struct.pack("!BBHHHBBH4s4s", 0x45, 0, 20 + len(udp), sequence, 0x4000, 64, 17, 0, host_ip, device_ip)
    ip = ip[:10] + struct.pack("!H", checksum(ip)) + ip[12:]
    frame = (device_mac + host_mac + bytes.fromhex("0800") + ip + udp).ljust(60, bytes(1))
    frame += zlib.crc32(frame).to_bytes(4, "little")
    wire += bytes([0x55] * 7 + [0xD5]) + frame
open(sys.argv[1], "w").write("".join(f"{byte:02x}\n" for byte in wire))
EOF

# ELABORATION
# Icarus 13 cannot read the RTL itself (inside, array slices on ports, members
# of unpacked struct arrays), so the synthesis front end elaborates it with the
# hierarchy kept and writes plain Verilog. The waits of the PHY, MDIO and trace
# units are those of tb_top, except that the SDRAM waits 10 us instead of 102
# before its first command, so that its commands are seen inside the run.
overrides="$(tb_top_overrides)" || exit 1
overrides=$(echo "$overrides" | sed -E 's/SDRAM_INIT_CYCLES=[0-9]+/SDRAM_INIT_CYCLES=1000/')
echo "fourstate: top-level parameters $overrides"
started=$SECONDS
rm -f "$OUT/elaborated.v" "$OUT/diabase_fdx_top.v" "$OUT/tb_fourstate.vvp"
yosys -q -l "$OUT/elaborate.log" -p "
    read_slang -f $FILES -v flow/cells_extra_bb.v -v $(yosys-config --datdir)/ecp5/cells_bb.v --top diabase_fdx_top --keep-hierarchy $overrides
    hierarchy -top diabase_fdx_top
    bwmuxmap
    write_verilog -noattr $OUT/elaborated.v" || fail "elaboration, see $OUT/elaborate.log"
python3 tb/fourstate/x_select.py "$OUT/elaborated.v" "$OUT/diabase_fdx_top.v" || fail "select rewrite"

# Every reset synchronizer instance of the top level is watched.
python3 - "$OUT/diabase_fdx_top.v" "$OUT/reset_watch.svh" <<'EOF' || fail "reset list"
import re
import sys

text = open(sys.argv[1]).read()
top = text[text.index("\nmodule diabase_fdx_top("):]
top = top[:top.index("\nendmodule")]
outputs = re.findall(r"\\reset_sync\$\S+\s+\S+\s+\((?:[^;]*?)\.rst_out_n\((\w+)\)", top)
if not outputs:
    sys.exit("no reset_sync instance found in the top level")
with open(sys.argv[2], "w") as out:
    for name in outputs:
        out.write(f"  `WATCH(0, dut.{name})\n")
print("fourstate: resets watched:", " ".join(outputs))
EOF

# Every coefficient RAM half of the cancellers is watched on its store port.
python3 - "$OUT/diabase_fdx_top.v" "$OUT/store_watch.svh" <<'EOF' || fail "coefficient RAM list"
import re
import sys

text = open(sys.argv[1]).read()
paths = re.findall(r"^module \\mem_tdp\$diabase_fdx_top\.u_core\.(g_canc\[\d\]\.canc)\.(\S+) \(", text, re.M)
if len(paths) != 36:
    sys.exit(f"{len(paths)} coefficient RAM halves found in the cancellers, 36 expected")
with open(sys.argv[2], "w") as out:
    for canceller, ram in paths:
        ram = f"dut.u_core.\\{canceller} .\\{ram} "
        out.write(f"  `WATCH_STORE(3, {ram}.clk, {ram}.b_en, {ram}.b_we, {ram}.b_wdata)\n")
print(f"fourstate: {len(paths)} coefficient RAM halves watched on their store port")
EOF

# COMPILE
iverilog -g2012 -I "$OUT" -o "$OUT/tb_fourstate.vvp" -s tb_fourstate \
    tb/fourstate/tb_fourstate.sv "$OUT/diabase_fdx_top.v" sim/ecp5/*.v > "$OUT/compile.log" 2>&1 \
    || { grep -v warning "$OUT/compile.log" | head -20 >&2; fail "iverilog, see $OUT/compile.log"; }
echo "fourstate: elaborated and compiled in $((SECONDS - started)) s"

# RUN
simulate() {
    local name=$1; shift
    local started=$SECONDS
    timeout "$SIM_TIMEOUT" vvp -n "$OUT/tb_fourstate.vvp" +case="$OUT/case" +lane_chars="$lane_chars" \
        +ehxplll_lock_ns=1000 +stop_ns="$STOP_NS" +arp="$OUT/arp.hex" "$@" > "$OUT/$name.log" 2>&1
    local status=$?
    grep "^tb_fourstate" "$OUT/$name.log"
    echo "fourstate: $name simulated $STOP_NS ns in $((SECONDS - started)) s, exit $status (124 is a time-out)"
    [ $status -eq 0 ] && grep -q "^tb_fourstate: PASS" "$OUT/$name.log"
}

case $MODE in
    run)
        simulate run +requests="$OUT/requests.hex" +avg_shift="$AVG_SHIFT" +late_from=4 +late_ns="$LATE_NS" \
            || fail "unknown values after release, no progress or no first update, see $OUT/run.log"
        echo "fourstate: PASS"
        ;;
    selftest)
        # The plants fall 7.6 us into the run, so the self test stops at 40 us.
        STOP_NS=40000
        # Each planted unknown must fail the run and be named.
        if simulate plant_x +plant=x; then
            fail "the planted unknown on core_run was not caught"
        fi
        grep -q "dut.core_run = x" "$OUT/plant_x.log" || fail "the planted unknown on core_run was not reported by name"
        if simulate plant_x_eth +plant=x_eth; then
            fail "the planted unknown on the Ethernet request state was not caught"
        fi
        grep -q "dut.u_eth_host.u_request.state = x" "$OUT/plant_x_eth.log" \
            || fail "the planted unknown on the Ethernet request state was not reported by name"
        if simulate plant_x_change +plant=x_change; then
            fail "the planted unknown on the change counts was not caught"
        fi
        grep -q "dut.status_change_count = x" "$OUT/plant_x_change.log" \
            || fail "the planted unknown on the change counts was not reported by name"
        if simulate plant_x_store +plant=x_store; then
            fail "the planted unknown on a coefficient store enable was not caught"
        fi
        grep -q 'g_bank\[1\].g_resp\[0\].g_part\[0\].coef .b_wdata = en x' "$OUT/plant_x_store.log" \
            || fail "the planted unknown on a coefficient store enable was not reported by name"
        if simulate plant_x_trace +plant=x_trace; then
            fail "the planted unknown on TRACE_LAST_SYMBOL was not caught"
        fi
        grep -q "dut.u_trace.u_capture.status_last_symbol = x" "$OUT/plant_x_trace.log" \
            || fail "the planted unknown on TRACE_LAST_SYMBOL was not reported by name"
        echo "fourstate: selftest PASS (planted unknowns on core_run, the Ethernet request state, the change counts, a coefficient store enable and TRACE_LAST_SYMBOL caught)"
        ;;
esac
