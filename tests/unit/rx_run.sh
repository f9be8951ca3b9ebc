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

# listed misses: cases that fail on the present RTL for a known reason, named in the README. Such a case
# passes the runner only while every failure in its log is that reason, and fails it once it passes, so
# that the entry is removed.
declare -A miss_reason
miss_reason[npackwait]='^FAIL at edge [0-9]+: ACK request [0-9]+ cycles after the non-posted TLP left$'
miss_reason[all]=${miss_reason[npackwait]}

rm -rf "$out/obj"
if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
    -j 4 -Mdir "$out/obj" --top-module rx_path_tb -f tests/unit/rx_path_tb.f > "$out/build.log" 2>&1; then
  echo "rx_path: build failed, see $out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
missed=0
for test in "${tests[@]}"; do
  for mode in free gated; do
    for seed in $seeds; do
      log="$out/$test.$mode.$seed.log"
      timeout 300 "$out/obj/Vrx_path_tb" "+test=$test" "+$mode" "+verilator+seed+$seed" > "$log" 2>&1
      status=$?
      result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
      clean=0
      if [ "$status" -eq 0 ] && [[ "$result" =~ ^[1-9][0-9]*\ passed,\ 0\ failed$ ]] && ! grep -qE '^FAIL|%Error|%Fatal' "$log"; then
        clean=1
      fi
      reason=${miss_reason[$test]:-}
      failures=${result##*, }
      failures=${failures% failed}
      if [ -n "$reason" ]; then
        if [ $clean = 1 ]; then
          echo "$test $mode seed $seed: FAIL, passes but is listed as a miss, see $log"
          failed=$((failed + 1))
        elif [ "$status" -ne 124 ] && [[ "$result" =~ ^[0-9]+\ passed,\ [1-9][0-9]*\ failed$ ]] \
            && ! grep -E '%Error|%Fatal' "$log" | grep -vqE 'rx_path_tb: [0-9]+ checks failed$|Verilog \$stop$' \
            && [ "$(grep -cE "$reason" "$log")" = "$failures" ] \
            && [ "$(grep -c '^FAIL' "$log")" = "$failures" ]; then
          echo "$test $mode seed $seed: listed miss, $(grep -cE "$reason" "$log") late ACK requests $(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
          missed=$((missed + 1))
        else
          echo "$test $mode seed $seed: FAIL, see $log"
          failed=$((failed + 1))
        fi
      elif [ $clean = 1 ]; then
        echo "$test $mode seed $seed: pass $(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
        passed=$((passed + 1))
      else
        echo "$test $mode seed $seed: FAIL, see $log"
        failed=$((failed + 1))
      fi
    done
  done
done

echo "$passed passed, $failed failed, $missed listed misses"
[ "$failed" -eq 0 ]
