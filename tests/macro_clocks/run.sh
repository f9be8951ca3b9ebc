#!/usr/bin/env bash
# Macro clock edges: builds the top-level testbench with teb_tb_macro_clocks.sv bound into the macro models,
# runs the pacing and csr runs, and expects no macro clock edge while core_clk is low. A run with the write
# gates of the 64x64 wrappers on the inverted clock must fail the check.
set -u
cd "$(dirname "$0")/../.."

rtl=${1:-rtl}
out=build/owntests/macro_clocks
mkdir -p "$out"

# The bad input: a copy of the RTL whose 64x64 wrappers clock the write gate from the inverted clock when the
# run is given +invert_write_clock. Without it the copy is the RTL, so one build serves both runs.
copy="$out/rtl"
rm -rf "$copy"
cp -r "$rtl" "$copy"
python3 - "$copy/teb_sram_2p_64x64.sv" <<'PYTHON'
import re, sys
path = sys.argv[1]
text = open(path).read()
new, count = re.subn(r"(teb_clock_gate u_write_gate \(\s*\.clk\s*\()clk\)",
                     r'\1clk ^ $test$plusargs("invert_write_clock"))', text)
if count != 1:
    sys.exit(f"macro_clocks: the write gate's clock was not found in {path}")
open(path, "w").write(new)
PYTHON
[ $? -eq 0 ] || exit 1

sources=("$copy/teb_pkg.sv" "$copy"/macro_models/*.sv)
if compgen -G "$copy/cell_models/*.sv" > /dev/null; then
  sources+=("$copy"/cell_models/*.sv)
fi
for file in "$copy"/*.sv; do
  [ "$file" = "$copy/teb_pkg.sv" ] || sources+=("$file")
done
sources+=(tb/teb_tb_pkg.sv tb/teb_tb_channel.sv tb/teb_tb_csr.sv tb/teb_tb_frame_checker.sv \
  tb/teb_tb_tlp_sink.sv tb/teb_tb_tlp_source.sv tb/teb_bridge_tb.sv tests/macro_clocks/teb_tb_macro_clocks.sv)
rm -rf "$out/obj"
# unoptimized C++ builds in a third of the time, and the runs stay short
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    --timescale 1ns/1ps -Itb -Mdir "$out/obj" --top-module teb_bridge_tb \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" "${sources[@]}" > "$out/build.log" 2>&1; then
  echo "macro_clocks: build failed, see $out/build.log"
  exit 1
fi

# run NAME TEST [PLUSARG]: prints pass, edge (the check fired) or other (any other failure)
run() {
  local name=$1 test=$2 log="$out/$1.log"
  timeout 300 "$out/obj/Vteb_bridge_tb" +test=$test +period_ns=0.888888 ${3:-} > "$log" 2>&1
  local status=$?
  if grep -q 'rose while core_clk was low' "$log"; then
    echo edge
  elif [ $status -eq 0 ] && grep -qx 'BENCH PASS' "$log" && ! grep -qE 'ERROR|%Error' "$log"; then
    echo pass
  else
    echo other
  fi
}

result=$(run inverted pacing +invert_write_clock)
if [ "$result" != edge ]; then
  echo "macro_clocks: FAIL, the inverted write clock was not seen ($result), see $out/inverted.log"
  exit 1
fi
for test in pacing csr; do
  result=$(run $test $test)
  if [ "$result" != pass ]; then
    grep -E 'ERROR|%Error' "$out/$test.log" | head -n 10
    echo "macro_clocks: FAIL in the $test run ($result), see $out/$test.log"
    exit 1
  fi
done
echo "macro_clocks: pass (the inverted write clock fails the pacing run; pacing and csr pass)"
