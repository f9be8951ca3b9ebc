Second whole sign-off run
=========================

``signoff run signoff/teb_bridge.toml -j 5`` ran whole on commit 4587d4b, the
RTL of the freeze with the flow of commit ef71be8, whose final database make
rebuilt with no stage left to do. It took about 70 minutes and ended
SIGNOFF FAIL, with 23 checks passed.

The flow's own figures of that database: no global route edge over capacity,
no router violation, setup +28.9 ps at SS after the ECO stage, which mended a
hold miss of 3.8 ps, core_clk insertion at most 338.5 ps at SS, 55.2% of the
rows used and 1.9% SLVT (``make clock-report``, ``make check-final``), and all
eight scan chains flushed (``make scan-shift``).

============ ======== ==========================================================
check        verdict  figure or cause
============ ======== ==========================================================
lock         pass
size         pass     100,458 synthesized cells
structure    pass
placement    pass
design       pass
crossings    pass
lvs          pass     0 opens, 0 shorts, 703 ports labelled
equiv        pass     final netlist equal to the synthesized one, scan_en low
grid         pass
coverage     pass     98.36% of lines, 97.51% of branches
bench        pass     17 items, 12 runs
rtl          pass
power        pass     120.4 mW
electrical   pass
parasitics   pass
slack        FAIL     hold in shift mode at FF, -2.1 ps, 2 of 26,509 endpoints
corners      pass
ir           FAIL     VDD 3.85%, VSS 16.61%, limit 2.5%
macros       pass
gatesim      pass     24 items, synthesized and final netlists, four starts
routing      pass
drc          pass     111 of 552 windows; 75,426 markers in 16 stock rules
exceptions   pass
constrained  FAIL     332 inputs lose their hold check in shift mode
clocks       pass
sdc          FAIL     cfg_clk_out's output delay in shift mode is not the budget
mutants      pass     26 of 30 caught, 16 of 20 in control logic
goals        OPEN     transmit line rate 996 per mille against 1,000
faults       ERROR    the fault's build found no placed DEF in its copy
record       ERROR    runs/signoff.csv had no row
============ ======== ==========================================================

The fault and the record were mended after the run. The fault now names the
placed DEF that it needs and runs the floorplan check directly, and ``signoff
run --only faults`` passed with it. The record run, ``--only`` the checks that
give the main figures with ``--record``, wrote ``runs/signoff.csv``.

The constrained and sdc items both came from the shift constraints. They cut
hold at the scan flops' D inputs, which shifting does not use, and gave the
forwarded clock cfg_clk_out an output delay from its own edge. Both lines were
taken out after the run, and the early sign-off of the placed design, which CI
runs, passes again. On this database the flow's timer then finds 204
shift-mode hold misses, worst -77.3 ps at cfg_clk_out, up to -25 ps at the D
inputs, and the two scan_in paths. They want a hold round under the shift
constraints at the ECO stage, and cfg_clk_out a path that reaches the port no
earlier than the flops' mean clock; both stay open under slack.

Setup and hold by mode and corner, worst slack from the sign-off's reports:

======= ====== ============ ===========
mode    corner setup ps     hold ps
======= ====== ============ ===========
func    SS     +35.6        +18.9
func    TT     +174.1       +10.4
func    FF     +227.5       +5.1
shift   SS     +4,083       +4.2
shift   TT     +4,260       0.0
shift   FF     +4,358       -2.1
======= ====== ============ ===========

The two hold misses in shift mode at FF, 2.1 and 0.5 ps, run from a scan_in
port to the first flop of its chain. The flow repairs the scan paths under the
functional clocks, which reach those flops a few ps apart from scan_clk in
shift mode. A hold round under the shift constraints at the ECO stage would
mend them, and was not run, because the whole run had to stay on this
database.

The IR drop is that of record 007 and is taken up in record 009. DRC ran the
flow's deck on 111 of the die's 552 windows and found 75,426 markers, all in
16 rules that stock blocks break too, which the sign-off does not judge.
