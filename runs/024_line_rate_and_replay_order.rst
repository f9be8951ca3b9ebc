Line rate, replay order and the layout of the head
==================================================

The sign-off of record 022 failed on one goal, the sustained workload's
transmit line rate (999 per mille against 1,000), and the TX unit bench's
``replayorder`` case ran as a listed miss. This record gives the causes and
mends of both, a defect that the new tests found in the first mend, and the
layout and sign-off of commit 600f5f5, which holds them, the clock stage of
record 023 and a slew mend of the ECO stage.

Transmit line rate
------------------

The workload run of commit 57d0059 lost two MAC cycles inside its window of
about 2,800, which the figure's rounding down turns into 999. A trace of the
sender and the pacer around them showed one peer's TLPs arriving alone while
the other peers had nothing queued. The pacer granted peer 9 at its next-send
time, but the framer was writing a TLP into peer 9's open frame, and the grant
waited 10 core cycles for that TLP's last beat. The 8-entry TX crossing ran
empty in that time:

::

    core 24486  grant of peer 9 taken          the data queue empty
    core 24489  close asked of the framer
    core 24497  last beat of the frame before enters the TX crossing
    core 24498  close done, after the TLP in progress
    core 24505  first beat of peer 9's frame enters the TX crossing
    mac 17523, 17524  mac_tx_tvalid low

A peer's pacing gap is counted from its frame's start (specification, Pacing),
and the locked bench's pacing run holds every gap to the interval plus a
constant latency, so the wait cannot be taken back by pacing. The mend closes
the frame before the grant asks for it. The pacer marks a peer due from a lead
before its next-send time until it is granted, and the framer closes a due
peer's open frame after the TLP in progress when no closed frame of that peer
waits. Five forms were run in the sign-off bench's workload and pacing runs,
the workload at nine core periods from -2% to +2% of the nominal:

================================================ ========= ========== ========
form                                             nominal   periods at pacing
                                                 period    1,000      run
================================================ ========= ========== ========
lead of 32 cycles (commit 14c00ce)               1,000     8 of 9     fail
lead of 32, no close while the peer's next TLP   999       7 of 9     fail
waits
lead of 16                                       1,000     8 of 9     pass
lead of 8                                        1,000     8 of 9     pass
lead of 16, no close while the peer's next TLP   1,000     9 of 9     pass
waits (commit f618519)
================================================ ========= ========== ========

With a lead of 32 the pacing run failed: at the start of its second stream the
framer closed peer 10's second frame at 53 beats where the grant had found 87
before, so the next grant came before the round trip's backoff had reached the
interval. A peer whose next TLP already waits at the framer's input fills its
frame at once, so its frame now stays open, and the lead is 16 cycles.

The TX unit bench's new ``closeahead`` case, written from the specification
after the mend, then found grants answered with no frame (62 to 120 of about
420 grants a seed): when the framer's own close landed a cycle or two before
the grant decided, the peer-state copies did not show the closed frame yet and
the open frame was gone, so the grant was dropped and the frame left on the
next grant 12 cycles later. A grant now drops only after four cycles, in which
the copies catch up, and a close that finds no frame is decided once more
(commit d27f01a). The pacer bench's new check found the due bits reset to 0
while the eligible bits reset to 1, and they now reset to 1.

Workload transmit line rate from the sign-off bench built in a scratch folder,
at core periods around the nominal 0.888888 ns:

================ ===== ===== ===== ===== ===== ===== ===== ===== =====
core period      -2%   -1.5% -1%   -0.5% 0     +0.5% +1%   +1.5% +2%
================ ===== ===== ===== ===== ===== ===== ===== ===== =====
commit 57d0059   1,000 999   997   998   999   1,000 998   1,000 1,000
commit d27f01a   998   1,000 1,000 999   1,000 1,000 1,000 1,000 1,000
================ ===== ===== ===== ===== ===== ===== ===== ===== =====

At -0.5% the gap left is a grant that finds the first TLP of a new frame in
progress, which no earlier close can help.

Replay order
------------

In the ``replayorder`` case a grant frame that had entered the sender's data
queue before a NAK kept the sequence number that the peer state gave it before
the send sequence moved back, and left right after the replay's first frame
(peer 1 received 0 1 1, 2 4 3 4 and 9 13 10 11 12 13). A grant send that the
peer state took between the NAK and the replay's own send took the replay's
first sequence number instead, and the replay's second frame went ahead of it.
Commit 06ed316 withdraws every queued frame of the peer when the NAK's or
expiry's result moves the send sequence back, reports a withdrawn grant frame
with no beats, and holds a grant of that peer while the NAK or expiry is in the
peer-state pipeline. The replay sends the withdrawn frames again in sequence.
``replayorder`` passes on all seeds, and the new ``replaygrant`` case, a grant
at 40 offsets round a NAK, failed on 30 of them before the mend and on none
after.

Tests of the head's RTL
-----------------------

=============================================== =================================
run                                             result
=============================================== =================================
``tests/unit/tx_run.sh``                        123 passed, 0 failed, no listed miss
``tests/unit/pacer_run.sh``                     8 passed
``tests/run_own.sh``                            8 passed
``signoff run --only design,bench`` (12 runs)   all pass, workload 1,000 and 1,000
=============================================== =================================

Layout
------

A clean clone of commit d27f01a ran ``make views`` on 8 threads in 18 minutes.
Synthesis gave 81,947 cells. Global route ended with no gcell edge over
capacity (core_clk +10.5 ps before detailed routing), the router with no
violation, and the ECO stage's check with core_clk +18.7 ps, cfg_clk +19.9 ps
and hold +8.6 ps at FF.

