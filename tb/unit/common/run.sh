#!/usr/bin/env bash
# usage: tb/unit/common/run.sh [tb_name...]
set -u
source "$(dirname "$0")/sim.sh"

rtl=("$root"/rtl/common/*.sv "$root"/rtl/clock_reset.sv "$root"/sim/ecp5/*.sv)
if [ $# -gt 0 ]; then
  benches=("$@")
else
  benches=()
  for file in "$root"/tb/unit/common/tb_*.sv; do
    benches+=("$(basename "$file" .sv)")
  done
fi

# synchronizers take changes a cycle late at random, except where their
# exact latency is the subject of the test
for bench in "${benches[@]}"; do
  if [ "$bench" = tb_ebr_registered_ram ]; then
    # the block RAM tiling, with the DP16KD model in place of the black box
    SIM_DEFINES=SYNTHESIS run_both "$bench" "$root/tb/unit/common/$bench.sv" \
      "$root/rtl/common/ebr_registered_ram.sv" "$root/tb/top/dp16kd.sv"
  elif [ "$bench" = tb_sync_bits ]; then
    SIM_DEFINES="" run_both "$bench" "$root/tb/unit/common/$bench.sv" "${rtl[@]}"
  else
    SIM_DEFINES=SYNC_JITTER run_both "$bench" "$root/tb/unit/common/$bench.sv" "${rtl[@]}"
  fi
done
summary
