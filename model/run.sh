#!/bin/sh

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/model
threads=4
limit=300
mode=${1:-}

if ! command -v rumur >/dev/null 2>&1; then
  echo "FAIL rumur is not installed (Debian package rumur)"
  exit 1
fi
mkdir -p "$build"

# Compile one model and run it. Prints the verdict line and returns 0 when
# the verifier found no error and 1 otherwise, with 2 for a tool fault.
verify() {
  name=$1
  model=$2
  dir=$3

  rumur --threads "$threads" --deadlock-detection stuck --colour off \
    --output "$dir/$name.c" "$model" >"$dir/$name.rumur.log" 2>&1 || return 2
  cc -O2 -mcx16 -pthread -o "$dir/$name" "$dir/$name.c" >"$dir/$name.cc.log" 2>&1 || return 2

  start=$(date +%s)
  timeout "$limit" "$dir/$name" >"$dir/$name.log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -a -o '[0-9]* states, [0-9]* rules fired' "$dir/$name.log" | tail -n 1)
  echo "$name: ${states:-no state count}, ${seconds} s, exit $code"

  if [ "$code" -eq 0 ] && grep -a -q 'No error found' "$dir/$name.log"; then
    return 0
  fi
  if [ "$code" -eq 1 ] && grep -a -q 'error(s) found' "$dir/$name.log"; then
    return 1
  fi
  return 2
}

# PASSING MODELS

if [ "$mode" != "--bad" ]; then
  status=0
  for name in spa_messages spa_issue; do
    verify "$name" "$root/model/$name.m" "$build"
    result=$?
    if [ "$result" -eq 0 ]; then
      echo "PASS $name"
    else
      echo "FAIL $name, see $build/$name.log"
      status=1
    fi
  done
  exit $status
fi

# BROKEN VARIANTS

status=0
for patch in "$root"/tests/cases/model_*.patch; do
  case=$(basename "$patch" .patch)
  target=$(sed -n 's|^+++ b/\(model/[a-z_]*\.m\).*|\1|p' "$patch" | head -n 1)
  expect=$(sed -n 's|^# expect: ||p' "$patch" | head -n 1)
  dir=$build/$case
  rm -rf "$dir"
  mkdir -p "$dir/model"
  cp "$root"/model/*.m "$dir/model/"

  if [ -z "$target" ] || [ -z "$expect" ] || ! patch -s -d "$dir" -p1 <"$patch"; then
    echo "FAIL $case, the patch does not apply"
    status=1
    continue
  fi

  verify "$case" "$dir/$target" "$dir"
  result=$?
  if [ "$result" -eq 1 ] && grep -a -q "$expect" "$dir/$case.log"; then
    echo "PASS $case fails as expected: $expect"
  else
    echo "FAIL $case, expected a counterexample \"$expect\", see $dir/$case.log"
    status=1
  fi
done
exit $status