The first sign-off of that layout was stopped after its electrical check failed
on 14 pins over the slew limit at SS, up to 328.9 ps against 320, all on the
test enable net of one bank gate's 14 copies (``clockgate$_167``). One BUFx2
drives the test enable of every copy of a bank gate, on a net that the repairs
leave alone (``flow/cts.tcl``), and these copies spread it far. The checks that
had ended by then passed: rebuilt, lock, size, placement, structure, design,
grid, crossings, lvs, macros, coverage, parasitics, slack, corners and rtl.
Commit 600f5f5 has the ECO stage take each such driver to the next size until
its worst pin sees at most 280 ps in the stage's own timing. On the same routed
database two drivers went to BUFx4, whose worst pins read 177.1 and 179.8 ps,
and the ECO check read core_clk +18.7 ps and cfg_clk +20.1 ps. Only the ECO
stage and those after it ran again. The own checks of the final layout, with
the layouts of record 022 beside it:

========================================= ============== ============== ==============
figure                                    caca6cc        ca0d396        600f5f5
                                          (record 022)   (record 022)
========================================= ============== ============== ==============
core_clk insertion at SS, limit 350 ps    361.3 (miss)   350.6 (miss)   340.1
taps, plan 140 +- 20 ps                   125.1 to 131.7 119.0 to 126.5  129.9 to 137.5
core_clk skew, SS, TT, FF                 38.5 at SS     42.6 worst     32.8, 42.6, 50.2
cfg_clk insertion, apart at crossings     362.9, 27.2    not recorded   370.8, 53.8
hold buffers, limit 7,500                 7,165          7,897 (miss)   7,142
least port hold margin at FF              17.4 (TLP in)  12.9 (TLP in)  21.9 (TLP in)
AXI4-Lite inputs' setup at SS             564.3          544.0          527.6
floorplan check                           76 passed      76 passed      76 passed
strip edges at capacity, free strip rows  18, 184.9 um2  6, 200.1 um2   8, 189.7 um2
scan shift, 8 chains                      pass           pass           pass
========================================= ============== ============== ==============

The hold buffers split into 426 at macro inputs, 3,133 functional and 3,583 in
shift mode, the same as before the slew mend, and the port budgets moved by
1.3 ps at most. The clock stage left tap R 3.5 ps over its aim of 130 ps after its six
trim rounds, with three SLVT BUFx12f on its trunk, and tap R routed at 137.5 ps. A four-state run of the synthesized netlist
(``tools/four_state.sh --netlist``) left no control output unknown.

Sign-off
--------

``signoff run signoff/teb_bridge.toml -j 10 --record`` ran on the clean clone
of commit 70ba8a9, which holds the 600f5f5 layout's views, in 1 hour 11
minutes beside the CI run below, and ended SIGNOFF PASS (record wrote
``runs/signoff.csv``):

::

    PASS  electrical   13 of 13 items passed, 2125 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS teb_bridge: 30 passed; not applicable: frozen, antenna, levels, record

========================================= ============== ============== ==============
figure                                    release 1.3    caca6cc        600f5f5
========================================= ============== ============== ==============
setup slack, worst (func, SS)             +30.4 ps       +47.8 ps       +27.1 ps
hold slack, worst                         +6.8 ps        +7.8 ps (FF)   +4.5 ps (shift, FF)
power at TT, workload                     63.9 mW        64.0 mW        64.5 mW
IR drop VDD, VSS                          1.04%, 0.96%   0.72%, 0.93%   1.12%, 1.06%
worst slew at SS, limit 320 ps            315.5 ps       283.3 ps       270.1 ps
clock-pin slew at TT                      46.8 ps        47.1 ps        47.9 ps
synthesized cells                         81,463         80,530         81,933
coverage, lines and branches              98.92, 98.40%  99.08, 98.57%  99.10, 98.59%
mutants, all and control                  27/30, 19/20   27/30, 18/20   26/30, 17/20
NAK to replay, MAC cycles                 15             14             14
transmit line rate                        1,000          999 (fail)     1,000
========================================= ============== ============== ==============

The worst setup path runs from the framer's free-page map to its page
register, and the worst hold path is the AXI4-Lite input ``csr_wdata[24]`` in
shift mode at FF; the functional mode's least hold slack is +8.5 ps at FF.

The mutant draw left survivors 0, 3, 5, 18, 90, 96 and 102. Survivors 3, 5,
18 and 102 are those of record 022 and earlier at their present numbers, with
their arguments or own tests in the README. Survivor 0 takes away the pacer's
lead for due peers; the pacer bench fails on it on all 8 seeds, while the
sign-off's bench passes because frames still leave, later. Survivor 90 leaves
``next_yield`` out of the core reset, which is equivalent at the ports since it
loads 0 at the second reset edge. Survivor 96 stops the data queue's write at
its last place, and the TX unit bench's new ``replayfill`` case, whose replays
of six peers fill that place while the MAC stalls, fails on it on all three
seeds (commit 4efd54d).

``.ci/run`` passed 7 of 7 steps in 20 min 37 s in a clean clone of 70ba8a9 with
an empty HOME, its test command drawing the same mutants (26 of 30 and 17 of
20).

Not run: a release sign-off (``--release``), the ``replayfill`` case in gated
mode, a four-state run of the routed netlist, and a review of the sender's
withdrawal of frames from the specification alone.
