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

# every flip-flop behind a bank gate takes the gate's clock, and a multiplexer holds its value while the
# gate's enable and test enable are both low
without_bank_gates() {
  python3 - "$1" "$2" "$3" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
gate_cell = sys.argv[3]
if not gate_cell:
    sys.exit("no bank gate cell in the settings")
gate_pattern = re.compile(r"  " + re.escape(gate_cell) + r" \S+ \(\s*\.GCLK\((\S+?)\),\s*\.CLK\((\S+?)\),"
                          r"\s*\.ENA\((\S+?)\),\s*\.SE\((\S+?)\)\s*\);\n")
gates = {}
for match in gate_pattern.finditer(text):
    gated, clock, enable, test = match.groups()
    gates[gated] = (len(gates), clock, enable, test)
if not gates or text.count(gate_cell + " ") != len(gates):
    sys.exit(f"{text.count(gate_cell + ' ')} {gate_cell} in {sys.argv[1]}, {len(gates)} read")
if "ungate_" in text:
    sys.exit("names ungate_ are taken in " + sys.argv[1])
text = gate_pattern.sub("", text)

wires = []
cells = []
for index, clock, enable, test in gates.values():
    wires += [f"ungate_open_{index}", f"ungate_shut_{index}"]
    cells.append(f"  OR2x2_ASAP7_75t_L ungate_or_{index} (.A({enable}), .B({test}), .Y(ungate_open_{index}));\n")
    cells.append(f"  INVx1_ASAP7_75t_L ungate_not_{index} (.A(ungate_open_{index}), .Y(ungate_shut_{index}));\n")

flop_pattern = re.compile(r"  (DFFHQNx\w+) (\\\S+ |\S+) \(\s*\.QN\((\S+?)\),\s*\.CLK\((\S+?)\),\s*\.D\((\S+?)\)\s*\);\n")
flops = 0
def ungate(match):
    global flops
    cell, name, output, clock, data = match.groups()
    if clock not in gates:
        return match.group(0)
    index, root, enable, test = gates[clock]
    wires.extend([f"ungate_q_{flops}", f"ungate_d_{flops}"])
    cells.append(f"  INVx1_ASAP7_75t_L ungate_hold_{flops} (.A({output}), .Y(ungate_q_{flops}));\n")
    cells.append(f"  AO22x1_ASAP7_75t_L ungate_mux_{flops} (.A1(ungate_open_{index}), .A2({data}), "
                 f".B1(ungate_shut_{index}), .B2(ungate_q_{flops}), .Y(ungate_d_{flops}));\n")
    flops += 1
    return f"  {cell} {name} (\n    .QN({output}),\n    .CLK({root}),\n    .D(ungate_d_{flops - 1})\n  );\n"
text = flop_pattern.sub(ungate, text)
for gated in gates:
    if re.search(r"\(" + re.escape(gated) + r"\)", text):
        sys.exit(f"{gated} is still read in {sys.argv[1]}")

header_end = text.index(");\n") + 3
body_end = text.rindex("endmodule")
declarations = "".join(f"  wire {wire};\n" for wire in wires)
text = text[:header_end] + declarations + text[header_end:body_end] + "".join(cells) + text[body_end:]
open(sys.argv[2], "w").write(text)
print(f"{len(gates)} bank gates taken out before {flops} flip-flops")
EOF
}

# The placed netlist is proved equal to the RTL in three steps. The RTL is proved against a copy of the
# synthesized netlist whose bank clock gates are put back as enable multiplexers, guided by the synthesis
# stages. That copy is proved against the synthesized netlist register by register, with each bank gate
# taken as the enable of its flip-flops, and the placed netlist against the synthesized one, register by
# register. The checker's ladder through the stages fails on flip-flops behind a bank gate that sits
# behind a region gate of the RTL, and without the ladder the proof of the gated netlist had not ended
# after 20 minutes, where the three steps take about half a minute.
gatesyn ref --top teb_bridge --remove-port scan_out --findings "$work/reference.findings" \
  $(printf -- '--lib %s ' "${libraries[@]}") \
  -o "$work/inputs/reference.v" "${sources[@]}" > "$work/reference.log" 2>&1
without_scan_out "$flow_dir/1_synth.v" "$work/inputs/synthesized.v"
without_scan_out "$netlist" "$work/inputs/placed.v"
bank_gate_cell=$(sed -n 's/^set bank_gate_cell  *\([^ ]*\)$/\1/p' flow/settings.tcl)
without_bank_gates "$work/inputs/synthesized.v" "$work/inputs/ungated.v" "$bank_gate_cell"

# scan_en low is functional mode. With three clocks the pulse rule is off, so glitches and crossings are
# left to the sign-off's own checks.
cat > "$work/rtl.yaml" <<EOF
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/ungated.v', 'inputs/reference.v.boxes']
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

# A gate stands for an enable only where its clock comes from one clock input, so scan_mode is held, once
# in each state.
for scan_mode in 0 1; do
  cat > "$work/gates_$scan_mode.yaml" <<EOF
input_paths:
  - ['inputs/ungated.v']
  - ['inputs/synthesized.v']
verilog_design1_top: 'teb_bridge'
verilog_design2_top: 'teb_bridge'
liberty_files: $(quoted "${libraries[@]}")
mode: strict
registers: paired
clock: ['core_clk', 'mac_clk', 'scan_clk']
constants: {scan_en: 0, scan_mode: $scan_mode}
control_rule: off
clock_gates: as_enables
threads: ${EQUIVALENCE_THREADS:-8}
budget_wall_s: ${EQUIVALENCE_WALL_S:-3600}
report_json: 'gates_$scan_mode.json'
EOF
done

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
eqcheck --config gates_0.yaml > gates_0.log 2>&1
eqcheck --config gates_1.yaml > gates_1.log 2>&1
eqcheck --config layout.yaml > layout.log 2>&1
tail -n 1 rtl.log gates_0.log gates_1.log layout.log > equivalence.log
