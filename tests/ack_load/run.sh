#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

rtl=${1:-rtl}
out=build/owntests/ack_load
mkdir -p "$out"

# package, macro and cell models first, then the units
sources=("$rtl/teb_pkg.sv" "$rtl"/macro_models/*.sv)
if compgen -G "$rtl/cell_models/*.sv" > /dev/null; then
  sources+=("$rtl"/cell_models/*.sv)
fi
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/teb_pkg.sv" ] || sources+=("$file")
done

rm -rf "$out/obj"
if ! verilator --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
    -Mdir "$out/obj" --top-module ack_load_tb \
    "${sources[@]}" tests/loopback/loopback_channel.sv tests/loopback/loopback_csr.sv \
    tests/loopback/loopback_peer_switch.sv tests/loopback/loopback_frame_monitor.sv \
    tests/ack_load/ack_load_tb.sv \
    > "$out/build.log" 2>&1; then
  echo "ack_load: build failed, see $out/build.log"
  exit 1
fi

failed=0
for test in full short; do
  log="$out/$test.log"
  timeout 300 "$out/obj/Vack_load_tb" "+test=$test" > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -qx 'TEST PASS' "$log" && ! grep -qE 'ERROR|%Error' "$log"; then
    echo "ack_load $test: pass"
  else
    grep -E 'ERROR|%Error' "$log" | head -n 10
    echo "ack_load $test: FAIL, see $log"
    failed=1
  fi
done
exit $failed
