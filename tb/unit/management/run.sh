#!/bin/sh
# usage: tb/unit/management/run.sh [build directory] [source root]
# Icarus runs these benches, because the checks of the PHY model need the
# strength of MDIO to tell a released line from a driven one.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/management}
source=${2:-$root}
passed=0
failed=0

here=$source/tb/unit/management
model=$source/tb/models/mdio_phy.sv
rtl="$source/rtl/pucch_pkg.sv $source/rtl/management/*.sv $source/sim/ecp5/delayf.sv"

# run NAME TOP DELAY SOURCES...
run() {
  name=$1
  top=$2
  delay=$3
  shift 3
  dir=$build/$name
  log=$dir/simulation.log
  mkdir -p "$dir"
  if iverilog -g2012 -P"$top.OUTPUT_DELAY_NS=$delay" -s "$top" -o "$dir/sim.vvp" "$@" \
       > "$dir/build.log" 2>&1; then
    timeout 600 vvp -n "$dir/sim.vvp" > "$log" 2>&1
    status=$?
  else
    cp "$dir/build.log" "$log"
    status=1
  fi
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  # the model bench provokes violations on purpose, so only its failures are shown
  if [ "$top" = tb_mdio_phy ]; then
    grep -E '^(FAIL|time-out)' "$log" | sed "s/^/$name: /"
  else
    grep -E '^(FAIL|mdio_phy|time-out|power-up pulse:|frames:)' "$log" | sed "s/^/$name: /"
  fi
  if [ -n "$summary" ]; then
    set -- $summary
    passed=$((passed + $1))
    failed=$((failed + $3))
    if [ "$status" -ne 0 ] && [ "$3" -eq 0 ]; then
      failed=$((failed + 1))
    fi
    echo "$name: $summary"
  else
    failed=$((failed + 1))
    echo "$name: no summary line, see $log"
    tail -n 5 "$log"
  fi
}

# the model against a master driven by the bench
run model tb_mdio_phy 300.0 "$model" "$here/tb_mdio_phy.sv"

# the block with a PHY that answers at once and one that answers 300 ns late
for delay in 0.0 300.0; do
  # shellcheck disable=SC2086
  run "management-${delay%.0}ns" tb_management "$delay" $rtl "$model" "$here/tb_management.sv"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
