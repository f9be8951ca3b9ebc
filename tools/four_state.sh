#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
out=build/owntests/four_state
mkdir -p "$out"

if ! command -v poppy > /dev/null; then
  echo "four_state: FAIL, the simulator poppy is not installed"
  exit 1
fi

# package, macro and cell models first, then the units
{
  echo "$rtl/teb_pkg.sv"
  ls "$rtl"/macro_models/*.sv
  if compgen -G "$rtl/cell_models/*.sv" > /dev/null; then
    ls "$rtl"/cell_models/*.sv
  fi
  ls "$rtl"/*.sv | grep -vx "$rtl/teb_pkg.sv"
  echo tests/loopback/loopback_csr.sv
  echo tests/four_state/four_state_tb.sv
} > "$out/files.f"

timeout 600 poppy sim -f "$out/files.f" --top four_state_tb --seed 1 --timescale 1ps/1ps \
  --threads 4 --build-threads 4 > "$out/run.log" 2>&1
status=$?
grep -E '^four_state_' "$out/run.log"
if [ $status -eq 0 ] && grep -qx 'TEST PASS' "$out/run.log" && ! grep -qE 'ERROR|Error' "$out/run.log"; then
  echo "four_state: pass"
  exit 0
fi
grep -E 'ERROR|Error' "$out/run.log" | head -n 10
echo "four_state: FAIL (exit $status), see $out/run.log"
exit 1
