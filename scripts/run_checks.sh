#!/usr/bin/env bash
# Check runner
# Runs each "name|command" line of a check list, keeps every log under build/checks/,
# and ends with the count of passed and failed checks.
set -uo pipefail

list="$1"
logs="build/checks"
mkdir -p "$logs"

passed=0
failed=0
failures=()

while IFS='|' read -r name command; do
  case "$name" in
    ''|'#'*) continue ;;
  esac
  log="$logs/$name.log"
  echo "check $name: $command"
  start=$(date +%s)
  bash -c "$command" >"$log" 2>&1 </dev/null
  status=$?
  seconds=$(( $(date +%s) - start ))
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "check $name: pass (${seconds} s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "check $name: FAIL with exit $status (${seconds} s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
done <"$list"

if [ "${#failures[@]}" -gt 0 ]; then
  echo "failed checks: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
