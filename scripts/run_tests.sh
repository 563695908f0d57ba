#!/bin/bash
# Test driver for make test
cd "$(dirname "$0")/.."
mkdir -p build/test
passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name=$1
  shift
  local log=build/test/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAILED in $((SECONDS - start)) s; last lines of $log:"
    tail -n 15 "$log" | sed 's/^/   | /'
  fi
}

for target in "$@"; do
  step "$target" make --no-print-directory "$target"
done

echo
if [ ${#failures[@]} -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
