#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

out=build/unit
mkdir -p "$out"
runners="tx infra pacer rx"

# the runners go side by side, four build jobs each, because one after another they take over two minutes
declare -A pid
for runner in $runners; do
  tests/unit/${runner}_run.sh > "$out/$runner.log" 2>&1 &
  pid[$runner]=$!
done

passed=0
failed=0
for runner in $runners; do
  if wait "${pid[$runner]}"; then
    echo "$runner: $(tail -n 1 "$out/$runner.log")"
    passed=$((passed + 1))
  else
    echo "$runner: FAIL, $(tail -n 1 "$out/$runner.log"), see $out/$runner.log"
    grep -E 'FAIL|build failed' "$out/$runner.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
