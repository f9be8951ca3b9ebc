#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
for runner in tests/replay_latency/run.sh tests/gating_idle/run.sh tests/frame_limit/run.sh tests/macro_clocks/run.sh tests/tlp_length/run.sh \
    tests/csr_reset/run.sh tests/remote_restart/run.sh tests/ack_load/run.sh tests/restart_queue/run.sh \
    tools/four_state.sh; do
  if "$runner" "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
