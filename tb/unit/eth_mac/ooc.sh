#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp
out=build/eth_mac/ooc
mkdir -p $out

sources="rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/common/mem_dp_2clk.sv rtl/common/async_fifo.sv"
sources+=" rtl/eth/eth_crc32.sv rtl/eth/eth_mac_rx.sv rtl/eth/eth_mac_tx.sv rtl/eth/eth_mac_core.sv rtl/eth/eth_mac.sv rtl/eth/mdio_master.sv"
target=${FREQ:-167}
seed=${SEED:-1}

for unit in ${*:-eth_mac_core mdio_master}; do
  yosys -q -l $out/$unit-yosys.log -p "read_slang $sources -v flow/cells_extra_bb.v -v /usr/local/share/yosys/ecp5/cells_bb.v --top $unit; hierarchy -top $unit; synth_ecp5 -nowidelut -top $unit -json $out/$unit.json; tee -q -o $out/$unit-stat.txt stat"

  : > $out/$unit-clocks.py
  for clock in clk_eth clk_eth90 eth_rxc; do
    if grep -q "\"$clock\"" $out/$unit.json; then
      echo "ctx.addClock(\"$clock\", $target)" >> $out/$unit-clocks.py
    fi
  done

  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --pre-pack $out/$unit-clocks.py \
    --json $out/$unit.json --placer static --seed "$seed" --timing-allow-fail \
    --report $out/$unit-report.json --log $out/$unit-nextpnr.log --quiet
  # the last report in the log is the routed one
  echo "$unit: $(grep -c . $out/$unit-clocks.py) clocks, seed $seed"
  grep "Max frequency" $out/$unit-nextpnr.log | tail -n "$(grep -c . $out/$unit-clocks.py)" | sed "s/^Info: */  /"
done

# the I/O cells need pads, so the whole MAC is only synthesized here
yosys -q -l $out/eth_mac-yosys.log -p "read_slang $sources -v flow/cells_extra_bb.v -v /usr/local/share/yosys/ecp5/cells_bb.v --top eth_mac; hierarchy -top eth_mac; synth_ecp5 -nowidelut -top eth_mac; tee -q -o $out/eth_mac-stat.txt stat"
