#!/usr/bin/env bash
# Out-of-context timing of each unit. nextpnr may finish short of the target here, and
# timing_summary.py judges every clock against it. An entry is unit:MHz for one target
# on every clock, or unit:clock=MHz,clock=MHz for a target per clock.
set -euo pipefail
out=${OOC_OUT:-build/ooc}
mkdir -p $out

units=${UNITS:-"fft_rx:67 correlator:67 canceller:67 denoiser:67 coef_ctrl:67 port_aligner:67 fdx_core:67 link_rx:clk_rx=200,clk_core=67 link_tx:clk_tx=200,clk_rx=200,clk_core=67 eth_host:clk_eth=167,eth_rxc=167 host_regs:clk_eth=167,clk_rx=200,clk_core=67,clk_tx=200,ref_clk=33 trace:clk_core=67,clk_sdram=133,clk_eth=167 sdram_ctrl:clk_sdram=133,clk_eth=167"}
seed=${SEED:-1}

run_unit() {
  local unit=${1%%:*} targets=${1#*:}
  local timing=(--freq "$targets")
  if [[ $targets == *=* ]]; then
    : > $out/$unit.clocks.py
    for target in ${targets//,/ }; do
      echo "ctx.addClock(\"${target%%=*}\", ${target#*=})" >> $out/$unit.clocks.py
    done
    timing=(--pre-pack $out/$unit.clocks.py)
  fi

  yosys -q -l $out/$unit.yosys.log -p "read_slang -f rtl/files.f -v flow/ooc_io_cells.v --top $unit; hierarchy -top $unit; synth_ecp5 -nowidelut -top $unit -json $out/$unit.json; tee -q -o $out/$unit.stat stat"
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context "${timing[@]}" \
    --json $out/$unit.json --placer static --seed "$seed" --timing-allow-fail \
    --report $out/$unit.report.json --log $out/$unit.nextpnr.log
}

pids=()
for entry in $units; do
  run_unit "$entry" > $out/${entry%%:*}.out 2>&1 &
  pids+=($!)
done

status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done

python3 tools/timing_summary.py --ooc $out $units || status=1
exit $status
