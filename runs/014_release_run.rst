Release run from a clean checkout
=================================

Release 1.0 is commit d264e91. A clean clone of the repository with an empty
``build/`` (a link to an empty folder under /var/cache) ran ``make views`` and
then ``make signoff`` at commit ae4d1c8, whose flow inputs are those of
d264e91. Synthesis to the final database took some 8 minutes at 8 threads.
The final DEF and the five committed views came out byte-identical to those of
the working checkout, so the flow repeats exactly at a fixed thread count. The
own checks of ``make signoff`` passed: the clock report at SS, TT and FF, the
final floorplan check (74 passed), the scan shift of all eight chains through
the routed netlist, the port budgets of the timing models, and the own tests
(replay latency, gated-region idle, frame size limit, four-state reset).

Its sign-off run was killed by the kernel for want of memory after about 50
minutes, when it shared the machine with the ``--record`` run below; the checks
that had reported until then passed (rebuilt, size, structure, design,
crossings, placement, lvs, rtl, equiv, bench, grid, coverage). The checkout was
then brought to commit d264e91, which changed only documents and
``runs/signoff.csv``, and ``signoff run signoff/teb_bridge.toml -j 5 --out
build/signoff/full`` ran whole again in it, alone on the machine.

It took 90 minutes and ended SIGNOFF OPEN: 29 checks passed, two are open on
their pending rows, and three had nothing to judge. Its figures equal those of
the ``--record`` run to the last digit, and its record check passed 27 of 27.

============ ======== ==========================================================
check        verdict  figure, cause or reason
============ ======== ==========================================================
lock         pass     the limits equal the locked ones
design       pass
bench        pass     17 items, 12 runs; transmit line rate 996, receive 1,000
coverage     pass     98.99% of lines, 98.32% of branches
mutants      open     25 of 30 (83.3%, bar 85%); control 17 of 20 and one equivalent
gatesim      pass     24 items, synthesized and final netlists, four starts
size         pass     100,217 cells (99,972 without buffers and ties)
equiv        pass     final netlist equal to the synthesized one, scan_en low
rtl          pass
structure    pass
crossings    pass
frozen       n/a      the configuration freezes nothing
placement    pass     118,295 placed cells
macros       pass
grid         pass
routing      pass     0 violations, opens or shorts; 872,005 um of signal wire
antenna      n/a      the kit has no antenna rules
power        pass     120.7 mW, workload at TT
ir           pass     VDD 2.04%, VSS 1.36%, both at the pacer's macro
drc          pass     111 of 552 windows; 95,900 markers in 15 stock rules
lvs          pass
corners      pass
parasitics   pass
slack        pass     setup +50.5 ps (func, SS); hold +8.2 ps (FF); 39 of 39 items
clocks       pass     clock-pin slew 45.4 ps at TT; port registers within their skew
electrical   pass     worst slew 246 ps at SS against 320; every port buffered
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

    OPEN  mutants      1 of 2 items passed, 5231 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    OPEN  goals        2 of 3 items passed, 0 s
            fail bench_tx_line_rate_permille: 996 (at least 1000)
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF OPEN teb_bridge (not signed off): 29 passed; open: mutants, goals; not applicable: frozen, antenna, levels

Release 1.0 stays open on those two items, so ``--release`` was not run. The
surviving mutants and the line-rate attempts are in the README and in records
004 and 012.

The ``--record`` run
--------------------

``signoff run signoff/teb_bridge.toml -j 5 --record`` ran on the final database
in the working checkout (commit bd041b6, 84 minutes) and wrote the 25 main
figures that ``runs/signoff.csv`` now holds. Its mutants check and its gate-level
run of test=ordering on the synthesized netlist built the testbench while an
experimental check was in the working tree (every replay of the ordering run
must follow a NAK), which failed on the good design, so those two checks failed
there; the bench, whose figures were recorded, was built before that check and
passed. The check was taken out again and is not in the repository.

Before and after
----------------

============================== ========================== ==========================
figure                         record 008 (commit 4587d4b) release (commit d264e91)
============================== ========================== ==========================
verdict                        SIGNOFF FAIL, 23 passed    SIGNOFF OPEN, 29 passed
setup, worst (func, SS)        +35.6 ps                   +50.5 ps
hold, worst                    -2.1 ps (shift, FF)        +8.2 ps (FF)
shift-mode hold misses         2 endpoints                0
IR drop VDD / VSS              3.85% / 16.61%             2.04% / 1.36%
DRC markers in stock rules     75,426                     95,900
synthesized cells              100,444                    100,217
power, TT workload             120.4 mW                   120.7 mW
signal wire length             867,865 um                 872,005 um
core_clk insertion, SS         338.5 ps                   335.8 ps
core_clk skew, SS              17.9 ps                    33.0 ps
coverage, lines / branches     98.36% / 97.51%            98.99% / 98.32%
mutants, all / control         26 of 30 / 16 of 20        25 of 30 / 17 of 20
transmit line rate             996 per mille              996 per mille
============================== ========================== ==========================
