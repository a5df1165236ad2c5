#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=build/host_regs/sim
mkdir -p $out

rtl="rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/host/bus_target.sv rtl/host/regs_rx.sv
     rtl/host/regs_core.sv rtl/host/regs_tx.sv rtl/host/soft_reset_ctrl.sv rtl/host/status_sync.sv
     rtl/host/host_regs.sv"

# LINT
verilator --lint-only -Wall $rtl --top-module host_regs

# BUILD
verilator --binary --timing --timescale 1ps/1ps -j 0 -Wno-fatal -Wno-WIDTH --top-module tb_host_regs -o tb_host_regs \
  --Mdir $out/obj $rtl rtl/core/coef_ctrl.sv tb/unit/host_regs/tb_host_regs.sv > $out/build.log 2>&1 \
  || { cat $out/build.log; exit 1; }

# RUNS
# The plain run must pass. Each named group then runs once with one of its
# expectations wrong, and must fail.
failed=0
if timeout 600 $out/obj/tb_host_regs > $out/run.log 2>&1 && grep -q '^PASSED' $out/run.log; then
  grep -E 'checks' $out/run.log
else
  echo "FAIL host_regs (log $out/run.log)"; grep -E 'ERROR|checks' $out/run.log | head -20; failed=1
fi

for group in reset readback wzero avg bad coef counters clear inreset first midreset view status soft; do
  if timeout 600 $out/obj/tb_host_regs +break=$group > $out/break_$group.log 2>&1 \
     && grep -q '^PASSED' $out/break_$group.log; then
    echo "FAIL host_regs passed with a wrong expectation in group $group"; failed=1
  elif grep -q "ERROR .*\[$group\]" $out/break_$group.log; then
    echo "group $group fails on a wrong expectation, as it must"
  else
    echo "FAIL host_regs group $group did not run (log $out/break_$group.log)"; failed=1
  fi
done

exit $failed
