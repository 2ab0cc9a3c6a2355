#!/bin/bash
# Builds and runs each unit testbench given (default: tests/unit/*_tb.sv) in the simulator.
# A test passes when it exits 0, prints a line with PASS and prints no line with FAIL or %Error.
set -u
cd "$(dirname "$0")/.."

# UNIT_SOURCES names another copy of the sources.
sources=${UNIT_SOURCES:-.}
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=("$sources"/tests/unit/*_tb.sv)
fi

build=${UNIT_BUILD:-build/unit}
mkdir -p "$build"
passed=0
failed=0

for test in "${tests[@]}"; do
  name=$(basename "$test" .sv)
  out=$build/$name
  rm -rf "$out"
  mkdir -p "$out"
  if ! verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module "$name" \
      -Mdir "$out/obj" -o sim "$sources"/rtl/*.sv tb/macros/*.v "$test" >"$out/build.log" 2>&1; then
    echo "FAIL $name: build (see $out/build.log)"
    failed=$((failed + 1))
    continue
  fi
  timeout 300 "$out/obj/sim" >"$out/run.log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q 'PASS' "$out/run.log" && ! grep -q 'FAIL\|%Error' "$out/run.log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status, $(grep -m1 'FAIL\|%Error' "$out/run.log")"
    failed=$((failed + 1))
  fi
done

echo "unit tests: $passed passed, $failed failed"
[ $failed -eq 0 ]
