#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

# tools/four_state.sh [RTL folder], or tools/four_state.sh --netlist NETLIST
netlist=
if [ "${1:-}" = --netlist ]; then
  netlist=${2:-}
  if [ -z "$netlist" ]; then
    echo "four_state: FAIL, --netlist names no netlist"
    exit 1
  fi
  out=build/owntests/four_state/$(basename "$netlist" .v)
else
  rtl=${1:-rtl}
  out=build/owntests/four_state/rtl
fi
rm -rf "$out"
mkdir -p "$out"

if ! command -v poppy > /dev/null; then
  echo "four_state: FAIL, the simulator poppy is not installed"
  exit 1
fi

# core cycles from the core reset's release to the cfg reset's
releases="40 16 0"

root=$(pwd)
options=()
if [ -n "$netlist" ]; then
  models=$FLOW_HOME/platforms/asap7/verilog/stdcell
  for input in "$netlist" "$models"; do
    if [ ! -e "$input" ]; then
      echo "four_state: FAIL, $input is missing"
      exit 1
    fi
  done

  # The kit ships regular-Vt models only; each flavour that the netlist uses gets a renamed copy.
  # The testbench goes first, because the models' timescale would otherwise carry over to it.
  mkdir -p "$out/cells"
  for flavour in $(grep -oE '_ASAP7_75t_[A-Z]+\b' "$netlist" | sort -u | sed 's/_ASAP7_75t_//'); do
    for model in "$models"/asap7sc7p5t_*.v "$models"/empty.v; do
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" > "$out/cells/${flavour}_$(basename "$model")"
    done
  done
  {
    echo "$root/tests/loopback/loopback_csr.sv"
    echo "$root/tests/four_state/four_state_tb.sv"
    ls "$root"/rtl/macro_models/*.sv
    ls "$root/$out"/cells/*.v
    realpath "$netlist"
  } > "$out/files.f"
  options=(-nospecify)
else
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
fi

failed=0
for release in $releases; do
  log=$out/run_$release.log
  timeout 900 poppy sim -f "$out/files.f" --top four_state_tb --seed 1 --timescale 1ps/1ps "${options[@]}" \
    --threads 4 --build-threads 4 "+cfg_release=$release" > "$log" 2>&1
  status=$?
  grep -E '^four_state_' "$log" | grep -v '^four_state_cfg_release' | sed "s/^/cfg release $release: /"
  if [ $status -eq 0 ] && grep -qx 'TEST PASS' "$log" && grep -qx "four_state_cfg_release $release" "$log" \
      && ! grep -qE 'ERROR|Error' "$log"; then
    echo "four_state, cfg released $release core cycles after core: pass"
  else
    grep -E 'ERROR|Error' "$log" | head -n 10
    echo "four_state, cfg released $release core cycles after core: FAIL (exit $status), see $log"
    failed=1
  fi
done

if [ $failed -eq 0 ]; then
  echo "four_state: pass"
  exit 0
fi
echo "four_state: FAIL"
exit 1
