#!/bin/bash
# Model check run

set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: $0 SOURCE NAME pass|PATTERN [CONSTANT=VALUE ...] [liveness=off]" >&2
  exit 2
fi

source=$1
name=$2
expect=$3
shift 3

out=${MODEL_BUILD:-build/model}
threads=${THREADS:-8}
limit=${MODEL_LIMIT:-300}
mkdir -p "$out"

# Apply the run's constants to a copy of the model
model=$out/$name.m
cp "$source" "$model"
for setting in "$@"; do
  key=${setting%%=*}
  value=${setting#*=}
  if [ "$key" = liveness ]; then
    sed -i 's/^liveness /-- liveness /' "$model"
    continue
  fi
  if ! grep -q "^  $key: " "$model"; then
    echo "$name: FAIL, the model has no constant $key"
    exit 1
  fi
  sed -i "s/^  $key: .*;/  $key: $value;/" "$model"
done

echo "$name: generating the verifier"
rumur --quiet --threads "$threads" --deadlock-detection stuck \
  --output "$out/$name.c" "$model"

echo "$name: compiling"
gcc -std=gnu11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

echo "$name: checking, limit ${limit} s"
start=$(date +%s)
status=0
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$out/$name.log" | tail -1 || true)

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, no result within ${limit} s"
  exit 1
fi

# Report the outcome against the expectation
if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
    echo "$name: PASS, ${states:-no count}, ${seconds} s"
    exit 0
  fi
  echo "$name: FAIL, see $out/$name.log"
  grep -A2 'error trace for' "$out/$name.log" | tail -1 || true
  exit 1
fi

reported=$(grep -A2 'error trace for' "$out/$name.log" | tail -1 || true)
if grep -q 'error(s) found' "$out/$name.log" && [[ $reported =~ $expect ]]; then
  steps=$(grep -c '^Rule ' "$out/$name.log" || true)
  echo "$name: PASS, counterexample of $steps steps as expected, ${seconds} s"
  exit 0
fi
echo "$name: FAIL, expected a counterexample reporting: $expect"
echo "$reported"
exit 1
