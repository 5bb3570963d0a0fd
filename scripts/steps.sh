# Steps of the landing checks and the sign-off

passed=0
failed=0
listed=0
failures=()
steps_log=${STEPS_LOG:-build/ci}

# Look up a project row in signoff/pending (keys without a colon)
pending_reason() {
  [ -f signoff/pending ] || return 1
  awk -v key="$1" '$1 == key { $1 = ""; print substr($0, 2); found = 1 } END { exit !found }' signoff/pending
}

# Run one step: step KEY COMMAND...
# A failing step whose key stands in signoff/pending counts as a listed miss.
step() {
  local key=$1
  shift
  local log=$steps_log/$key.log
  mkdir -p "$steps_log"
  echo "=== $key: $*"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "PASS  $key ($((SECONDS - start)) s)"
    passed=$((passed + 1))
    return 0
  fi
  tail -n 25 "$log"
  local reason
  if reason=$(pending_reason "$key"); then
    echo "MISS  $key ($((SECONDS - start)) s), listed in signoff/pending: $reason"
    listed=$((listed + 1))
  else
    echo "FAIL  $key ($((SECONDS - start)) s), log in $log"
    failed=$((failed + 1))
    failures+=("$key")
  fi
  return 1
}

# Print the count of each verdict, and fail on any unlisted failure
steps_summary() {
  echo
  echo "Listed misses: $listed"
  [ ${#failures[@]} -eq 0 ] || echo "Failed: ${failures[*]}"
  echo "$passed passed, $failed failed"
  [ $failed -eq 0 ]
}
