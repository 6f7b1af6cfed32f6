#!/bin/sh
set -u
build=$1 model=$2 switch=$3 message=$4
name=$model-$switch
mkdir -p "$build/bad"

# every outcome other than the expected failure is recorded for the verdict
missed() {
  echo "$name" >> "$build/bad/missed"
  exit 1
}

sed "s/^  $switch: true;/  $switch: false;/" "$model.m" > "$build/bad/$name.m"
if ! grep -q "^  $switch: false;" "$build/bad/$name.m"; then
  echo "$name: switch not found in $model.m"
  missed
fi

rumur -q --deadlock-detection stuck --threads "${BAD_THREADS:-1}" "$build/bad/$name.m" -o "$build/bad/$name.c" || missed
cc -O2 -mcx16 -o "$build/bad/$name" "$build/bad/$name.c" -lpthread || missed

timeout 300 "$build/bad/$name" > "$build/bad/$name.log" 2>&1
status=$?
if [ $status -eq 1 ] && grep -qF "$message" "$build/bad/$name.log"; then
  echo "$name: fails as expected ($message), $(grep 'rules fired in' "$build/bad/$name.log" | tr -s ' \t' ' ')"
  exit 0
fi
echo "$name: expected a failure with '$message', got exit $status, see $build/bad/$name.log"
missed
