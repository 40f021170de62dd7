#!/usr/bin/env bash
# usage: flow/release.sh [STAGE...]
# Runs every release stage, or only the stages given, and lists each result
# and time in build/release/summary.md. The stages run in five lanes side by
# side: those of tb/top/run.py, which share its build folders, one after
# another; the upgrade image's seeds and then the flash image, which takes
# the committed seed's route from them; the golden image of the release
# before, which the flash image waits for; the unit benches on their planted
# faults; and the rest. A failed stage does not stop the others, and the
# script fails if any stage failed.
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

simulation=(ci full coverage netlist fourstate)
implementation=(upgrade-seeds flash-image)
golden=(golden)
other=(golden-role sizes capture-full model stats ooc)
faults=(mutants-flash mutants-management mutants-capture mutants-detector mutants-engine)

for stage in "$@"; do
  if [[ " ${simulation[*]} ${implementation[*]} ${golden[*]} ${other[*]} ${faults[*]} " != *" $stage "* ]]; then
    echo "release: $stage is not a release stage" >&2
    exit 1
  fi
done

# flash-image rebuilds the golden image itself when it finds none, so it
# starts only after the golden lane has left its result
wait_for_golden() {
  if [ "$only" = "  " ] || [[ $only == *" golden "* ]]; then
    while [ ! -f "$out/golden.row" ]; do sleep 20; done
  fi
}

start=$(date +%s)
run_lane simulation "${simulation[@]}" &
(run_lane implementation upgrade-seeds; wait_for_golden; run_lane implementation flash-image) &
run_lane golden "${golden[@]}" &
run_lane other "${other[@]}" &
run_lane faults "${faults[@]}" &
wait

summary=$out/summary.md
{
  echo "| Stage | Lane | Result | Minutes | Log |"
  echo "|---|---|---|---:|---|"
  for stage in "${simulation[@]}" "${implementation[@]}" "${golden[@]}" "${other[@]}" "${faults[@]}"; do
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
