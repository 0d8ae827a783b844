#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
work=${LATENCY_WORK:-build/latency}
mkdir -p $work
{
  echo $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  echo $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  echo $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
  echo $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  ls ${RTL_DIR:-rtl}/*.sv
  echo tb/latency_tb.sv
} > $work/files.f

tools/simulate.sh latency_tb $work/files.f "$@" > $work/run.log 2>&1 || true
grep -E "^(probe|FIGURE|BENCH)" $work/run.log
tail -n 1 $work/run.log | grep -q "^BENCH PASS"
