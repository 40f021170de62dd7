#!/usr/bin/env bash
# usage: flow/release.sh [STAGE...]
# With stages given, only those run, in their lanes.
# Runs every release stage and lists its result and time in
# build/release/summary.md. The stages run in three lanes side by side:
# those of tb/top/run.py, which share its build folders, one after another;
# the place and route runs, since flash-image routes the committed seed
# again after make seeds; and the rest. A failed stage does not stop the
# others, and the script fails if any stage failed.
set -uo pipefail

out=build/release
mkdir -p "$out"
rm -f "$out"/*.row

only=" $* "

run_lane() {
  local lane=$1 stage start result minutes
  shift
  for stage in "$@"; do
    if [ "$only" != "  " ] && [[ $only != *" $stage "* ]]; then
      continue
    fi
    start=$(date +%s)
    if make --no-print-directory "$stage" > "$out/$stage.log" 2>&1; then
      result=pass
    else
      result=FAIL
    fi
    minutes=$(awk -v s="$(( $(date +%s) - start ))" 'BEGIN { printf "%.1f", s / 60 }')
    echo "| make $stage | $lane | $result | $minutes | $out/$stage.log |" > "$out/$stage.row"
    echo "release: make $stage: $result in $minutes min"
  done
}

start=$(date +%s)
run_lane simulation ci full coverage netlist fourstate &
run_lane implementation seeds flash-image &
run_lane other capture-full model stats ooc &
wait

summary=$out/summary.md
{
  echo "| Stage | Lane | Result | Minutes | Log |"
  echo "|---|---|---|---:|---|"
  for stage in ci full coverage netlist fourstate seeds flash-image capture-full model stats ooc; do
    if [ -f "$out/$stage.row" ]; then
      cat "$out/$stage.row"
    elif [ "$only" != "  " ] && [[ $only != *" $stage "* ]]; then
      echo "| make $stage | | not run | | |"
    else
      echo "| make $stage | | FAIL (no result) | | |"
    fi
  done
  echo
  echo "Commit $(git rev-parse --short HEAD), $(awk -v s="$(( $(date +%s) - start ))" 'BEGIN { printf "%.1f", s / 60 }') minutes in all."
} > "$summary"
cat "$summary"
! grep -q "FAIL" "$summary"
