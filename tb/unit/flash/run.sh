#!/usr/bin/env bash
# usage: tb/unit/flash/run.sh [bench...], outputs in $BUILD (default build/flash),
# sources from $SOURCE (default the checkout)
set -u
root=${SOURCE:-$(cd "$(dirname "$0")/../../.." && pwd)}
here=$root/tb/unit/flash
build=${BUILD:-$root/build/flash}
mkdir -p "$build"
passed=0
failed=0

models=("$root/tb/models/spi_flash.sv" "$root/tb/models/fpga_config.sv")
rtl=("$root/rtl/pucch_pkg.sv" "$root"/rtl/common/*.sv "$root"/rtl/flash/*.sv "$root/sim/ecp5/usrmclk.sv")

if [ $# -gt 0 ]; then
  benches=("$@")
else
  benches=(lint tb_flash_models tb_flash tb_flash_separate)
fi

fail() {
  failed=$((failed + 1))
  echo "FAIL  $1"
  [ -f "${2:-}" ] && tail -n 8 "$2" | sed 's/^/      /'
}

lint() {
  local log=$build/lint.log
  : > "$log"
  for top in spi_flash fpga_config; do
    if verilator --lint-only -Wall --timing "$here/lint.vlt" "${models[@]}" --top-module "$top" >> "$log" 2>&1; then
      passed=$((passed + 1))
      echo "pass  lint $top"
    else
      fail "lint $top" "$log"
    fi
  done
  if [ ! -f "$root/rtl/flash/flash_port.sv" ]; then
    fail "lint flash_port: rtl/flash/flash_port.sv missing"
  elif verilator --lint-only -Wall "$root/rtl/lint.vlt" "${rtl[@]}" --top-module flash_port >> "$log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  lint flash_port"
  else
    fail "lint flash_port" "$log"
  fi
}

# simulate NAME TOP "DEFINES" SOURCE...
simulate() {
  local name=$1 top=$2 defines=$3; shift 3
  local dir=$build/$name
  local macros=(+define+SYNC_JITTER)
  for macro in $defines; do macros+=("+define+$macro"); done
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! verilator --binary --timing --assert --timescale 1ns/1ps -Wno-lint -Wno-style -Wno-ZERODLY -Wno-INITIALDLY -j "${JOBS:-4}" \
       "${macros[@]}" --top-module "$top" -Mdir "$dir/obj" -o sim "$@" > "$dir/build.log" 2>&1; then
    fail "$name: build" "$dir/build.log"
    return
  fi

  local start=$SECONDS
  (cd "$dir" && timeout 3600 ./obj/sim > run.log 2>&1)
  local status=$?
  grep -E '^(FAIL|ERROR|TIME)' "$dir/run.log" | head -n 40
  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$dir/run.log" | tail -n 1)
  if [ -z "$summary" ]; then
    fail "$name: no summary line (exit $status)" "$dir/run.log"
    return
  fi
  set -- $summary
  passed=$((passed + $1))
  failed=$((failed + $3))
  # a run that ends badly with nothing counted still fails
  if [ "$status" -ne 0 ] && [ "$3" -eq 0 ]; then
    fail "$name: exit $status" "$dir/run.log"
  fi
  echo "$name: $summary in $((SECONDS - start)) s"
}

for bench in "${benches[@]}"; do
  case $bench in
    lint)
      lint ;;
    tb_flash_models)
      simulate tb_flash_models tb_flash_models "" "$here/flash_image_pkg.sv" "${models[@]}" "$here/tb_flash_models.sv" ;;
    # the device's clocking, then flash_clk apart from dp_clk
    tb_flash|tb_flash_separate)
      defines=""
      [ "$bench" = tb_flash_separate ] && defines=SEPARATE_FLASH_CLOCK
      if [ -f "$root/rtl/flash/flash_port.sv" ]; then
        simulate "$bench" tb_flash "$defines" "${rtl[@]}" "$here/flash_image_pkg.sv" "${models[@]}" "$here/tb_flash.sv"
      else
        fail "$bench: rtl/flash/flash_port.sv missing"
      fi ;;
    *)
      fail "unknown bench $bench" ;;
  esac
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
