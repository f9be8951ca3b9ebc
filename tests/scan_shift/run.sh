#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

listing=build/flow/5_scan_chains.tsv
change=()
suffix=
while [ $# -gt 0 ]; do
  case $1 in
    --break | --open)
      change=("$1" "$2")
      suffix=_${1#--}_$2
      shift 2
      ;;
    --listing)
      listing=$2
      shift 2
      ;;
    *)
      break
      ;;
  esac
done
netlist=${1:-build/flow/11_final.v}
out=build/scan_shift/$(basename "$netlist" .v)$suffix
models=$FLOW_HOME/platforms/asap7/verilog/stdcell

for input in "$netlist" "$listing" "$models"; do
  if [ ! -e "$input" ]; then
    echo "scan_shift: FAIL, $input is missing"
    exit 1
  fi
done
rm -rf "$out"
mkdir -p "$out/cells"

# chains traced in the netlist against the listing
python3 tests/scan_shift/chains.py --netlist "$netlist" --listing "$listing" --out "$out" "${change[@]}" \
  | tee "$out/trace.log"
trace=${PIPESTATUS[0]}
if [ "$trace" -gt 1 ] || [ ! -s "$out/harness.svh" ]; then
  echo "scan_shift: FAIL, the chains could not be read"
  exit 1
fi
[ -e "$out/netlist.v" ] && netlist=$out/netlist.v

# The kit ships regular-Vt models only; each flavour that the netlist uses gets a renamed copy.
flavours=$(grep -oE '_ASAP7_75t_[A-Z]+\b' "$netlist" | sort -u | sed 's/_ASAP7_75t_//')
for flavour in $flavours; do
  for model in "$models"/asap7sc7p5t_*.v "$models"/empty.v; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" > "$out/cells/${flavour}_$(basename "$model")"
  done
done

root=$(pwd)
{
  ls "$root/$out"/cells/*.v
  ls "$root"/rtl/macro_models/*.sv
  realpath "$netlist"
  echo "+incdir+$root/$out"
  echo "$root/tests/scan_shift/scan_shift_tb.sv"
} > "$out/files.f"

start=$(date +%s)
tools/simulate_netlist.sh "$out/files.f" scan_shift_tb "$out/run.log"
status=$?
seconds=$(($(date +%s) - start))

grep -E '^scan_shift chain ' "$out/run.log"
chains=$(($(grep -c . "$out/chains.tsv") - 1))
passed=$(grep -cE '^scan_shift chain [0-9]+: .*: pass$' "$out/run.log")
if [ "$trace" -eq 0 ] && [ $status -eq 0 ] && grep -qx 'TEST PASS' "$out/run.log" \
    && [ "$chains" -gt 0 ] && [ "$passed" -eq "$chains" ]; then
  echo "scan_shift: pass on $netlist in $seconds s"
  exit 0
fi
[ "$trace" -eq 0 ] || echo "scan_shift: the chains in the netlist differ from $listing"
echo "scan_shift: FAIL on $netlist (simulation exit $status after $seconds s), see $out/run.log"
exit 1
