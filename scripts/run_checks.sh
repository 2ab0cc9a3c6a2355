#!/bin/bash
# Runs every CI check in order, keeps going after a failure, and prints the tally.
set -u
cd "$(dirname "$0")/.."

log_dir=build/checks
mkdir -p "$log_dir"
passed=0
failed=0
failed_names=()

run_check() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" >"$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_names+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
  fi
  tail -n 4 "$log_dir/$name.log" | sed 's/^/    /'
}

while read -r name target; do
  [ -z "$name" ] && continue
  case $name in \#*) continue ;; esac
  run_check "$name" make --no-print-directory "$target"
done < tests/checks.txt

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failed_names[*]}"
  exit 1
fi
