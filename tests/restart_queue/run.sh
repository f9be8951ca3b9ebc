#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

rtl=${1:-rtl}
out=build/owntests/restart_queue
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
    -Mdir "$out/obj" --top-module restart_queue_tb \
    "${sources[@]}" tests/loopback/loopback_channel.sv tests/loopback/loopback_csr.sv \
    tests/loopback/loopback_peer_switch.sv tests/loopback/loopback_frame_monitor.sv \
    tests/restart_queue/restart_queue_tb.sv \
    > "$out/build.log" 2>&1; then
  echo "restart_queue: build failed, see $out/build.log"
  exit 1
fi

failed=0
for seed in 1 2; do
  log="$out/seed$seed.log"
  timeout 300 "$out/obj/Vrestart_queue_tb" "+seed=$seed" > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -qx 'TEST PASS' "$log" && ! grep -qE 'ERROR|%Error' "$log"; then
    echo "restart_queue seed $seed: pass"
  else
    grep -E 'ERROR|%Error' "$log" | head -n 10
    echo "restart_queue seed $seed: FAIL, see $log"
    failed=1
  fi
done
exit $failed
