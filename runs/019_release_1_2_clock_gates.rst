Release 1.2: register banks and macros behind clock gates
=========================================================

The work toward release 1.2 recovers power and area without changing the
function, and takes the shift-mode hold back to its cause. It starts from
release 1.1 (commit e0876c9, record 018). Commit ce29a87 was judged whole from a
clean checkout and failed the sign-off's fault item alone; commit b20c0cf mends
that, and its own checks pass, but its whole run is still to come, so release
1.2 is not yet recorded.

Register banks and macros
-------------------------

Synthesis now puts one bank clock gate, ICGx4 in SLVT, in place of the enable
multiplexers of every set of at least 8 register bits that share an enable, and
splits a larger set into gates of at most 32 bits (specification, Register banks
behind clock gates). It builds 1,015 gates for 19,254 bits and leaves 2,337 bits
in smaller sets and 206 with a late or untimed enable on their multiplexers. The
CSR's cfg_clk registers stay ungated, because a gate level in their tree put
cfg_clk 84 ps from core_clk at the crossing flops, past the 80 ps allowed.
Synthesis spreads a bank by bit, so one gate's registers lay up to 170 um apart,
and on the first gated tree region T reached 104 ps of skew and 435 ps of slew at
a register. The clock stage now copies each gate until its registers lie within
20 um, which made 2,185 copies in the final database.

With the register banks alone, on a trial database, the sign-off's power item
read 100.1 mW, against 120.7 mW in release 1.1: the flops fell from 31.8 to
11.4 mW, and the gates added 3.7 mW. The macros' Liberty views charge a fixed
energy on every clock edge at each clock pin, and at the workload the macros
drew 69.3 mW of the 120.7. Each macro clock pin now has a clock gate of its own
in its memory wrapper, opened by its port's enable (commit bb49e63). On the next
trial database the power item read 61.7 mW.

The first database with macro gates failed the workload on the final netlist in
the sign-off's power item (a TLP's words framed as zeros). The cause was not the
macro gates but the new restitch of the scan chains after the tree: walking back
from a chain's scan_out port, it moved the input of a buffer that also drove
functional logic to the chain's new end. The restitch now moves only the port's
own path, and the next database passed the workload.

Shift-mode hold at its cause
----------------------------

Record 013 left one cause in the flow: global route's repair buffered the
scan_clk wire to the core and mac_clk muxes but not the one to the cfg_clk mux,
so the cfg_clk registers ran early in shift mode. Each mux input now takes a
chain of its own from a BUFx16f at the scan_clk port, built like a trunk, and
the chains and their balance are held. On a routed trial database the mean
arrivals in shift mode were 402.3 ps for core_clk's registers, 405.1 ps for
cfg_clk's and 400.7 ps for mac_clk's, at SS.

The balance alone did not free ``cfg_clk_out``: in shift mode its edge must not
lead the registers' mean arrival under the early and late derates on its own
path, some 40 ps at FF, and the routed port still missed hold by that much. The
delay now goes on the cfg_clk mux's scan_clk input instead of ahead of the port
buffer. It delays the port and the cfg_clk registers in shift mode alone, so the
port keeps its functional edge. The port buffer, beside the port, hangs on the
cfg_clk tree net that puts its output at the registers' mean (1.8 ps away in the
estimate of the final database). Seven BUFx2 cells on the scan_clk input met the
port's shift-mode hold at the clock stage and none more at the ECO stage. No
delay cell stands on ``cfg_clk_out``.

Hold buffers
------------

``make hold-buffers`` counts the hold buffers of a final database by the kind
of endpoint that they delay, at FF on extracted wires: macro inputs; and else
the mode whose hold check binds at the endpoints, shift mode where its slack is
the lower by more than 0.5 ps or the functional mode has no check.

===================================== ============ ======== ============ ======
database                              macro input  function shift mode   total
===================================== ============ ======== ============ ======
release 1.1 (e0876c9)                 797          6,825    1,643        9,265
first gated database, trial           857          6,249    2,967        10,073
commit ce29a87                        840          2,798    3,326        6,964
commit b20c0cf                        896          2,631    3,306        6,833
===================================== ============ ======== ============ ======

The gated trees first added hold buffers, since the scan links between flops on
different branches met hold by little. Four changes took them down, each
measured on a trial database:

- The scan stitch keeps the registers behind one bank gate together, and after
  the tree each chain is stitched again by clock net, latest clock first within
  each band. The clock stage's hold buffers fell from 7,855 to 4,542 with the
  first and to 3,185 with the second.
- Hold is repaired at global route in both modes at once, and no longer at the
  clock stage on estimated wires. Global route and ECO then added 8,792 in all.
- The ECO stage's shift round keeps 5 ps instead of 10 ps of hold. Record 013
  measured +3.9 ps in the stage's own check at 5 ps and the sign-off 2.5 ps
  lower. At 10 ps the round added 2,432 buffers, 1,315 of them on scan links of
  the transmit path; at 5 ps it adds 500 to 1,700.
