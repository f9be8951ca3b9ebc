Release 1.3: frame descriptors out of the retransmit pool
=========================================================

Release 1.2 (record 020) left one check of the sign-off open: the workload run's
transmit line rate read 996 per mille against 1,000. Records 004 and 012 traced
it to the pool's room. A frame held in the pool took a descriptor beat besides
its TLP beats, and the writer waited for pages while the line idled. Release
1.3 keeps the descriptors in a store of flops beside the ring entries
(``teb_tx_descriptor_store``, 16 peers x 16 slots x 24 bits), so the pool holds
TLP beats alone.

Specification, review and RTL
-----------------------------

The specification was changed first (Frame descriptors, Descriptor store,
Replay budget). The descriptor shrank from 26 to 24 bits, since the last beat's
dword enables are contiguous and fit in 2 bits. Each slot is one 24-bit register
behind a bank clock gate of its own, so a slot costs a flop per bit and no
enable multiplexer. The read mux is a 16:1 slot mux inside each peer's group and
a 16:1 peer mux, registered once in the sender beside the pool read address.
The sender's header now leaves while the first pool read is 2 cycles old, which
brought the workload run from 999 to 1,000 and the replay start from 7 to 5
cycles.

The change was reviewed like the plan, from the specification alone, and eight
findings came back (``doc/design_review.rst``, rows m to u). Directed tests
written from the specification in the TX unit bench then showed one of them as a
real fault: a leftover expiry or a NAK presented in the cycle that the newest
frame's close was taken made the speculative replay lookup read the slot one
cycle before its registered write landed, and the frame was replayed with the
descriptor of the frame a ring turn earlier, or of an unwritten slot.

::

    expiryrace seed 1, gap 3: expiry and close of seq 39 at cycle 6791; the lookup
    at 6792 read slot 7 holding seq 23's descriptor; sent LENGTH 25, P 2 against
    the framer's 9 beats (LENGTH 11), P 1

The store's write register now also answers a lookup of its own slot (commit
d36bd77), and ``expiryrace``, ``nakrace``, ``slotreuse``, ``resetslots``,
``ackreplay`` and ``replay`` pass with 3 seeds. The unit benches run in CI.

Layout
------

Synthesis grew from 70,503 to 81,463 cells (sign-off size check) and from
12,456 to 14,780 um2 of standard cells, of which 6,177 registers and 257 bank
gates are the store's. The outline stays frozen. Three placements of the store
were judged at global route, each a full flow from the same RTL.

===================================== ============ ============ ============ ============
figure                                free         box round    box south    box 16 um
                                                   tap T        of tap T     further north
===================================== ============ ============ ============ ============
global route, edges over capacity     0            3            0            0
strip's edges at capacity, GR         not read     not read     11           48
setup at global route                 +21.0 ps     +18.9 ps     +23.4 ps     +31.8 ps
core_clk insertion, latest (SS)       381.7 ps     not routed   352.7 ps     337.5 ps
cfg_clk at the crossing flops (SS)    met          not routed   met          105.4 ps
hold buffers                          8,487        not routed   7,452        6,970
===================================== ============ ============ ============ ============

Left free, global placement put the store in the north among the RX payload
memories, region X's registers moved off their tap, and the latest register of X
came to 381.7 ps. A box round tap T held only the store's registers at first;
its slot muxes, which synthesis names by number, stood in a ring round the box
and global route overflowed one edge at its south side. With the muxes found as
the cells that take two or more inputs from the store, the same box pushed the
RX deframer under the notch, and three horizontal edges at the notch corner
were one track over:

::

    violation type: Horizontal congestion
        comment: capacity:20 usage:21 congestion:1
        bbox = (140.2200, 120.2700) - (140.7900, 120.8400)

The box from (16, 30) to (100, 88) um, south of tap T and west of the pool,
left no edge over capacity and the strip below the notch corner with 11 edges at
capacity, as in release 1.2. It missed the insertion limit in region R alone:
tap R's trunk, which wraps under the notch, stayed late at every LVT size. The
clock stage now gives a tap that stays late after its trims SLVT trunk buffers.
Tap R came to 133.7 ps after routing, and core_clk insertion to 344.6 ps.

