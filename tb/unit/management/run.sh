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
rtl="$source/rtl/pucch_pkg.sv $source/rtl/common/sync_bits.sv $source/rtl/management/*.sv $source/sim/ecp5/delayf.sv"

# run NAME TOP PARAMETERS SOURCES...
run() {
  name=$1
  top=$2
  parameters=$3
  shift 3
  dir=$build/$name
  log=$dir/simulation.log
  mkdir -p "$dir"
  # shellcheck disable=SC2086
  if iverilog -g2012 $parameters -s "$top" -o "$dir/sim.vvp" "$@" \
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
run model tb_mdio_phy -Ptb_mdio_phy.OUTPUT_DELAY_NS=300.0 "$model" "$here/tb_mdio_phy.sv"

# The block with a PHY that answers at once and one that answers 300 ns
# late. The first has the receive setting's reset value at zero and a search
# window shorter than the wait for confirmation, the second a reset value of
# its own and the window longer.
bench=tb_management
# shellcheck disable=SC2086
run management-0ns $bench "-P$bench.OUTPUT_DELAY_NS=0.0 -P$bench.RX_DEFAULT_FPGA_DELAY=0 \
  -P$bench.RX_DEFAULT_TAPS=0 -P$bench.RX_CONFIRM_CYCLES=4000 -P$bench.RX_SEARCH_CYCLES=3000" \
  $rtl "$model" "$here/tb_management.sv"
# shellcheck disable=SC2086
run management-300ns $bench "-P$bench.OUTPUT_DELAY_NS=300.0 -P$bench.RX_DEFAULT_FPGA_DELAY=1 \
  -P$bench.RX_DEFAULT_TAPS=50 -P$bench.RX_CONFIRM_CYCLES=2500 -P$bench.RX_SEARCH_CYCLES=5000" \
  $rtl "$model" "$here/tb_management.sv"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
