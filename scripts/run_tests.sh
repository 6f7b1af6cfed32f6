#!/usr/bin/env bash
set -u
build=${BUILD:-build}
mkdir -p "$build/test"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log="$build/test/$name.log"
  local started=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    printf '%-14s pass  %4d s\n' "$name" $((SECONDS - started))
  else
    failed=$((failed + 1))
    failures+=("$name")
    printf '%-14s FAIL  %4d s  (%s)\n' "$name" $((SECONDS - started)) "$log"
    tail -25 "$log" | sed 's/^/    | /'
  fi
}

step lint make --no-print-directory lint
step pins make --no-print-directory pins
step refmodel make --no-print-directory refmodel-test
step units make --no-print-directory units
step testbench make --no-print-directory smoke
step synth-pack make --no-print-directory pack
step planted-bugs make --no-print-directory planted

echo "checks: ${failures[*]:-none} failed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