- The macros are clocked 10 ps before the registers: at the registers' latency
  their inputs took 1,150 to 1,250 buffers, which crowded the pool's channels
  until global route left edges over capacity.

Figures
-------

The sign-off figures come from ``signoff run --record`` on the items that yield
them (size, placement, routing, power, slack, constrained, exceptions; 36
minutes, all passed) on the final database, DEF sha256 58d3b230..., and the own
figures from the make targets named. The whole sign-off of the clean clone is
below.

====================================== ============== ============== ======================
figure                                 release 1.1    ce29a87        measured by
====================================== ============== ============== ======================
power at TT, workload                  120.7 mW       62.5 mW        ``signoff`` power
of it: macros                          69.3 mW        31.3 mW
of it: registers                       31.8 mW        11.8 mW
of it: clock network                   13.2 mW        14.3 mW
synthesized cells                      100,217        70,503         ``signoff`` size
placed cells                           118,295        87,180         ``signoff`` placement
cell area                              18,354 um2     16,287 um2     ``signoff`` placement
placed utilization of the rows         52.9%          45.0%          ``make room``
free row area at placement             15,475 um2     18,110 um2     ``make room``
wire length                            872,005 um     831,628 um     ``signoff`` routing
setup, worst (func, SS)                +50.5 ps       +35.4 ps       ``signoff`` slack
hold, worst (FF)                       +8.2 ps        +8.0 ps        ``signoff`` slack
hold buffers                           9,265          6,964          ``make hold-buffers``
delay cells on ``cfg_clk_out``         3              none           ``make hold-buffers``
AXI4-Lite outputs' hold margin, FF     5.9 ps         30.8 ps        ``make port-budgets``
least port hold margin                 5.9 ps         25.2 ps (TLP)  ``make port-budgets``
core_clk insertion, latest (SS)        335.8 ps       335.2 ps       ``make clock-report``
core_clk skew over all regions (SS)    33.0 ps        38.2 ps        ``make clock-report``
cfg_clk at the crossing flops (SS)     18.1 ps        48.1 ps        ``make clock-report``
mac_clk insertion, latest (SS)         143.3 ps       162.3 ps       ``make clock-report``
taps                                   138.9 to       123.7 to       ``make clock-report``
                                       148.9 ps       146.9 ps
bank and macro gate enables, setup SS  none           62.4 ps least  ``make clock-report``
====================================== ============== ============== ======================

The power's reduction is the macros' and the registers'. The clock network
draws a little more: the 2,185 gate copies and 20 macro gates switch on every
edge, where the leaf buffers they replace were fewer. The worst setup path is
the classifier's decode, from ``in_data`` to ``decode_hits``, at +35.4 ps (the
flow's own check read +27.2 ps); its launching registers now sit behind bank
gates, whose branches end later than the ungated registers beside them. At the
crossing flops cfg_clk and core_clk lie 30 ps further apart than before, within
the limit.

Whole sign-off from a clean checkout
------------------------------------

A clean clone of commit c365030 with an empty ``build/`` (a link to an empty
folder under /var/cache) built the flow and the views in 7 minutes at 8
threads; its final DEF (sha256 58d3b230...) and the five views came out
byte-identical to those of the working checkout. After the recorded figures, the
views' copies and the tools' notes were committed, the clone moved to commit
ce29a87, where no flow input had changed, and ``make signoff`` ran there alone
on the machine in 86 minutes. It rebuilt nothing. Its own checks passed: the
clock report at SS, TT and FF, the final floorplan check (74 passed), the scan
shift of all eight chains through the routed netlist, the port budgets of the
timing models and the own tests. Its sign-off run ended SIGNOFF FAIL:

============ ======== ==========================================================
check        verdict  figure, cause or reason
============ ======== ==========================================================
lock         pass     tb/ and tests/cases/ equal the locked files
design       pass     14 items
bench        pass     17 items, 12 runs; transmit line rate 996, receive 1,000
coverage     pass     98.99% of lines, 98.32% of branches
mutants      pass     27 of 30 (90%); control 19 of 20 (95%) and one equivalent
gatesim      pass     the 12 runs on the synthesized and the final netlist, four starts each
size         pass     70,503 cells
equiv        pass     final netlist equal to the synthesized one, scan_en low
rtl          pass
structure    pass
crossings    pass
frozen       n/a      the configuration freezes nothing
placement    pass     87,180 placed cells
macros       pass
grid         pass
routing      pass     0 violations, opens or shorts on 88,733 signal nets
antenna      n/a      the kit has no antenna rules
power        pass     62.5 mW, workload at TT
ir           pass     VDD 0.87%, VSS 0.99%, both at a clock leaf of region X
drc          pass     258 rules; 104,080 markers in stock rules, not judged
lvs          pass
corners      pass
parasitics   pass
slack        pass     setup +35.4 ps (func, SS); hold +8.0 ps (FF); 39 of 39 items
clocks       pass     clock-pin slew 45.9 ps at TT; port registers within their skew
electrical   pass     worst slew 279 ps at SS against 320
sdc          pass     22 items, both modes
constrained  pass     19 items
exceptions   pass     10 exceptions, each with a reason
rebuilt      pass     LEF, SS and FF models and both SDC files equal the built ones
levels       n/a      no macro is a hardened block with a GDS and no netlist
goals        open     transmit line rate 996 per mille against 1,000; die 51,900 um2
faults       FAIL     the floorplan check fails on the clean copy without the fault
record       pass     27 of 27 figures within 2% of runs/signoff.csv
============ ======== ==========================================================

