#!/bin/bash
# usage: check_model.sh NAME MODEL EXPECT [CONSTANT=VALUE ...] [NO_LIVENESS]
# EXPECT is "pass", or the message that the variant must stop on.
set -u

name=$1
model=$2
expect=$3
shift 3
work=${MURPHI_BUILD:-../build/model/murphi}
limit=${MURPHI_SECONDS:-300}
mkdir -p "$work"

fail() {
  echo "FAIL $name: $1"
  exit 1
}

# variant source
source_file="$work/$name.m"
cp "$model" "$source_file" || fail "cannot copy $model"
for setting in "$@"; do
  if [ "$setting" = "NO_LIVENESS" ]; then
    sed -i '/^liveness/,$d' "$source_file"
    continue
  fi
  constant=${setting%%=*}
  value=${setting#*=}
  sed -i "s/^  $constant: [^;]*;/  $constant: $value;/" "$source_file"
  grep -q "^  $constant: $value;" "$source_file" || fail "no constant $constant in $model"
done

# verifier
rumur --threads 4 --output "$work/$name.c" "$source_file" > "$work/$name.rumur.log" 2>&1 \
  || fail "rumur failed, see $work/$name.rumur.log"
cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread > "$work/$name.cc.log" 2>&1 \
  || fail "compile failed, see $work/$name.cc.log"

start=$(date +%s)
timeout "$limit" "$work/$name" > "$work/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
summary=$(grep -E "states, .* rules fired" "$work/$name.log" | sed 's/^[[:space:]]*//')

if [ "$status" -eq 124 ]; then
  fail "no result within $limit s"
fi
if [ "$expect" = "pass" ]; then
  grep -q "No error found" "$work/$name.log" && [ "$status" -eq 0 ] \
    || fail "verifier reports an error (exit $status), see $work/$name.log"
  echo "PASS $name: $summary (${seconds} s)"
  exit 0
fi
[ "$status" -ne 0 ] || fail "variant passed, expected: $expect"
grep -qF "$expect" "$work/$name.log" \
  || fail "variant stopped on another error than: $expect, see $work/$name.log"
echo "FAILS AS EXPECTED $name: $expect; $summary (${seconds} s)"
