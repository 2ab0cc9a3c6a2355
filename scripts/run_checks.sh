#!/bin/bash
# Runs every CI check in order, keeps going after a failure, and prints the tally.
set -u
cd "$(dirname "$0")/.."

log_dir=build/checks
mkdir -p "$log_dir"
passed=0
failed=0
listed=0
failed_names=()

# A failing check whose name stands as a key in signoff/pending is a listed miss, and a listed
# check that passes fails, because its row must then be removed.
is_pending() {
  [ -f signoff/pending ] && awk '{print $1}' signoff/pending | grep -qx "$1"
}

run_check() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" >"$log_dir/$name.log" 2>&1; then
    if is_pending "$name"; then
      failed=$((failed + 1))
      failed_names+=("$name")
      echo "FAIL $name ($((SECONDS - start)) s): passes, but signoff/pending still lists it"
    else
      passed=$((passed + 1))
      echo "PASS $name ($((SECONDS - start)) s)"
    fi
  elif is_pending "$name"; then
    listed=$((listed + 1))
    echo "MISS $name ($((SECONDS - start)) s): listed in signoff/pending"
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

echo "$passed passed, $failed failed, $listed listed in signoff/pending"
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failed_names[*]}"
  exit 1
fi
