#!/usr/bin/env bash
# Check runner
# Runs each "name|command" line of a check list, keeps every log under build/checks/,
# and ends with the count of passed and failed checks. A name that starts with "+"
# runs in the background, and a line named "wait" waits for every such check.
set -uo pipefail

list="$1"
logs="build/checks"
mkdir -p "$logs"

passed=0
failed=0
failures=()
background_names=()
background_pids=()
background_starts=()

# report one finished check
finish() {
  local name="$1" status="$2" seconds="$3" log="$logs/$1.log"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "check $name: pass (${seconds} s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "check $name: FAIL with exit $status (${seconds} s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

# wait for the background checks in the order they started
join_background() {
  local index status
  for index in "${!background_pids[@]}"; do
    wait "${background_pids[$index]}"
    status=$?
    finish "${background_names[$index]}" "$status" $(( $(date +%s) - background_starts[index] ))
  done
  background_names=()
  background_pids=()
  background_starts=()
}

while IFS='|' read -r name command; do
  case "$name" in
    ''|'#'*) continue ;;
    wait)
      echo "check: waiting for ${#background_pids[@]} checks in the background"
      join_background
      continue
      ;;
  esac
  if [ "${name:0:1}" = "+" ]; then
    name="${name:1}"
    echo "check $name: $command (in the background)"
    bash -c "$command" >"$logs/$name.log" 2>&1 </dev/null &
    background_names+=("$name")
    background_pids+=("$!")
    background_starts+=("$(date +%s)")
    continue
  fi
  echo "check $name: $command"
  start=$(date +%s)
  bash -c "$command" >"$logs/$name.log" 2>&1 </dev/null
  status=$?
  finish "$name" "$status" $(( $(date +%s) - start ))
done <"$list"

# a list that ends without a wait line still counts its background checks
join_background

if [ "${#failures[@]}" -gt 0 ]; then
  echo "failed checks: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
