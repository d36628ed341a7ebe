#!/bin/sh
# Check one Murphi model with rumur: MODEL OUTDIR [NAME EDIT PATTERN]. With a
# sed EDIT that puts a hazard back, the run must fail with PATTERN (grep -E).
set -eu

model=$1
out=$2
mkdir -p "$out"

if [ $# -ge 5 ]; then
  name=$3
  source=$out/$name.m
  sed -e "$4" "$model" > "$source"
  if cmp -s "$model" "$source"; then
    echo "$name: FAIL, the edit '$4' changes nothing in $model"
    exit 1
  fi
else
  name=$(basename "$model" .m)
  source=$model
fi

rumur --quiet --colour off --threads 4 --deadlock-detection stuck \
  --output "$out/$name.c" "$source"
cc -std=c11 -O2 -mcx16 -pthread -o "$out/$name" "$out/$name.c"

start=$(date +%s)
status=0
timeout 300 "$out/$name" > "$out/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$out/$name.log")
error=$(grep -A 2 'error trace for the error' "$out/$name.log" | sed -n '3s/^[[:space:]]*//p')

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, still running after 300 s"
  exit 1
fi

if [ $# -ge 5 ]; then
  if [ "$status" -ne 0 ] && printf '%s\n' "$error" | grep -q -E "$5"; then
    echo "$name: hazard shown ($error), ${states:-?} states, $seconds s"
    exit 0
  fi
  echo "$name: FAIL, no error matching '$5' (exit $status), see $out/$name.log"
  exit 1
fi

if [ "$status" -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
  echo "$name: pass, $states states, $seconds s"
  exit 0
fi
echo "$name: FAIL (exit $status) ${error:-}, see $out/$name.log"
grep 'not hit' "$out/$name.log" || true
exit 1
