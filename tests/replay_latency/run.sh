#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

rtl=${1:-rtl}
out=build/owntests/replay_latency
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
    -Mdir "$out/obj" --top-module replay_latency_tb \
    "${sources[@]}" tests/loopback/loopback_channel.sv tests/loopback/loopback_csr.sv \
    tests/loopback/loopback_switch.sv tests/replay_latency/replay_latency_tb.sv \
    > "$out/build.log" 2>&1; then
  echo "replay_latency: build failed, see $out/build.log"
  exit 1
fi

timeout 600 "$out/obj/Vreplay_latency_tb" > "$out/run.log" 2>&1
status=$?
grep -E '^replay_latency_(nak|timeout)_cycles ' "$out/run.log"
if [ $status -eq 0 ] && grep -qx 'TEST PASS' "$out/run.log" && ! grep -qE 'ERROR|%Error' "$out/run.log"; then
  echo "replay_latency: pass"
  exit 0
fi
grep -E 'ERROR|%Error' "$out/run.log" | head -n 10
echo "replay_latency: FAIL, see $out/run.log"
exit 1
