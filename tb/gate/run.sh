#!/usr/bin/env bash
set -uo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=$ROOT/build/gate
TB=$ROOT/tb/top
STAGE="python3 $ROOT/tools/run_stage.py"
SCENARIO=gate_avg
SIM_TIMEOUT=${SIM_TIMEOUT:-5400}
export TMPDIR=${TMPDIR:-/tmp}
cd "$ROOT"
mkdir -p "$OUT"

fail() {
    echo "gate: FAIL: $*" >&2
    exit 1
}

MODE=run
if [ "${1:-}" = selftest ]; then
    MODE=selftest
    shift
fi

# RTL SOURCE
source "$ROOT/tb/rtl_source.sh"
source "$TB/models_check.sh"
select_rtl_source "$@"

read -r case_name train_len holdoff _ <<< "$(python3 "$TB/scenario.py" info "$SCENARIO")" || fail "scenario.py info"
[ -n "$train_len" ] || fail "no training length for $SCENARIO"
[ -n "$holdoff" ] || fail "no start holdoff for $SCENARIO"
NETLIST=$OUT/diabase_fdx_m$train_len.v

# SYNTHESIS
# flow/synth.ys is taken as it stands, with the file list set and the outputs
# moved to build/gate. The top-level parameters are set as tb_top sets them,
# with the scenario's training length and the short PHY, MDIO and SDRAM waits.
grep -q '^read_slang .*-f rtl/files.f' flow/synth.ys || fail "no read_slang -f rtl/files.f in flow/synth.ys"
grep -q 'build/synth/' flow/synth.ys || fail "no build/synth/ outputs in flow/synth.ys"
overrides="-G TRAIN_LEN_RESET=$train_len -G START_HOLDOFF=$holdoff $(tb_top_overrides)" || exit 1
echo "gate: top-level parameters $overrides"
sed -e 's#build/synth/#build/gate/#g' \
    -e "/^read_slang / s#-f rtl/files.f#-f $FILES#" \
    -e "/^read_slang / s#\$# $overrides#" flow/synth.ys > "$OUT/synth.ys"
echo "write_verilog -noattr $NETLIST" >> "$OUT/synth.ys"

started=$SECONDS
$STAGE --stamp "$OUT/stamp-synth" --input-list "$FILES" --inputs "$OUT/synth.ys" flow/cells_extra_bb.v --outputs "$NETLIST" -- \
    yosys -q -l "$OUT/yosys.log" -s "$OUT/synth.ys" || fail "synthesis, see $OUT/yosys.log"
echo "gate: synthesis stage took $((SECONDS - started)) s"

# SIMULATION SOURCES
# cells_sim.v of the yosys install declares DP16KD as an empty blackbox and
# has no MULT18X18D, so only the two files that it includes are read, with
# their own includes switched off. DP16KD and MULT18X18D come from tb/gate,
# the I/O and clock primitives from sim/ecp5.
datdir=$(yosys-config --datdir)
for file in common_sim.vh ccu2c_sim.vh; do
    [ -f "$datdir/ecp5/$file" ] || fail "$datdir/ecp5/$file is missing"
done
printf '`define NO_INCLUDES\n`include "%s"\n`include "%s"\n`undef NO_INCLUDES\n' \
    "$datdir/ecp5/common_sim.vh" "$datdir/ecp5/ccu2c_sim.vh" > "$OUT/yosys_cells.v"

# tb_top sets TRAIN_LEN_RESET, START_HOLDOFF and the short waits on the top level, which the
# netlist no longer has, so the copy declares them with the values it was
# synthesized with. The soft reset flops lose the name soft_reset in synthesis,
# so the copy also declares an undriven soft_reset for the forces of tb_top.
# Those forces have no effect there, and the case's host steps do not use
# them. The bidirectional pads come out of synthesis as TRELLIS_IO cells, whose
# yosys model Verilator cannot build as a tristate, so they go back to the BB
# cell they were mapped from and take its model from sim/ecp5.
python3 - "$NETLIST" "$OUT/netlist_sim.v" $overrides <<'EOF' || fail "netlist copy"
import re
import sys
text = open(sys.argv[1]).read()
start = text.index("module diabase_fdx_top(")
end = text.index(");\n", start) + 3
names = [option.split("=") for option in sys.argv[3:] if option != "-G"]
declared = "".join(f"  parameter {name} = {value};\n" for name, value in names)
declared += "  wire [5:0] soft_reset;\n"
if re.search(r"^  wire (\[5:0\] )?soft_reset;", text[end:], re.M):
    sys.exit("the netlist has a soft_reset of its own")
