#!/bin/sh
# run.sh <build directory>: the model's self-test and both simulations, then one summary line
set -u
build=$1
passed=0
failed=0

for name in rules full wrap; do
  # the self-test log is kept out of the mutants' search for broken rules
  if [ "$name" = rules ]; then
    program=$build/rules/Vtb_sdram_rules
    log=$build/rules/rules.log
  else
    program=$build/$name/Vtb_capture
    log=$build/$name/simulation.log
  fi
  if timeout 1200 "$program" > "$log" 2>&1; then
    status=0
  else
    status=1
  fi
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  # the self-test breaks every rule on purpose, so only its failures are shown
  if [ "$name" = rules ]; then
    grep -E '^FAIL' "$log" | sed "s/^/$name: /"
  else
    grep -E '^(FAIL|ERROR|full rate:|saturated:|sdram:|readout:)' "$log" | sed "s/^/$name: /"
  fi
  if [ -n "$summary" ]; then
    set -- $summary
    passed=$((passed + $1))
    failed=$((failed + $3))
    # a run that exits badly with no failure counted still fails
    if [ "$status" -ne 0 ] && [ "$3" -eq 0 ]; then
      failed=$((failed + 1))
    fi
    echo "$name: $summary"
  else
    failed=$((failed + 1))
    echo "$name: no summary line, see $log"
    tail -n 5 "$log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
