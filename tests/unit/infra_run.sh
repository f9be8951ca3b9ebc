#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

out=build/infra
mkdir -p "$out"
cells="rtl/cell_models/ICGx2_ASAP7_75t_L.sv rtl/cell_models/AO22x2_ASAP7_75t_L.sv rtl/cell_models/BUFx4_ASAP7_75t_L.sv"
macros="rtl/macro_models/fakeram_256x64.sv rtl/macro_models/fakeregfile_128x64.sv rtl/macro_models/fakeregfile_64x64.sv"
clocking="rtl/teb_clock_gate.sv rtl/teb_clock_mux.sv rtl/teb_clock_div2.sv rtl/teb_reset_sync.sv rtl/teb_sync.sv $cells"

declare -A sources
sources[infra_clock_gate]="rtl/teb_clock_gate.sv $cells"
sources[infra_clock_control]="rtl/teb_clock_control.sv $clocking"
sources[infra_memory]="rtl/teb_sram_sp_256x64.sv rtl/teb_sram_2p_128x64.sv rtl/teb_sram_2p_64x64.sv rtl/teb_clock_gate.sv $macros $cells"
sources[infra_csr]="rtl/teb_pkg.sv rtl/teb_csr.sv"
sources[infra_tx_crossing]="rtl/teb_pkg.sv rtl/teb_sync.sv rtl/teb_tx_crossing.sv"
sources[infra_rx_crossing]="rtl/teb_pkg.sv rtl/teb_sync.sv rtl/teb_rx_crossing.sv"
sources[infra_tx_crossing_jitter]="rtl/teb_pkg.sv tests/unit/infra_sync_jitter.sv rtl/teb_tx_crossing.sv"
sources[infra_rx_crossing_jitter]="rtl/teb_pkg.sv tests/unit/infra_sync_jitter.sv rtl/teb_rx_crossing.sv"

# the jitter runs use the testbench of the same crossing with a synchronizer that settles late at random
declare -A bench
for test in "${!sources[@]}"; do
  bench[$test]=${test%_jitter}
done

declare -A runs
runs[infra_clock_gate]="+seed=1"
runs[infra_clock_control]="+seed=1 +seed=2"
runs[infra_memory]="+seed=1"
runs[infra_csr]="+seed=1 +seed=2"
runs[infra_tx_crossing]="+seed=1 +seed=2 +seed=3 +seed=4 +seed=5 +seed=6"
runs[infra_rx_crossing]="+seed=1 +seed=2 +seed=3 +seed=4 +seed=5 +seed=6"
runs[infra_tx_crossing_jitter]="+seed=11 +seed=12 +seed=13 +seed=14 +seed=15 +seed=16 +seed=17 +seed=18"
runs[infra_rx_crossing_jitter]="+seed=11 +seed=12 +seed=13 +seed=14 +seed=15 +seed=16 +seed=17 +seed=18"

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(infra_clock_gate infra_clock_control infra_memory infra_csr infra_tx_crossing infra_tx_crossing_jitter
    infra_rx_crossing infra_rx_crossing_jitter)
fi

passed=0
failed=0
for test in "${tests[@]}"; do
  rm -rf "$out/$test"
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
      -j 4 -Mdir "$out/$test" --top-module "${bench[$test]}_tb" \
      ${sources[$test]} tests/unit/${bench[$test]}_tb.sv > "$out/$test.build.log" 2>&1; then
    echo "$test: build failed, see $out/$test.build.log"
    failed=$((failed + 1))
    continue
  fi
  for plusargs in ${runs[$test]}; do
    log="$out/$test.${plusargs#+}.log"
    timeout 120 "$out/$test/V${bench[$test]}_tb" "$plusargs" > "$log" 2>&1
    if [ "$(tail -n 1 < <(grep -E 'BENCH (PASS|FAIL)' "$log"))" = "BENCH PASS" ] && ! grep -qE '%Error|BENCH FAIL' "$log"; then
      echo "$test $plusargs: pass"
      passed=$((passed + 1))
    else
      echo "$test $plusargs: FAIL, see $log"
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