text = text[:end] + declared + text[end:]
print("gate: parameters declared:", " ".join(name for name, value in names))
text, pads = re.subn(r'TRELLIS_IO #\(\s*\.DIR\("BIDIR"\)\s*\)', "BB", text)
if "TRELLIS_IO" in text:
    sys.exit("a TRELLIS_IO cell other than a bidirectional pad is in the netlist")
print(f"gate: {pads} bidirectional pads simulated as BB")
open(sys.argv[2], "w").write(text)
EOF

primitives=()
for name in BB CLKDIVF DELAYF ECLKSYNCB EHXPLLL IDDRX1F IDDRX2F ODDRX1F ODDRX2F; do
    primitives+=("sim/ecp5/$name.v")
done
models=("$OUT/yosys_cells.v" tb/gate/DP16KD.v tb/gate/MULT18X18D.v "${primitives[@]}")
boards=(tb/models/sdram_model.sv tb/models/mdio_phy_model.sv tb/models/rgmii_host_model.sv)

# Every cell of the netlist must have exactly one model.
python3 - "$OUT/netlist_sim.v" "$datdir/ecp5/common_sim.vh" "$datdir/ecp5/ccu2c_sim.vh" \
    tb/gate/DP16KD.v tb/gate/MULT18X18D.v "${primitives[@]}" <<'EOF' || fail "cell models"
import re
import sys
from collections import Counter

KEYWORDS = {"wire", "reg", "input", "output", "inout", "assign", "parameter"}
netlist = open(sys.argv[1]).read()
used = set(re.findall(r"^  ([A-Za-z_]\w*) (?:#\(|\\|[A-Za-z_])", netlist, re.M)) - KEYWORDS
defined = Counter()
for path in sys.argv[2:]:
    text = open(path).read()
    if path.endswith("common_sim.vh"):
        text = text.split("`ifndef NO_INCLUDES")[0]
    defined.update(re.findall(r"^module\s+\\?([$\w]+)", text, re.M))
missing = sorted(cell for cell in used if defined[cell] == 0)
twice = sorted(cell for cell, count in defined.items() if count > 1)
print("gate: cells in the netlist:", " ".join(sorted(used)))
if missing:
    sys.exit(f"no model for {' '.join(missing)}")
if twice:
    sys.exit(f"more than one model for {' '.join(twice)}")
EOF

# BUILD
# The Verilator options are those of tb/top/run.sh.
build() {
    local netlist=$1 obj=$2
    local testbench=("$TB/tb_code_pkg.sv" "${models[@]}" "$netlist" "${boards[@]}" "$TB/tb_lane_monitor.sv" "$TB/tb_top.sv")
    local started=$SECONDS
    mkdir -p "$obj"
    $STAGE --stamp "$obj/stamp" --inputs "${testbench[@]}" "$datdir/ecp5/common_sim.vh" "$datdir/ecp5/ccu2c_sim.vh" \
        --outputs "$obj/Vtb_top" -- \
        bash -c "verilator --binary --timing -j 0 --top-module tb_top -GTRAIN_LEN=$train_len \
            --timescale 1ps/1ps --x-assign unique --x-initial unique \
            -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
            -CFLAGS -O2 --Mdir $obj ${testbench[*]} > $obj/build.log 2>&1" \
        || { grep -E '%Error' "$obj/build.log" | head -20 >&2; return 1; }
    echo "gate: Verilator stage for $(basename "$netlist") took $((SECONDS - started)) s"
}

# RUN
# The case gate_avg holds its own host steps, so the RGMII, MDIO and SDRAM
# pins carry traffic while the lanes are checked, and its second set is
# averaged. The long set runs the same case on the RTL.
grep -q "^host:" "tests/cases/$case_name.yaml" || fail "case $case_name has no host steps"
rm -rf "$OUT/case"
python3 -m model.cases --case "$case_name" --out "$OUT/case" > "$OUT/case.log" 2>&1 \
    || fail "$SCENARIO case, see $OUT/case.log"

