#!/bin/bash
# Run the cases of tests/cases/eco_judge.txt through flow/eco.sh --judge

set -u -o pipefail
project=$(cd "$(dirname "$0")/.." && pwd)
cases=${1:-$project/tests/cases/eco_judge.txt}
[ -s "$cases" ] || { echo "eco_judge_test: FAIL, no cases at $cases"; exit 1; }
status=0
count=0
while IFS='|' read -r kind before after expected; do
  kind=$(echo $kind); before=$(echo $before); after=$(echo $after); expected=$(echo $expected)
  case $kind in ''|'#'*) continue ;; esac
  "$project/flow/eco.sh" --judge "$kind" "$before" "$after" > /dev/null
  case $? in 0) got=keep ;; 1) got=drop ;; 2) got=error ;; *) got=crash ;; esac
  count=$((count + 1))
  if [ "$got" != "$expected" ]; then
    echo "eco_judge_test: MISS $kind | $before | $after: $got, expected $expected"
    status=1
  fi
done < "$cases"
[ $count -gt 0 ] || { echo "eco_judge_test: FAIL, no case read from $cases"; exit 1; }
if [ $status -eq 0 ]; then echo "eco_judge_test: PASS, $count cases"; else echo "eco_judge_test: FAIL"; fi
exit $status
