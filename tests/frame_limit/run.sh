#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

rtl=${1:-rtl}
out=build/owntests/frame_limit
mkdir -p "$out"

# package, macro and cell models first, then the units and the testbench
sources=("$rtl/teb_pkg.sv" "$rtl"/macro_models/*.sv)
if compgen -G "$rtl/cell_models/*.sv" > /dev/null; then
  sources+=("$rtl"/cell_models/*.sv)
fi
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/teb_pkg.sv" ] || sources+=("$file")
done
sources+=(tb/teb_tb_pkg.sv tb/teb_tb_channel.sv tb/teb_tb_csr.sv tb/teb_tb_frame_checker.sv \
  tb/teb_tb_tlp_sink.sv tb/teb_tb_tlp_source.sv tb/teb_bridge_tb.sv)

rm -rf "$out/obj"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    --timescale 1ns/1ps -Itb -Mdir "$out/obj" --top-module teb_bridge_tb "${sources[@]}" \
    > "$out/build.log" 2>&1; then
  echo "frame_limit: build failed, see $out/build.log"
  exit 1
fi

timeout 900 "$out/obj/Vteb_bridge_tb" +test=ordering +frame_limit > "$out/run.log" 2>&1
status=$?
if [ $status -eq 0 ] && grep -qx 'BENCH PASS' "$out/run.log" && ! grep -qE 'ERROR|%Error' "$out/run.log"; then
  echo "frame_limit: pass"
  exit 0
fi
grep -E 'ERROR|%Error' "$out/run.log" | head -n 10
echo "frame_limit: FAIL, see $out/run.log"
exit 1
