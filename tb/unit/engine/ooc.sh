#!/bin/sh
# ooc.sh <output directory> <MHz> <seed>...
# The static placer never legalised the pair's block RAMs (overlap stuck at
# 33%), so the heap placer is the default.
set -u
out=$1
frequency=$2
shift 2
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
mkdir -p "$out"

rtl="$root/rtl/pucch_pkg.sv $root/rtl/common/dsp_multiply.sv \
$root/rtl/engine/engine_block_ram.sv $root/rtl/engine/engine_lut_ram.sv \
$root/rtl/accumulator_bank.sv $root/rtl/correlation_engine.sv $here/engine_pair.sv"
cells_bb="$(yosys-config --datdir)/ecp5/cells_bb.v"
yosys -q -l "$out/synth.log" -p "read_slang --empty-blackboxes -v $cells_bb $rtl --top engine_pair; synth_ecp5 -top engine_pair -json $out/engine_pair.json" \
  || { echo "synthesis failed, see $out/synth.log"; exit 1; }

for seed in "$@"; do
  (bash "$root/flow/nextpnr.sh" --85k --package CABGA554 --speed 7 --out-of-context \
     --placer "${PLACER:-heap}" --freq "$frequency" --seed "$seed" --json "$out/engine_pair.json" > "$out/pnr-$seed.log" 2>&1
   echo $? > "$out/pnr-$seed.status") &
done
wait

# nextpnr reports "finished normally" even after a timing failure, and its estimates before
# routing may fail, so the exit status and the last figure decide
status=0
for seed in "$@"; do
  routed=$(grep "Max frequency for clock 'dp_clk'" "$out/pnr-$seed.log" | tail -n 1)
  fmax=$(echo "$routed" | sed -n 's/.*: \([0-9.]*\) MHz.*/\1/p')
  if [ "$(cat "$out/pnr-$seed.status" 2>/dev/null)" = 0 ] && [ -n "$fmax" ] &&
     echo "$routed" | grep -q "PASS at" && ! grep -q "^ERROR" "$out/pnr-$seed.log"; then
    echo "seed $seed: $fmax MHz"
  else
    echo "seed $seed: failed at $frequency MHz (${fmax:-no} MHz), see $out/pnr-$seed.log"
    status=1
  fi
done
grep -E "(LUT4|TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD|MULT18X18D):" "$out/pnr-$1.log" | head -n 6
exit $status
