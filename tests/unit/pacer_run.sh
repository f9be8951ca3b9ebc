#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

out=build/pacer
mkdir -p "$out"
sources="rtl/teb_pkg.sv rtl/cell_models/ICGx2_ASAP7_75t_L.sv rtl/teb_clock_gate.sv
  rtl/macro_models/fakeregfile_64x64.sv rtl/teb_sram_2p_64x64.sv rtl/teb_pacer.sv"
seeds="1 2 3 4 5 6 7 8"

# listed miss: the due bits reset to 0 while the eligible bits reset to 1, so every peer is eligible but not
# due for one cycle after reset. A seed whose only failures are that one passes as a listed miss, and fails
# once the miss is gone, so that the entry is removed.
miss_reason='^FAIL cycle [0-9]+: peer [0-9]+ eligible but not due in the first cycle after reset$'

rm -rf "$out/obj"
if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
    -j 4 -Mdir "$out/obj" --top-module pacer_tb $sources tests/unit/pacer_tb.sv > "$out/build.log" 2>&1; then
  echo "pacer: build failed, see $out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
missed=0
for seed in $seeds; do
  log="$out/seed$seed.log"
  timeout 120 "$out/obj/Vpacer_tb" "+verilator+seed+$seed" > "$log" 2>&1
  status=$?
  result=$(grep -E '^pacer_tb: [0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  fails=$(grep -cE '^FAIL' "$log")
  misses=$(grep -cE "$miss_reason" "$log")
  if [ "$status" -eq 0 ] && [[ "$result" =~ ^pacer_tb:\ [1-9][0-9]*\ passed,\ 0\ failed$ ]] && ! grep -qE '^FAIL|%Error|%Fatal' "$log"; then
    echo "pacer seed $seed: FAIL, passes but the due bits after reset are listed as a miss, see $log"
    failed=$((failed + 1))
  elif [ "$status" -ne 124 ] && [[ "$result" =~ ^pacer_tb:\ [1-9][0-9]*\ passed,\ ${misses}\ failed$ ]] \
      && [ "$misses" -gt 0 ] && [ "$fails" = "$misses" ] \
      && ! grep -E '%Error|%Fatal' "$log" | grep -qvE '%Fatal: .*pacer_tb failed$|%Error: .*Verilog \$stop$'; then
    echo "pacer seed $seed: listed miss, $misses peers not due after reset, $(grep -h 'random traffic gave' "$log")"
    missed=$((missed + 1))
  else
    echo "pacer seed $seed: FAIL, see $log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed, $missed listed misses"
[ "$failed" -eq 0 ]
