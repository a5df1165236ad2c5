#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp
out=build/eth_host/ooc
mkdir -p $out

common="rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/common/mem_dp.sv rtl/common/mem_dp_2clk.sv rtl/common/async_fifo.sv"
mac="rtl/eth/eth_crc32.sv rtl/eth/eth_mac_rx.sv rtl/eth/eth_mac_tx.sv rtl/eth/eth_mac_core.sv rtl/eth/mdio_master.sv"
host="rtl/eth/eth_host_rx.sv rtl/eth/eth_request.sv rtl/eth/eth_host_tx.sv"
target=${FREQ:-167}
seed=${SEED:-1}
failed=0

# The I/O cells of the MAC and the MDIO pad need pins, so eth_host itself is
# only synthesized, and eth_host_ooc goes through place and route.
yosys -q -l $out/eth_host-yosys.log -p "read_slang $common $mac rtl/eth/eth_mac.sv $host rtl/eth/eth_host.sv -v flow/cells_extra_bb.v -v /usr/local/share/yosys/ecp5/cells_bb.v --top eth_host; hierarchy -top eth_host; synth_ecp5 -nowidelut -top eth_host; tee -q -o $out/eth_host-stat.txt stat"

for unit in ${*:-eth_request eth_host_rx eth_host_tx eth_host_ooc}; do
  yosys -q -l $out/$unit-yosys.log -p "read_slang $common $mac $host tb/unit/eth_host/eth_host_ooc.sv --top $unit; hierarchy -top $unit; synth_ecp5 -nowidelut -top $unit -json $out/$unit.json; tee -q -o $out/$unit-stat.txt stat"

  : > $out/$unit-clocks.py
  for clock in clk clk_eth eth_rxc; do
    if grep -q "\"$clock\"" $out/$unit.json; then
      echo "ctx.addClock(\"$clock\", $target)" >> $out/$unit-clocks.py
    fi
  done

  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --pre-pack $out/$unit-clocks.py \
    --json $out/$unit.json --placer static --seed "$seed" --timing-allow-fail \
    --report $out/$unit-report.json --log $out/$unit-nextpnr.log --quiet
  echo "$unit:"
  grep "Max frequency" $out/$unit-nextpnr.log | tail -2 | sed "s/^Info: */  /"
  python3 - $out/$unit-report.json $target <<'PY' || failed=1
import json, sys
report = json.load(open(sys.argv[1]))
short = [(c, f["achieved"]) for c, f in report["fmax"].items() if f["achieved"] < float(sys.argv[2])]
for clock, mhz in short:
    print(f"  FAIL {clock}: {mhz:.1f} MHz")
sys.exit(1 if short else 0)
PY
done
exit $failed
