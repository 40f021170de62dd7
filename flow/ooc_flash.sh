#!/usr/bin/env bash
# usage: flow/ooc_flash.sh OUT_DIR [SEED]
set -euo pipefail

out=${1:?"usage: flow/ooc_flash.sh OUT_DIR [SEED]"}
seed=${2:-1}
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"

# synthesis
sources=("$root/rtl/pucch_pkg.sv" "$root/rtl/common/sync_bits.sv" "$root"/rtl/flash/*.sv)
if ! yosys -q -l "$out/yosys.log" -p "read_slang --empty-blackboxes -v $(yosys-config --datdir)/ecp5/cells_bb.v \
    ${sources[*]} --top flash_port; synth_ecp5 -nowidelut -top flash_port -json $out/flash_port.json; \
    tee -q -o $out/stat.txt stat" > /dev/null; then
  echo "ooc_flash.sh: synthesis failed, see $out/yosys.log" >&2
  exit 1
fi

# each clock a third above its use: ref_clk 25 MHz, dp_clk 75 MHz
cat > "$out/clocks.py" <<'EOF'
ctx.addClock("ref_clk", 33.3)
ctx.addClock("dp_clk", 100)
EOF

# place and route
if ! nextpnr-ecp5 -q --85k --package CABGA554 --speed 7 --out-of-context --placer static --router router2 \
    --seed "$seed" --pre-pack "$out/clocks.py" --json "$out/flash_port.json" --write "$out/routed.json" \
    --report "$out/report.json" --detailed-timing-report --log "$out/nextpnr.log" > "$out/nextpnr.stdout" 2>&1; then
  echo "ooc_flash.sh: nextpnr-ecp5 failed, see $out/nextpnr.log" >&2
  tail -n 5 "$out/nextpnr.stdout" >&2
  exit 1
fi

# the last two figures are those after routing
grep -E "TRELLIS_COMB:|TRELLIS_FF:|DP16KD:" "$out/nextpnr.log"
grep -E "Max frequency for clock" "$out/nextpnr.log" | tail -n 2
grep -E "Max delay posedge" "$out/nextpnr.log" | tail -n 3
