#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

out=build/pacer
mkdir -p "$out"
sources="rtl/teb_pkg.sv rtl/cell_models/ICGx2_ASAP7_75t_L.sv rtl/teb_clock_gate.sv
  rtl/macro_models/fakeregfile_64x64.sv rtl/teb_sram_2p_64x64.sv rtl/teb_pacer.sv"
seeds="1 2 3 4 5 6 7 8"

rm -rf "$out/obj"
if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
    -j 4 -Mdir "$out/obj" --top-module pacer_tb $sources tests/unit/pacer_tb.sv > "$out/build.log" 2>&1; then
  echo "pacer: build failed, see $out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
for seed in $seeds; do
  log="$out/seed$seed.log"
  timeout 120 "$out/obj/Vpacer_tb" "+verilator+seed+$seed" > "$log" 2>&1
  status=$?
  result=$(grep -E '^pacer_tb: [0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [[ "$result" =~ ^pacer_tb:\ [1-9][0-9]*\ passed,\ 0\ failed$ ]] && ! grep -qE '^FAIL|%Error|%Fatal' "$log"; then
    echo "pacer seed $seed: pass, $(grep -h 'random traffic gave' "$log")"
    passed=$((passed + 1))
  else
    echo "pacer seed $seed: FAIL, see $log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
