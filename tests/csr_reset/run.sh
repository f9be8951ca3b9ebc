#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

rtl=${1:-rtl}
out=build/owntests/csr_reset
mkdir -p "$out"
cases="both_resets core_reset"

# package, macro and cell models first, then the units
sources=("$rtl/teb_pkg.sv" "$rtl"/macro_models/*.sv)
if compgen -G "$rtl/cell_models/*.sv" > /dev/null; then
  sources+=("$rtl"/cell_models/*.sv)
fi
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/teb_pkg.sv" ] || sources+=("$file")
done

rm -rf "$out/obj"
if ! verilator --binary --timing -j 3 --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
    -Mdir "$out/obj" --top-module csr_reset_tb "${sources[@]}" tests/csr_reset/csr_reset_tb.sv \
    > "$out/build.log" 2>&1; then
  echo "csr_reset: build failed, see $out/build.log"
  exit 1
fi

failed=0
for name in $cases; do
  log=$out/$name.log
  timeout 600 "$out/obj/Vcsr_reset_tb" "+case=$name" > "$log" 2>&1
  status=$?
  grep -E '^csr_reset_' "$log" | sed "s/^/$name /"
  if [ $status -eq 0 ] && grep -qx 'TEST PASS' "$log" && ! grep -qE 'ERROR|%Error' "$log"; then
    echo "csr_reset $name: pass"
  else
    grep -E 'ERROR|%Error' "$log" | head -n 10
    echo "csr_reset $name: FAIL, see $log"
    failed=1
  fi
done
exit $failed
