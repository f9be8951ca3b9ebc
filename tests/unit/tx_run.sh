#!/usr/bin/env bash
# Builds the transmit path unit bench with Verilator and runs its tests, each with several seeds.
# Usage: tests/unit/tx_run.sh [test names...]; default all. Outputs go to build/tx/.
set -u
cd "$(dirname "$0")/../.."

out=build/tx
mkdir -p "$out"
sources="rtl/teb_pkg.sv rtl/macro_models/fakeram_256x64.sv rtl/macro_models/fakeregfile_64x64.sv
  rtl/cell_models/ICGx2_ASAP7_75t_L.sv rtl/teb_clock_gate.sv
  rtl/teb_sram_sp_256x64.sv rtl/teb_sram_2p_64x64.sv rtl/teb_retx_store.sv rtl/teb_tx_peer_state.sv
  rtl/teb_tx_classify.sv rtl/teb_tx_descriptor_store.sv rtl/teb_tx_framer.sv rtl/teb_tx_sender.sv rtl/teb_tx_path.sv rtl/teb_pacer.sv"

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(basic replay stream burst workload stall peers pack window pagecap drops np credit down restart dropopen remote control reset
    slotreuse expiryrace nakrace resetslots ackreplay sendorder replayfirst replayorder replaygrant answerfirst restartstop
    closeahead notdue replayfill ackbound dropnext)
fi
seeds="1 2 3"

# listed misses: cases that fail on the present RTL for a known reason, named in the README. Such a case
# passes the runner only while every error in its log is that reason, and fails it once it passes, so that
# the entry is removed.
declare -A miss_reason
gated_tests=" basic replay stall np down restart remote control reset "

rm -rf "$out/obj"
if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
    -j 4 -Mdir "$out/obj" --top-module tx_path_tb $sources tests/unit/tx_path_tb.sv > "$out/build.log" 2>&1; then
  echo "tx_path: build failed, see $out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
missed=0
for test in "${tests[@]}"; do
  modes="free"
  if [[ "$gated_tests" == *" $test "* ]]; then
    modes="free gated"
  fi
  for mode in $modes; do
    for seed in $seeds; do
      log="$out/$test.$mode.$seed.log"
      timeout 300 "$out/obj/Vtx_path_tb" "+test=$test" "+seed=$seed" "+$mode" > "$log" 2>&1
      status=$?
      clean=0
      if [ "$(tail -n 1 < <(grep -E 'BENCH (PASS|FAIL)' "$log"))" = "BENCH PASS" ] && ! grep -qE '%Error|BENCH FAIL' "$log"; then
        clean=1
      fi
      reason=${miss_reason[$test]:-}
      errors=$(grep -oE '^BENCH FAIL \([0-9]+ errors' "$log" | tail -n 1 | grep -oE '[0-9]+')
      if [ -n "$reason" ]; then
        if [ $clean = 1 ]; then
          echo "$test $mode seed $seed: FAIL, passes but is listed as a miss, see $log"
          failed=$((failed + 1))
        elif [ "$status" -ne 124 ] && [ -n "$errors" ] && [ "$errors" -gt 0 ] && ! grep -qE '%Error|%Fatal' "$log" \
            && [ "$(grep -cE "$reason" "$log")" = "$errors" ] && [ "$(grep -cE '^[0-9]+: error: ' "$log")" = "$errors" ]; then
          echo "$test $mode seed $seed: listed miss, $errors errors of the listed reason"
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
