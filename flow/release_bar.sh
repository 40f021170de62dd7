#!/usr/bin/env bash
# usage: flow/release_bar.sh TARGET LABEL RESULT_PREFIX SEED...
# The release bar: the first seed, the committed one, and at least one of
# the others left "pass" in RESULT_PREFIX<seed>.result.
set -uo pipefail

target=$1
label=$2
prefix=$3
shift 3
first=$1

result() {
  cat "$prefix$1.result" 2>/dev/null
}

others=0
for n in "$@"; do
  echo "$label $n: $(result "$n" || echo none)"
  if [ "$n" != "$first" ] && [ "$(result "$n")" = pass ]; then others=$((others + 1)); fi
done
if [ "$(result "$first")" != pass ]; then
  echo "$target: committed seed $first fails"
  exit 1
fi
if [ "$others" -lt 1 ]; then
  echo "$target: none of the other seeds passes"
  exit 1
fi
echo "$target: committed seed $first and $others of the others pass"