check_run() {
    local run_dir=$1 failed=0
    check_board_models "$run_dir/sim.log" || failed=1
    python3 "$TB/check_host.py" windows --run "$run_dir" --config "$run_dir/config.json" || failed=1
    python3 "$TB/check.py" --case "$OUT/case" --run "$run_dir" --config "$run_dir/config.json" || failed=1
    python3 "$TB/check_host.py" check --case "$OUT/case" --run "$run_dir" || failed=1
    return $failed
}

simulate() {
    local binary=$1 run_dir=$2
    rm -rf "$run_dir"
    python3 "$TB/scenario.py" prepare "$SCENARIO" --case-dir "$OUT/case" --run-dir "$run_dir" || return 1
    local plusargs
    mapfile -t plusargs < "$run_dir/plusargs.txt"
    local started=$SECONDS
    timeout "$SIM_TIMEOUT" "$binary" "${plusargs[@]}" > "$run_dir/sim.log" 2>&1
    local status=$?
    tail -3 "$run_dir/sim.log"
    echo "gate: $SCENARIO simulated in $((SECONDS - started)) s, exit $status (124 is a time-out)"
    check_run "$run_dir"
    local verdict=$?
    [ $status -eq 0 ] && [ $verdict -eq 0 ]
}

case $MODE in
    run)
        build "$OUT/netlist_sim.v" "$OUT/obj_m$train_len" || fail "Verilator build, see $OUT/obj_m$train_len/build.log"
        simulate "$OUT/obj_m$train_len/Vtb_top" "$OUT/run/$SCENARIO" || fail "$SCENARIO on the synthesized netlist"
        echo "gate: $SCENARIO PASS on the synthesized netlist"
        ;;
    selftest)
        # One canceller multiplier of port 0 is made to read its A operand as
        # unsigned, so the tones of that port must fail the check.
        export PLANT_AT='  MULT18X18D \u_core.g_canc[0].canc.op_x_i[0]_MULT18X18D_B9 '
        awk '
            index($0, ENVIRON["PLANT_AT"]) == 1 { inside = 1 }
            inside && /\.SIGNEDA\(1.h1\)/ { sub(/1.h1/, "1'"'"'h0"); inside = 0; planted++ }
            { print }
            END { if (planted != 1) exit 1 }' "$OUT/netlist_sim.v" > "$OUT/netlist_fault.v" \
            || fail "the multiplier to plant the fault in was not found"
        build "$OUT/netlist_fault.v" "$OUT/obj_m${train_len}_fault" || fail "Verilator build of the planted netlist"
        log=$OUT/run/${SCENARIO}_fault.log
        mkdir -p "$OUT/run"
        simulate "$OUT/obj_m${train_len}_fault/Vtb_top" "$OUT/run/${SCENARIO}_fault" > "$log" 2>&1
        status=$?
        cat "$log"
        [ $status -ne 0 ] || fail "the planted multiplier fault passed the check"
        grep -q "FAIL tones" "$log" || fail "the planted multiplier fault failed the run, but not on the tones"

        # One word of the trace readout in a copy of the clean run is flipped,
        # which the host check alone must reject.
        clean=$OUT/run/$SCENARIO
        doctored=$OUT/run/${SCENARIO}_host_word
        [ -f "$clean/host.log" ] || fail "no clean run in $clean, run tb/gate/run.sh first"
        rm -rf "$doctored"
        cp -r "$clean" "$doctored"
        python3 - "$clean/host.log" "$doctored/host.log" <<'EOF' || fail "no trace response to doctor in $clean/host.log"
import sys
lines = open(sys.argv[1]).read().splitlines(keepends=True)
for number, line in enumerate(lines):
    fields = line.split()
    if fields[:1] == ["rsp"] and fields[-1].startswith("record") and len(fields) > 10:
        fields[9] = f"{int(fields[9], 16) ^ 1:08x}"
        lines[number] = " ".join(fields) + "\n"
        break
else:
    sys.exit("no trace response")
open(sys.argv[2], "w").writelines(lines)
EOF
        if check_run "$doctored" > "$doctored/check.log" 2>&1; then
            fail "the flipped trace word passed the check"
        fi
        grep -q "FAIL trace" "$doctored/check.log" || fail "the flipped trace word failed the run, but not on the trace check"
        echo "gate: flipped trace word caught"
        echo "gate: selftest PASS (flipped trace word and planted multiplier fault caught)"
        ;;
esac
