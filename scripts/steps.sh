# STEP RUNNER
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local log="$STEP_LOGS/$name.log"
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n "$STEP_TAIL" "$log"
  fi
  grep -E '^SIGNOFF |^(PASS|FAIL|OPEN|N/A) ' "$log" | tail -n 40 || true
}

summary() {
  if [ "$failed" -ne 0 ]; then
    echo "failed steps:$failures"
  fi
  echo "$1: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
