#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=build/eth_host/sim
mkdir -p $out
failed=0

rtl="rtl/common/mem_dp.sv rtl/eth/eth_host_rx.sv rtl/eth/eth_request.sv rtl/eth/eth_host_tx.sv rtl/eth/eth_host.sv"
standins="tb/unit/eth_host/eth_mac_standin.sv tb/unit/eth_host/mdio_master_standin.sv"
standins+=" tb/unit/eth_host/bus_standin.sv tb/unit/eth_host/trace_standin.sv"

# LINT
verilator --lint-only -Wall --timing --timescale 1ps/1ps rtl/common/*.sv rtl/eth/*.sv sim/ecp5/*.v \
  --top-module eth_host

# BUILD
verilator --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module tb_eth_host \
  -o tb_eth_host --Mdir $out/obj $rtl sim/ecp5/BB.v $standins tb/unit/eth_host/tb_eth_host.sv \
  > $out/build.log 2>&1 || { tail -30 $out/build.log; echo "run.sh: build failed"; exit 1; }

# CLEAN RUN
if ! timeout 600 $out/obj/tb_eth_host +verilator+seed+1 > $out/clean.log 2>&1; then
  echo "FAIL clean run crashed or timed out (log $out/clean.log)"; failed=1
fi
if grep -q "tb_eth_host: PASS" $out/clean.log; then
  grep "tb_eth_host:" $out/clean.log
else
  echo "FAIL clean run (log $out/clean.log)"; grep -m 20 "ERROR\|FAIL" $out/clean.log || true; failed=1
fi

# PLANTED FAULTS
# Each plant spoils one input of one check, which must then report its kind.
for entry in frame:frame status:response data:data replay:replay writes:writes dropped:data \
             underruns:data silence:unexpected arp:arp soft_reset:soft_reset tx:tx bus:bus trace:trace; do
  name=${entry%%:*} kind=${entry#*:}
  timeout 600 $out/obj/tb_eth_host +verilator+seed+1 +plant=$name > $out/plant_$name.log 2>&1 || true
  if grep -q "tb_eth_host: FAIL" $out/plant_$name.log && grep -q "ERROR \[$kind\]" $out/plant_$name.log; then
    echo "plant $name: caught, $(grep -m1 "ERROR \[$kind\]" $out/plant_$name.log)"
  else
    echo "FAIL plant $name was not caught as [$kind] (log $out/plant_$name.log)"; failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "run.sh: eth_host unit tests FAILED"
  exit 1
fi
echo "run.sh: eth_host unit tests passed"