The fault item plants a turned pool macro in a copy of the project and expects
the floorplan check, run on the placed database, to pass without the fault and
fail with it. Without the fault it failed: scan_en's own net drove 28 pins, the
tree root and the RTL's 27 clock gates, which the scan stitch had left on the
port's net since they are held as the RTL places them; the limit is the tree's
fanout of 24 and its driver. The final database passed the same check, because
global route's repair had buffered that net by then. Commit b20c0cf moves the
RTL's clock gates into the scan_en tree, freed from their hold for the move.

On the database of commit b20c0cf (DEF sha256 90d173eb...) the own checks pass:
the floorplan check on the placed and the final design (74 of 74), the clock
report (core_clk insertion 337.1 ps, skew 40.4 ps, crossing flops 66.4 ps apart,
taps 123.9 to 147.1 ps, the least gate enable slack 65.0 ps), the port budgets
(AXI4-Lite outputs' hold margin at FF 35.0 ps, least hold margin 25.5 ps at the
TLP inputs), the scan shift on the placed and the routed netlist, the
equivalence proof, and 6,833 hold buffers (896 at macro inputs, 2,631
functional, 3,306 shift-mode). The sign-off's fault item and its early items
(``make early``) pass. The whole sign-off of b20c0cf from a clean checkout, and
``--record`` on its figures, have not been run yet.

Room for the descriptor store
-----------------------------

``make room`` reports the free row area of the frozen outline and the global
route's use of the horizontal gcell edges in the strip x 110.4 to 140.4 um, y
108.1 to 123.1 um, below and west of the notch's inner corner, where record 012
overflowed. The estimate of the descriptor store of record 012 (16 peers x 16
slots x 26 bits as scan flops, with the enables and read path that record 012
measured) is 4,242 um2.

====================================== ================== ==================
figure                                 release 1.1        ce29a87
====================================== ================== ==================
free row area at placement             15,475 um2 (46.5%) 18,110 um2 (54.5%)
free row area at global route          14,969 um2 (45.0%) 16,904 um2 (50.8%)
free row area in the strip, at GR      205.5 um2          175.5 um2
strip's horizontal edges, use at GR    31.1%              36.9%
strip's edges at or over capacity, GR  5                  10
store against the outline's free area  0.28               0.25
store against the strip's free area    20.7               24.2
====================================== ================== ==================

The outline has 1,935 um2 more free row area at global route than in release
1.1, and the store needs a quarter of it. The strip itself has less room than
before: the store cannot sit there, and its registers and read path must spread
over the free rows west and south of the pool, with their wires to the framer
crossing the strip.

Not run or not checked
----------------------

- The ``--record`` run covered the items that yield the main figures; the
  bench's figures in ``runs/signoff.csv`` stand from record 017, since no bench
  input changed their cycles. The whole sign-off of the clean clone compared
  them all.
- The clean clone built the flow and the views at commit c365030, before the
  recorded figures, the views' copies and the documents were committed; ``make
  signoff`` then ran in the same clone at the release commit, where no flow
  input had changed, and rebuilt nothing.
- Own checks seen failing on bad inputs: the floorplan check's utilization bound
  with the target set to 40% (exit 1), the clock report's bank gate enables
  with core_clk at 700 ps (worst -126.5 ps, exit 1), the equivalence script with
  one multiplexer of the ungated copy on another gate's enable (exit 1), and the
  scan_en fanout check on three trial databases (49 to 67 pins). The clock
  stage's failure branches for the scan_out path and the port buffer were not
  driven by a bad input.
- ``make hold-buffers`` counts a shift-mode endpoint only where its slack is
  lower than the functional one by more than 0.5 ps, since some 5,900 endpoints
  have the same slack in both modes to within 0.1 ps. Counted strictly, about
  1,800 buffers would change sides by chance.
- The strip of ``make room`` is a choice (30 x 15 um at the notch's inner
  corner); record 012 names only the overflowing edge and the corner.
- The pacer's unit bench still reports four misses and the RX path's unit bench
  does not build, as before this release; neither runs in CI or the sign-off.
- The trial figures of the power, hold and shift-mode tables come from
  databases that are not kept.
- The mutant draw of the gated RTL (27 of 30 caught) has a new survivor, 17:
  the pacer's rate memory write gate clocked by the inverted clock. It was not
  studied; the README lists it.
