First whole sign-off run
========================

``signoff run signoff/teb_bridge.toml -j 2`` ran on the final database of record
006 from commit 6dac581. It was stopped after 105 minutes, with 32 of the 111
DRC windows done and the sign-off of the DRC, gate-level simulation and the
timing audits (clocks, sdc, constrained, exceptions) still running, because at
two jobs the DRC windows alone would have taken some five hours more. While it
ran, the testbench gained its twelfth run, so its bench check ran on the newer
bench, and its checks of the RTL read the RTL of commit 6dac581.

============ ======== ==========================================================
check        verdict  figure or cause
============ ======== ==========================================================
lock         pass
size         pass     100,458 synthesized cells
structure    pass
design       pass
placement    pass
lvs          pass     metal and vias traced to every cell pin; macros as their
                      LEF pins
crossings    pass
equiv        pass     final netlist equal to the synthesized one, scan_en low
rtl          pass     15 of 78,305 compare points on 20,000 random cycles
grid         pass
power        pass
bench        pass     17 of 17 items, 12 runs
ir           FAIL     VDD 3.86% at the pool's bank 3 high macro (224.9, 21.2),
                      VSS 12.2% at an output buffer under the notch (206.5,
                      123.1), limit 2.5%
coverage     pass     lines and branches over 90%
macros       pass
electrical   FAIL     tlp_out_credit_np meets logic without a buffer
parasitics   pass
slack        FAIL     hold in shift mode at TT, -1.5 ps, scan_in[7] to the SI
                      of u_csr.w_data_q[31]; 38 of 39 items pass
corners      pass
mutants      ERROR    six runs fail on the RTL as Yosys reads it, with no
                      mutant on
routing      pass
============ ======== ==========================================================

Each failure was traced to its cause.

- The mutant runs failed because Yosys writes the TX peer-state pipeline's
  part-selects at a variable base with a negative offset, which Verilator
  5.046 drops. The RTL now writes them as a loop over the peers; its synthesized
  netlist is the same, byte for byte, and with it coverage and mutants pass
  (98.4% of lines, 97.5% of branches, 26 of 30 and 16 of 20 mutants caught).
- Setup repair at placement had removed the buffer of ``tlp_out_credit_np``, and
  no stage repaired hold on the scan paths, because the flow's constraints hold
  scan_en low. Placement now keeps its buffers, and the later stages repair with
  scan_en free. Both are in record 008's database.
- The VSS drop lies on the upper rail of the last row under the notch. That
  rail runs on the notch's edge, where the straps above stop, and the power
  grid put no via on it east of x = 135.3 um, so 93 um of it were fed from one
  end. The VDD drop lies in the south-east corner, 50 um from the nearest VDD
  bump that the source points counted, since pads across the outline were left
  out. Record 009 takes both up.

In the 34 DRC windows that the deck finished, most markers are of rules that
stock blocks break too (V7.M8.AUX.2 8,169, V5.M6.AUX.2 5,921, V4.M5.AUX.2
5,377 and others, in the supply grid's via arrays and at the cells). Markers of
other rules were GCUT.AUX.1 182, M4.S.2 14, M2.A.1 11, M4.W.5 8, M5.W.5 6 and
M3.A.1 1. The stopped run did not judge them, and it is not known how many lie
on a window's edge. The widths on M4 and M5 point at the clock trunk's wide
wires. They were read from the deck's reports, not from the sign-off's verdict.