Two own checks were changed on this database, each because it measured another
thing than its target states. The floorplan check judged the final database's
utilization with the clock tree and hold buffers against the placed design's
target of 54% and 2 points, while the floorplan puts them on top of it. It now
judges the cells less those added by the clock stage and hold repair (54.5%),
and prints the whole (58.6%). The clock report counted the peer-state memory's
read gate among the crossing flops, since a table request from cfg_clk enables
it. Its clock pin stands a gate delay before the macro's (263.6 ps at SS), which
read some 95 ps before cfg_clk's latest register against the 80 ps allowed. It is
now listed apart, and its enable meets setup against its early clock by 38.3 ps.
The crossing flops lie 41.8 ps apart.

Whole sign-off from a clean checkout
------------------------------------

A clean clone of commit e895e68 ran ``make signoff`` with an empty ``build/``
on 8 threads for the flow and 5 jobs for the sign-off, beside a run of
``.ci/run`` with an empty HOME in another clone (7 of 7 steps passed) and later
a scratch flow. It took 3 hours 38 minutes, 2 hours 42 of them in the sign-off,
and rebuilt a final DEF byte-identical to that of the scratch build whose
figures ``runs/signoff.csv`` holds (sha256 49fa91bc...). Its own checks passed:
the clock report at SS, TT and FF, the final floorplan check (76 passed), the
scan shift of all eight chains through the routed netlist, every port budget
of the timing models, and the own tests (5 passed). Its sign-off run ended
SIGNOFF PASS:

============ ======== ==========================================================
check        verdict  figure, cause or reason
============ ======== ==========================================================
lock         pass     tb/ and tests/cases/ equal the locked files
design       pass     14 items
bench        pass     17 items; transmit line rate 1,000, receive 1,000
coverage     pass     98.92% of lines, 98.40% of branches
mutants      pass     27 of 30 (90%); control 19 of 20 (95%) and one equivalent;
                      survivors 2, 4, 18, 100
