#!/usr/bin/env bash
# Each copy of eth_request carries the fault of one host model variant, and
# the unit testbench must fail on it.
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=build/eth_host/variants
mkdir -p $out
standins="tb/unit/eth_host/eth_mac_standin.sv tb/unit/eth_host/mdio_master_standin.sv"
standins+=" tb/unit/eth_host/bus_standin.sv tb/unit/eth_host/trace_standin.sv"
failed=0

variant() {
  local name=$1 from=$2 to=$3
  mkdir -p $out/$name
  sed "s/$from/$to/" rtl/eth/eth_request.sv > $out/$name/eth_request.sv
  if cmp -s rtl/eth/eth_request.sv $out/$name/eth_request.sv; then
    echo "FAIL $name: the line to change was not found"
    return 1
  fi
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module tb_eth_host \
    -o tb_eth_host --Mdir $out/$name/obj rtl/common/mem_dp.sv rtl/eth/eth_host_rx.sv $out/$name/eth_request.sv \
    rtl/eth/eth_host_tx.sv rtl/eth/eth_host.sv sim/ecp5/BB.v $standins tb/unit/eth_host/tb_eth_host.sv \
    > $out/$name/build.log 2>&1 || { echo "FAIL $name: build failed"; return 1; }
  timeout 600 $out/$name/obj/tb_eth_host > $out/$name/run.log 2>&1
  if grep -q "tb_eth_host: FAIL" $out/$name/run.log; then
    echo "$name: caught, $(grep -m1 ERROR $out/$name/run.log)"
  else
    echo "FAIL $name: not caught"
    return 1
  fi
}

# NO_SESSION: replay on the sequence number alone
variant no_session "same_session  <= session_open \&\& (session == open_session);" \
  "same_session  <= session_open;" > $out/no_session.txt &
# EXECUTE_ANY_NEW: any number other than the stored one executes
variant execute_any_new \
  "assign execute = (same_session \&\& next_in_order) || (!same_session \&\& zero_sequence);" \
  "assign execute = same_session || zero_sequence;" > $out/execute_any_new.txt &
wait
for name in no_session execute_any_new; do
  cat $out/$name.txt
  grep -q "^$name: caught" $out/$name.txt || failed=1
done
exit $failed
