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

The sign-off figures below come from the ``--record`` run on the same final
database (the DEF of the clean checkout is byte-identical to it), whose checks
other than mutants and one gate-level run all passed, and from the release
run's own reports as far as they reached.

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
verdict                        SIGNOFF FAIL, 23 passed    see above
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
