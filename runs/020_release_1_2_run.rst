Release 1.2 run from a clean checkout
=====================================

Release 1.2 recovers power and area without changing the function (record 019
gives the clock gates, the macro gates and the shift-mode clocking). Its layout
is that of commit d9ceeff. Three faults of commit b20c0cf's database, which
record 019 left unjudged as a whole, were found and mended first.

Faults found on the way
-----------------------

A clean clone of commit a7627b3 (the database of b20c0cf, DEF sha256
90d173eb...) ran ``make signoff``. Every check passed but the electrical one: 20
pins were over the 320 ps slew limit at SS, the worst at the test enables of the
regional gates ``u_gate_r`` and ``u_free_r`` (367.6 ps), the memory gates of the
retransmit pool and the first bank-gate leaf buffers of the scan_en tree.

::

    fail slew/func/SS: 20 pins over; worst u_clock_control.u_gate_r.u_cell/SE 0.3676 ns (at most 0.32),
         u_clock_control.u_free_r.u_cell/SE 0.3674 ns (at most 0.32)

All of them hung on one leaf of the scan_en tree that spanned the outline. The
scan stitch took the flops in chain order and put the RTL's clock gates and the
bank gates' leaf buffers at the end of the list, so one group of 24 held them
all. The same leaf carried the first of 534 buffers that timing-driven global
placement had put on scan_en's net while every scan flop hung on it; after the
stitch they drove nothing, 191 of them open ends. The stitch now puts
those buffers' loads back on the port's net and removes the buffers (517 at the
stitch of the new database), and each load that is not a flop joins the chain order next to
its nearest flop. The floorplan check fails on any scan_en tree buffer that
drives nothing (191 on b20c0cf's final DEF, none now).

With the new tree, global route left one M6 edge above the pool's channel, at
(183.5, 110.6) um, one track over capacity, with M6 at 31% of its tracks over
the outline. M6 is the one horizontal layer over the macros, which block M1 to
M4, so every east-west wire over the pool runs on it. It now keeps a tenth of
its tracks in place of 0.15, and global route has no edge over capacity.

That database then failed ``make port-budgets``: csr_wvalid's setup time in the
SS timing model was 776.0 ps against its budget of 744.8 ps. Its path held 17
hold buffers, nine on the input and eight behind the gate that it shares with a
data register's own input, yet every AXI4-Lite input kept 57 to 140 ps more hold
slack than needed in every mode and corner, alone or in one session. The hold
repairs at global route and at the ECO stage fix the worst scene's endpoint at a
shared driver, and the chains stack. Each stage now takes back, in a trial, each
hold buffer on an AXI4-Lite input's slowest setup path whose endpoints keep 15
ps (global route) or 10 ps (ECO) of hold in every scene. It took back 244 and
243 buffers, and the AXI4-Lite setup time at SS fell to 479.2 ps with 82.1 ps of
hold margin at FF.

Whole sign-off from a clean checkout
------------------------------------

A clean clone of commit 17a56ed, where no flow input differs from d9ceeff, ran
``make signoff`` with an empty ``build/`` on 8 threads for the flow and 5 jobs
for the sign-off, beside a run of ``.ci/run`` with an empty HOME in another
clone (which passed 6 of 6 steps). It took 88 minutes and rebuilt a final DEF
byte-identical to d9ceeff's (sha256 47961ae4...). Its own checks passed: the
clock report at SS, TT and FF (core_clk insertion 337.2 ps, skew 44.6 ps, taps
123.3 to 146.9 ps, least bank or macro gate enable slack 44.9 ps), the final
floorplan check (75 passed), the scan shift of all eight chains through the
routed netlist, every port budget of the timing models, and the own tests (5
passed). Its sign-off run ended SIGNOFF OPEN:

============ ======== ==========================================================
check        verdict  figure, cause or reason
============ ======== ==========================================================
lock         pass     tb/ and tests/cases/ equal the locked files
design       pass     14 items
bench        pass     17 items; transmit line rate 996, receive 1,000
coverage     pass     98.99% of lines, 98.32% of branches
mutants      pass     27 of 30 (90%); control 19 of 20 (95%) and one equivalent;
                      survivors 2, 4, 17, 100
gatesim      pass     24 items
size         pass     70,503 cells
equiv        pass     final netlist equal to the synthesized one, scan_en low
rtl          pass
structure    pass
crossings    pass
frozen       n/a      the configuration freezes nothing
placement    pass
macros       pass
grid         pass
routing      pass     0 violations, opens or shorts on 87,861 signal nets
antenna      n/a      the kit has no antenna rules
power        pass     62.3 mW, workload at TT
ir           pass     VDD 0.92%, VSS 0.99%, both at a clock leaf buffer
drc          pass     258 rules on 111 of 552 windows; 103,164 markers in stock
                      rules, not judged
lvs          pass
corners      pass
parasitics   pass
slack        pass     setup +24.6 ps (func, SS); hold +8.0 ps (FF); 39 of 39 items
clocks       pass     clock-pin slew 47.2 ps at TT; port registers within their skew
electrical   pass     worst slew 238.9 ps at SS against 320
sdc          pass     22 items, both modes
constrained  pass     19 items
exceptions   pass     10 exceptions, each with a reason
rebuilt      pass     LEF, SS and FF models and both SDC files equal the built ones
levels       n/a      no macro is a hardened block with a GDS and no netlist
goals        open     transmit line rate 996 per mille against 1,000; die 51,900 um2
faults       pass
record       pass     27 of 27 figures within 2% of runs/signoff.csv
============ ======== ==========================================================

An earlier clean run of the same commit gave the same verdicts; its report was
lost with the machine, so the figures here are from this second run. The
electrical check's worst slew is now a data register's scan enable, where it was
a regional gate's at 367.6 ps before the stitch change.

Figures
-------

The sign-off figures come from ``signoff run --record`` on the items that yield
them (size, placement, routing, power, slack, constrained, exceptions; all
passed) on the final database of d9ceeff, DEF sha256 47961ae4..., and the own
figures from the make targets named.

====================================== ============== ============== ============== ======================
figure                                 release 1.1    ce29a87        d9ceeff        measured by
====================================== ============== ============== ============== ======================
power at TT, workload                  120.7 mW       62.5 mW        62.3 mW        ``signoff`` power
of it: macros                          69.3 mW        31.3 mW        31.3 mW
of it: clock network                   13.2 mW        14.3 mW        14.2 mW
synthesized cells                      100,217        70,503         70,503         ``signoff`` size
placed cells                           118,295        87,180         86,308         ``signoff`` placement
cell area                              18,354 um2     16,287 um2     16,218 um2     ``signoff`` placement
placed utilization of the rows         52.9%          45.0%          45.1%          ``make room``
free row area at placement             15,475 um2     18,110 um2     18,250 um2     ``make room``
wire length                            872,005 um     831,628 um     816,095 um     ``signoff`` routing
setup, worst (func, SS)                +50.5 ps       +35.4 ps       +24.6 ps       ``signoff`` slack
hold, worst (FF)                       +8.2 ps        +8.0 ps        +8.0 ps        ``signoff`` slack
hold buffers                           9,265          6,964          6,727          ``make hold-buffers``
delay cells on ``cfg_clk_out``         3              none           none           ``make hold-buffers``
AXI4-Lite outputs' hold margin, FF     5.9 ps         30.8 ps        36.1 ps        ``make port-budgets``
AXI4-Lite inputs' setup time, SS       not recorded   667.7 ps       479.2 ps       ``make port-budgets``
least port hold margin                 5.9 ps         25.2 ps        26.3 ps        ``make port-budgets``
core_clk insertion, latest (SS)        335.8 ps       335.2 ps       337.2 ps       ``make clock-report``
core_clk skew over all regions (SS)    33.0 ps        38.2 ps        44.6 ps        ``make clock-report``
cfg_clk at the crossing flops (SS)     18.1 ps        48.1 ps        51.6 ps        ``make clock-report``
mac_clk insertion, latest (SS)         143.3 ps       162.3 ps       158.7 ps       ``make clock-report``
taps                                   138.9 to       123.7 to       123.3 to       ``make clock-report``
                                       148.9 ps       146.9 ps       146.9 ps
bank and macro gate enables, setup SS  none           62.4 ps least  44.9 ps least  ``make clock-report``
====================================== ============== ============== ============== ======================

The worst setup path is now the framer's free-page map to its page allocation,
at +24.6 ps, where it was the classifier's decode at +35.4 ps; the placement
differs from the scan stitch on, and the path was not studied further. The worst
hold stays on scan links at FF. The
shift-mode hold of the AXI4-Lite inputs, which the trial left at 10 to 15 ps,
reads 16.9 ps at SS and 10.7 ps at TT in the sign-off.

===================================== ============ ======== ============ ======
hold buffers by endpoint              macro input  function shift mode   total
===================================== ============ ======== ============ ======
release 1.1 (e0876c9)                 797          6,825    1,643        9,265
commit ce29a87 (record 019)           840          2,798    3,326        6,964
commit b20c0cf (record 019)           896          2,631    3,306        6,833
commit d9ceeff                        864          2,795    3,068        6,727
===================================== ============ ======== ============ ======

Room for the descriptor store
-----------------------------

``make room`` on the new database, against release 1.1 and commit ce29a87 (record
019):

====================================== ============== ============== ==============
figure                                 release 1.1    ce29a87        d9ceeff
====================================== ============== ============== ==============
free row area at placement             15,475 um2     18,110 um2     18,250 um2
free row area at global route          14,969 um2     16,904 um2     16,980 um2
free row area in the strip, at GR      205.5 um2      175.5 um2      174.3 um2
strip's horizontal edges, use at GR    31.1%          36.9%          35.9%
strip's edges at or over capacity, GR  5              10             11
store against the outline's free area  0.28           0.25           0.25
====================================== ============== ============== ==============

The descriptor store of record 012 (4,242 um2 as estimated there) needs a
quarter of the outline's free rows but 24 times the strip's, so it must spread
over the free rows west and south of the pool.

Mutant 17
---------

Survivor 17 of the gated RTL's draw clocks the pacer's rate memory write gate
from the inverted clock, so the memory writes half a cycle early. A read shows
that only if it reads the word in the cycle that it is written, which the
wrapper's assertion forbids and no run does. A check that every macro clock
rises only while core_clk is high, bound into the macro models, failed the
frames, csr and pacing runs on that mutant's netlist (the sign-off's
``mutants/mutated.v`` with ``+signoff_mutant=17``) and passed all twelve runs
without it. The sign-off's bench may observe only the ports (its design item
failed with the check in the bench's file list: "3 places where the bench
reaches inside the design"), so the check runs as ``tests/macro_clocks``, an
own test that also fails a copy of the RTL with the 64x64 wrappers' write gates
on the inverted clock. The mutant stays a survivor of the sign-off's draw.

Not run or not checked
----------------------

- The commits after d9ceeff change documents, ``runs/signoff.csv``, the room
  report and this record; no flow input.
- The clock-pin slew, IR drop and DRC figures of the README come from the clean
  run; the other sign-off figures from the ``--record`` run, on the same
  database. The DRC deck ran on a drawn sample of windows, as the sign-off does
  by default.
- The trial that takes back hold buffers covers the AXI4-Lite inputs alone. Why
  the hold repairs overshoot on shared drivers was not found; other inputs and
  internal paths keep their surplus.
- The hold slack of the AXI4-Lite inputs was compared between sessions of one
  corner and a session of all scenes on the database before the trial, where it
  agreed within 4 ps; the global route and ECO stages were not traced through
  their repairs.
