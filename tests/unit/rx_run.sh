#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

out=build/rx
mkdir -p "$out"

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(basic order refuse refuse_tlp cut restart echo egress_rate throughput_half throughput npackwait all)
fi
seeds="1 2 3"

rm -rf "$out/obj"
if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
    -j 4 -Mdir "$out/obj" --top-module rx_path_tb -f tests/unit/rx_path_tb.f > "$out/build.log" 2>&1; then
  echo "rx_path: build failed, see $out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
for test in "${tests[@]}"; do
  for mode in free gated; do
    for seed in $seeds; do
      log="$out/$test.$mode.$seed.log"
      timeout 300 "$out/obj/Vrx_path_tb" "+test=$test" "+$mode" "+verilator+seed+$seed" > "$log" 2>&1
      status=$?
      result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
      if [ "$status" -eq 0 ] && [[ "$result" =~ ^[1-9][0-9]*\ passed,\ 0\ failed$ ]] && ! grep -qE '^FAIL|%Error|%Fatal' "$log"; then
        echo "$test $mode seed $seed: pass $(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
        passed=$((passed + 1))
      else
        echo "$test $mode seed $seed: FAIL, see $log"
        failed=$((failed + 1))
      fi
    done
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
