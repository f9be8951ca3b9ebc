Release 1.1 run from a clean checkout
=====================================

Release 1.1 is commit e0876c9. It differs from release 1.0 (record 014) by the
bench runs of records 015 and 017, which catch mutants 27, 29, 96 and 110, the
removal of the mutants row from ``signoff/pending`` and documents. RTL,
constraints, flow and the final database are unchanged. The ``--record`` run on
the final database is the one of record 017, which left ``runs/signoff.csv``
unchanged.

A clean clone of the repository at e0876c9 with an empty ``build/`` (a link to
an empty folder under /var/cache) ran ``make signoff`` alone on the machine, in
112 minutes. Synthesis to the final database and the hand-off views took 10
minutes at 8 threads. The final DEF and the five committed views came out
byte-identical to those of the working checkout (DEF sha256 619aece9...). The
own checks of ``make signoff`` passed: the clock report at SS, TT and FF, the
final floorplan check (74 passed), the scan shift of all eight chains through
the routed netlist, the port budgets of the timing models, and the own tests
(replay latency, gated-region idle, frame size limit, four-state reset). Its
sign-off run ended SIGNOFF OPEN: 30 checks passed, one is open on its pending
row, and three had nothing to judge.

============ ======== ==========================================================
check        verdict  figure, cause or reason
============ ======== ==========================================================
lock         pass     the limits equal the locked ones
design       pass     14 items
bench        pass     17 items, 12 runs; transmit line rate 996, receive 1,000
coverage     pass     98.99% of lines, 98.32% of branches
mutants      pass     27 of 30 (90%, bar 85%); control 19 of 20 (95%, bar 70%) and one equivalent
gatesim      pass     the 12 runs on the synthesized and the final netlist, four starts each
size         pass     99,972 cells without buffers and ties (100,217 with them)
equiv        pass     final netlist equal to the synthesized one, scan_en low
rtl          pass
structure    pass
crossings    pass
frozen       n/a      the configuration freezes nothing
placement    pass     legal, every cell within 12.42 um of a tap
macros       pass
grid         pass
routing      pass     0 violations, opens or shorts on 119,844 signal nets
antenna      n/a      the kit has no antenna rules
power        pass     120.7 mW, workload at TT
ir           pass     VDD 2.04%, VSS 1.36%, both at the pacer's macro
drc          pass     111 of 552 windows; 95,900 markers in 15 stock rules, not judged
lvs          pass
corners      pass
parasitics   pass
slack        pass     setup +50.5 ps (func, SS); hold +8.2 ps (FF); 39 of 39 items
clocks       pass     clock-pin slew 45.4 ps at TT; port registers within their skew
electrical   pass     worst slew 246 ps at SS against 320
sdc          pass     22 items, both modes
constrained  pass     19 items, both modes
exceptions   pass     10 exceptions, each with a reason
rebuilt      pass     LEF, SS and FF models and both SDC files equal the built ones
levels       n/a      no macro is a hardened block with a GDS and no netlist
goals        open     transmit line rate 996 per mille against 1,000; die 51,900 um2
faults       pass     the floorplan fault is caught
record       pass     27 of 27 figures within 2% of runs/signoff.csv
============ ======== ==========================================================

::

    PASS  gatesim      24 of 24 items passed, 4626 s
    PASS  mutants      2 of 2 items passed, 5359 s
            all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
            control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    OPEN  goals        2 of 3 items passed, 0 s
            fail bench_tx_line_rate_permille: 996 (at least 1000)
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF OPEN teb_bridge (not signed off): 30 passed; open: goals; not applicable: frozen, antenna, levels

Release 1.1 stays open on the transmit line rate, so ``--release`` was not run.
That goal has had four attempts (records 004 and 012), and the README and
``signoff/pending`` give its best figure and what limits it.

Before and after
----------------

============================== ========================== ==========================
figure                         release 1.0 (record 014)   release 1.1 (this run)
============================== ========================== ==========================
verdict                        SIGNOFF OPEN, 29 passed    SIGNOFF OPEN, 30 passed
open items                     goals, mutants             goals
mutants caught, whole draw     25 of 30 (83.3%)           27 of 30 (90%)
mutants caught, control        17 of 20                   19 of 20
coverage, lines and branches   98.99%, 98.32%             98.99%, 98.32%
setup, worst (func, SS)        +50.5 ps                   +50.5 ps
hold, worst (FF)               +8.2 ps                    +8.2 ps
IR drop VDD, VSS               2.04%, 1.36%               2.04%, 1.36%
transmit line rate             996 per mille              996 per mille
============================== ========================== ==========================
