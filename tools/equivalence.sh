#!/bin/bash
set -euo pipefail

flow_dir=$(realpath "$1")
netlist=$(realpath "$2")
shift 2
root=$(pwd)
sources=()
for source in "$@"; do
  sources+=("$root/$source")
done

# eqcheck refuses paths through links and inputs in its working folder
work=$flow_dir/equivalence
rm -rf "$work"
mkdir -p "$work/inputs"

# libraries of every flavour the netlists may use, and the macros as cells without function
liberty_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for flavour in LVT SLVT; do
  for group in INVBUF SIMPLE AO OA SEQ; do
    libraries+=("$(ls "$liberty_dir"/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib* | head -1)")
  done
done
for master in fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64; do
  libraries+=("$liberty_dir/$master.lib")
done

quoted() {
  local first=1
  printf '['
  for item in "$@"; do
    if [ $first = 0 ]; then printf ', '; fi
    printf "'%s'" "$item"
    first=0
  done
  printf ']'
}

# scan_out is tied low in the RTL and driven by the chains after placement, so both netlists lose the port
without_scan_out() {
  python3 - "$1" "$2" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
header_end = text.index(");")
header = re.sub(r",\s*scan_out\b", "", text[:header_end])
body = re.sub(r"\boutput\s+\[7:0\]\s+scan_out\s*;", "wire [7:0] scan_out;", text[header_end:])
if header == text[:header_end] or body == text[header_end:]:
    sys.exit("scan_out not found in " + sys.argv[1])
open(sys.argv[2], "w").write(header + body)
EOF
}

# The placed netlist is proved equal to the RTL in two steps: the synthesized netlist against the RTL,
# guided by the synthesis stages, then the placed netlist against the synthesized one, register by
# register. Repair rebuilds logic between registers and keeps every register's name, so the second step
# is a set of small proofs. A direct proof of the placed netlist against the RTL had not ended after 20
# minutes, where these two take about a minute together.
gatesyn ref --top teb_bridge --remove-port scan_out --findings "$work/reference.findings" \
  $(printf -- '--lib %s ' "${libraries[@]}") \
  -o "$work/inputs/reference.v" "${sources[@]}" > "$work/reference.log" 2>&1
without_scan_out "$flow_dir/1_synth.v" "$work/inputs/synthesized.v"
without_scan_out "$netlist" "$work/inputs/placed.v"

# scan_en low is functional mode. With three clocks the pulse rule is off, so glitches and crossings are
# left to the sign-off's own checks.
cat > "$work/rtl.yaml" <<EOF
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/synthesized.v', 'inputs/reference.v.boxes']
verilog_design1_top: 'teb_bridge'
verilog_design2_top: 'teb_bridge'
liberty_files: $(quoted "${libraries[@]}")
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['core_clk', 'mac_clk', 'scan_clk']
reset: {core_rst_n: 0, cfg_rst_n: 0, mac_rst_n: 0}
reset_cycles: 4
constants: {scan_en: 0}
control_rule: off
hints: ['$flow_dir/1_synth_stages']
threads: ${EQUIVALENCE_THREADS:-8}
budget_wall_s: ${EQUIVALENCE_WALL_S:-3600}
report_json: 'rtl.json'
EOF

cat > "$work/layout.yaml" <<EOF
input_paths:
  - ['inputs/synthesized.v']
  - ['inputs/placed.v']
verilog_design1_top: 'teb_bridge'
verilog_design2_top: 'teb_bridge'
liberty_files: $(quoted "${libraries[@]}")
mode: strict
registers: paired
clock: ['core_clk', 'mac_clk', 'scan_clk']
constants: {scan_en: 0}
control_rule: off
threads: ${EQUIVALENCE_THREADS:-8}
budget_wall_s: ${EQUIVALENCE_WALL_S:-3600}
report_json: 'layout.json'
EOF

cd "$work"
eqcheck --config rtl.yaml > rtl.log 2>&1
eqcheck --config layout.yaml > layout.log 2>&1
tail -n 1 rtl.log layout.log > equivalence.log