gatesim      pass     24 items
size         pass     81,277 cells, buffers and ties aside (81,463 synthesized)
equiv        pass     final netlist equal to the synthesized one, scan_en low
rtl          pass     15 of 96,835 compare points rest on 20,000 random cycles
                      (the pacer's schedule delay), not on a proof
structure    pass
crossings    pass
frozen       n/a      the configuration freezes nothing
placement    pass     98,667 placed cells
macros       pass
grid         pass
routing      pass     0 violations, opens or shorts on 100,223 signal nets
antenna      n/a      the kit has no antenna rules
power        pass     63.9 mW, workload at TT; macros 31.2 mW, clock 15.6 mW
ir           pass     VDD 1.04%, VSS 0.96%, both at a clock buffer
drc          pass     258 rules on 111 of 552 windows; 102,761 markers in stock
                      rules, not judged
lvs          pass
corners      pass
parasitics   pass
slack        pass     setup +30.4 ps (func, SS, tlp_in_valid to the classifier);
                      hold +6.8 ps (shift, FF, csr_wdata[30]); func hold +8.0 ps
clocks       pass     clock-pin slew 46.8 ps at TT; port registers within their
                      skew
electrical   pass     worst slew 315.5 ps at SS against 320, a scan_en buffer
sdc          pass     22 items, both modes
constrained  pass     19 items
exceptions   pass     10 exceptions, each with a reason
rebuilt      pass     LEF, SS and FF models and both SDC files equal the built ones
levels       n/a      no macro is a hardened block with a GDS and no netlist
goals        pass     transmit line rate 1,000 per mille; die 51,900 um2
faults       pass
record       pass     27 of 27 figures within 2% of runs/signoff.csv
============ ======== ==========================================================

``signoff run signoff/teb_bridge.toml --release`` then ran on the same build,
checked out at the commit tagged ``v1.3`` (a347ba8, which changes no flow input
after e895e68), with 8 jobs in 2 hours 2 minutes, and ended SIGNOFF PASS with
the same 31 checks passed and frozen, antenna and levels not applicable.

An earlier clean run of commit ceb4305, with the same flow inputs, rebuilt the
same final DEF and passed its own checks; the machine stopped during its
sign-off, so its verdict is not known. The electrical check's worst slew, a
scan_en buffer's input at 315.5 ps, lies 4.5 ps inside its limit.

Figures
-------

The sign-off figures come from ``signoff run --record`` on a scratch build whose
final DEF equals the clean run's byte for byte (sha256 49fa91bc...), on the items
that yield them (bench, size, placement, routing, power, slack, constrained,
exceptions, with electrical and clocks; all passed). The own figures come from
the make targets named.

====================================== ============== ============== ======================
figure                                 release 1.2    release 1.3    measured by
====================================== ============== ============== ======================
transmit line rate, workload           996            1,000          ``signoff`` goals
same, core period 1% shorter, longer   not run        998, 994       scratch bench runs
power at TT, workload                  62.3 mW        63.9 mW        ``signoff`` power
synthesized cells                      70,503         81,463         ``signoff`` size
cell area                              16,218 um2     19,317 um2     ``signoff`` placement
placed utilization of the rows         45.1%          54.3%          ``make check-floorplan``
free row area at placement             18,250 um2     15,195 um2     ``make room``
free row area at global route          16,980 um2     13,858 um2     ``make room``
free row area in the strip, at GR      174.3 um2      192.7 um2      ``make room``
strip's edges at capacity, GR          11             23             ``make room``
final utilization, without tree and    49.3%, with    54.5%, 58.6%   ``make check-final``
hold buffers, and with them            them           with them
wire length                            816,095 um     982,480 um     ``signoff`` routing
setup, worst (func, SS)                +24.6 ps       +30.4 ps       ``signoff`` slack
hold, worst (FF)                       +8.0 ps        +6.8 ps        ``signoff`` slack
hold buffers                           6,727          6,663          ``make hold-buffers``
AXI4-Lite outputs' hold margin, FF     36.1 ps        54.9 ps        ``make port-budgets``
AXI4-Lite inputs' setup time, SS       479.2 ps       696.9 ps       ``make port-budgets``
least port hold margin                 26.3 ps        20.3 ps        ``make port-budgets``
core_clk insertion, latest (SS)        337.2 ps       344.6 ps       ``make clock-report``
core_clk skew over all regions (SS)    44.6 ps        35.9 ps        ``make clock-report``
cfg_clk at the crossing flops (SS)     51.6 ps        41.8 ps        ``make clock-report``
taps                                   123.3 to       123.7 to       ``make clock-report``
                                       146.9 ps       133.7 ps
bank and macro gate enables, setup SS  44.9 ps least  38.3 ps least  ``make clock-report``
replay start, NAK and expiry           7 cycles       5 cycles       ``tests/replay_latency``
====================================== ============== ============== ======================

===================================== ============ ======== ============ ======
hold buffers by endpoint              macro input  function shift mode   total
===================================== ============ ======== ============ ======
commit d9ceeff (record 020)           864          2,795    3,068        6,727
release 1.3                           364          2,868    3,431        6,663
===================================== ============ ======== ============ ======

Release 1.2's worst setup path, the framer's free-page map to its page
allocation, ran through a chain of 20 gates that found the first free page. The
map bit of a taken page now clears a cycle after the allocation, from a
registered page. The flow's worst core_clk paths after the ECO stage now run
from the ``tlp_in_valid`` input to the classifier's input register (+26.8 ps at
SS, ``reports/10_eco_paths.txt``), and no framer path is among them.

Not checked
-----------

The line rate holds at the nominal period only: with the core period 1% longer
the workload run read 994. The AXI4-Lite inputs' setup time at SS rose from
479.2 to 696.9 ps against the budget of 744.8 ps, and the cause was not traced.
The electrical check's worst slew rose from 238.9 ps (record 020) to 315.5 ps,
4.5 ps inside the limit, at a scan_en buffer, and the scan_en tree was not
studied. The store's slots have no reset, and no gate-level run started them
from random values. The specification's estimates of the store stand beside
the measured figures (Descriptor store).

After this run, a new RX unit bench case showed the ACK request of non-posted
egress waiting up to 140 cycles against the specification's 32. It runs as a
listed miss (README). A fix in the RX path met the bound in the unit bench, and
its first scratch layout from this release's scripts left 9 global-route edges
one track over capacity in the column at x = 140.2 to 140.8 um, y = 92 to 123
um, the strip below the notch whose edges stand at capacity here:

::

    violation type: Horizontal congestion
        comment: capacity:23 usage:24 congestion:1
        bbox = (140.2200, 93.4800) - (140.7900, 94.0500) on Layer -

No layout change for it was tried, and the fix is not part of release 1.3.
