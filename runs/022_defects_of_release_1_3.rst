Seven defects of release 1.3: RTL mends, layout and sign-off
=============================================================

Simulation at the ports found seven defects in release 1.3 (record 021): a cfg
reset alone cleared RESTART_NUMBER, a restart of one peer moved the number of
another peer's waiting handshake, the receive side left a TLP's digest out of
its size, the ingress took a 3DW TLP of 65 dwords that the receiver fails, a
table write just before both resets landed after them, a table access met by a
core reset alone could answer OKAY wrongly, and the sender applied its order
only as jobs entered its queue. The README lists each mend with its commit and
the test that failed on the release RTL and passes now.

RTL and tests
-------------

Each new test was written from the specification and the defect's
description, and was run on the release RTL first, where it failed:

::

    remote_restart resets: restart frame to peer 4 carries 1, which the remote slice recorded
    remote_restart pair: 0 of the 20 TLPs delivered (7 of 7 rounds)
    tlp_length digest: first TLP out with dwen 1, not 3; rx_bad_header 10, frames_replayed 15
    tlp_length oversize: tlp_malformed 0, expected 1; 0 of 20 TLPs out
    csr_reset both_resets: entry 8 reads 00000300 in 48 of 48 rounds, 48 responses with nothing outstanding
    csr_reset core_reset: 12 of 64 rounds answer OKAY wrongly
    four_state on the synthesized netlist: 2,840 unknown values on tlp_in_ready, tlp_in_np_credit, mac_tx_tvalid
    TX unit bench replayfirst, answerfirst, restartstop, sendorder, replayorder: 3 of 3 seeds fail

On the mended RTL all pass but ``replayorder``, which runs as a listed miss:
after a NAK, a grant frame of the same peer that was queued before it still
leaves after the replay's first frame with its old sequence number.

A four-state run of the mended synthesized netlist still went unknown on
``mac_tx_tvalid``: a peer's reply deadline, which has no reset, was compared
while its handshake waited for the first restart frame. Commit f0bff1e loads
the deadline as the handshake begins, and the run then left no control output
unknown (three releases of the cfg reset, 0 unknown values, 5 frames).

Global route below the notch corner
-----------------------------------

The first layout of the mended RTL (before f0bff1e's deadline change, with
the release's scripts) left two gcell edges one track over capacity at global
route, at x 140.2 to 140.8 um, y 120.8 to 123.1 um, in the column below the
notch's inner corner. An earlier scratch layout with the sender of release
1.3 and the other mends had routed with none over, and the mended RTL had 324
fewer synthesized cells, so the column, which release 1.3 left with 23 edges at
capacity, sat on the limit. The attempts, each judged at global route from the
same clock-tree database:

============================================== ===========================================
change                                          edges over capacity
============================================== ===========================================
none (M2 to M4 keep a quarter)                  2, at the corner
region adjustment on M4 over the column         5: the region's adjustment is taken off on
                                                top of the layer's, so capacity fell
M4 keeps 15% everywhere                         1, at the corner
M4 20%, M6 5%                                   1, at the corner
M4 15%, M6 5%                                   1, at the corner, on M2
bank gate groups split at the corner            no group straddled it, the tree was the same
rows stop 3 um short of the corner              0 at the corner; 2 elsewhere (x 156.8 um
                                                under the notch, x 52.4 um among the RX
                                                payload macros)
the same, and M2 to M4 keep a fifth             0
M2 to M4 keep a fifth, release 1.3's rows       2
============================================== ===========================================

The congestion report showed the corner's overflow on M2, where the cells near
the corner are reached, so raising M4 and M6 capacity did not clear it. The
channel takes the cells off the corner's M2, and the fifth covers the edges that
each new placement moved around. Commit caca6cc holds both. Detailed routing
then ended with no violation, and the ECO stage with core_clk slack of +44.9 ps
and cfg_clk +47.5 ps at the flow's own check. A clean clone of caca6cc ran
``make views`` and rebuilt a final DEF byte for byte equal to the scratch
build's (sha256 7645ecc7...).

Own checks of the caca6cc layout
--------------------------------

``make clock-report`` missed one target: core_clk insertion reached 361.3 ps at
SS against 350, at the registers behind region T's bank gates (T gated tree
330.5 to 361.3 ps). Every tree below the taps came out about 10 ps later than in
the layout without the channel, whose clock stage read 351.4 ps for the same
tree, and release 1.3 read 344.6. The channel changed global placement
throughout: the pacer's and CSR's registers now spread under the notch, far
from tap P. No attempt to bring the insertion back was made. The other clock
targets passed: skew over all regions 38.5 ps, taps 125.1 to 131.7 ps,
cfg_clk 362.9 ps and 27.2 ps apart at the crossing flops, clock-pin slew 45.3 ps
at TT.

``make check-final`` passed 76 checks (utilization 54.4% without the tree and
hold buffers, 58.6% with them), ``make scan-shift`` flushed all eight chains,
every port budget was met (least hold margin 17.4 ps at the TLP inputs at FF,
AXI4-Lite inputs' setup 564.3 ps against 744.8), ``make hold-buffers`` counted
7,165 (873 at macro inputs, 2,950 functional, 3,342 shift-mode), and ``make
room`` counted 18 strip edges at capacity and 184.9 um2 of free rows in the
strip. ``tests/run_own.sh`` passed 7 of 8: ``frame_limit`` failed.

The race that frame_limit found
-------------------------------

In the frame_limit run a replay's send result landed in the cycle that the
queue head, a grant's frame, started its reads. The replay entered ahead of the
started head, the head's frame then took the replay's place when it left, and
so the grant's frame was sent twice and the replay's first frame was lost
(FRAMES_REPLAYED 153 against 154, and an NP_LIMIT update to peer 9 late by
5,011 cycles). Commit 8ba08a5 makes the head wait one cycle on a replay's send
result and asserts that a frame leaving from the queue is its head. With it,
frame_limit passes. The layout of caca6cc does not have it.

Sign-off of the caca6cc layout
------------------------------

``signoff run signoff/teb_bridge.toml -j 6 --record`` ran on the scratch build
of caca6cc's RTL and scripts, whose final DEF equals the clean clone's, from a
checkout of the commit with the new views, in 2 hours 5 minutes. It ended
SIGNOFF FAIL on one check, with 29 passed and frozen, antenna, levels and
record not applicable (record wrote ``runs/signoff.csv``):

::

    FAIL  goals        2 of 3 items passed, 0 s
            fail bench_tx_line_rate_permille: 999 (at least 1000)
    SIGNOFF FAIL teb_bridge (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, record

The workload run read ``tx_line_rate_permille 999`` and
``rx_line_rate_permille 1000``. The branches that each held part of the mends
had read 1,000 in their own bench runs, and the sender's branch read 998 after
defects 1 and 2 alone, so the figure moves by a per mille or two from one RTL
build to the next.

========================================= ============== ==============
figure                                    release 1.3    caca6cc
========================================= ============== ==============
setup slack, worst (func, SS)             +30.4 ps       +47.8 ps
hold slack, worst                         +6.8 ps        +7.8 ps (FF)
power at TT, workload                     63.9 mW        64.0 mW
IR drop VDD, VSS                          1.04%, 0.96%   0.72%, 0.93%
worst slew at SS, limit 320 ps            315.5 ps       283.3 ps
clock-pin slew at TT                      46.8 ps        47.1 ps
synthesized cells                         81,463         80,530
coverage, lines and branches              98.92, 98.40%  99.08, 98.57%
mutants, all and control                  27/30, 19/20   27/30, 18/20
NAK to replay, MAC cycles                 15             14
transmit line rate                        1,000          999 (fail)
========================================= ============== ==============

The mutant draw left survivors 2, 4 and 18 (all) and 96 and 102 (control).

Layout of the head
------------------

A clean clone of commit ca0d396, which adds 8ba08a5 to caca6cc's RTL and
changes no flow input, ran ``make views`` while the sign-off above ran, on 8
threads. Synthesis gave 81,327 cells. Global route ended with no edge over
capacity (core_clk +14.4 ps, cfg_clk +5.4 ps before detailed routing), the
router with no violation, and the ECO stage with core_clk +18.7 ps and cfg_clk
+17.1 ps at the flow's own check (final DEF sha256 9ff62828...). The own checks
of that layout:

========================================= ============== ==============
figure                                    caca6cc        head (ca0d396)
========================================= ============== ==============
core_clk insertion at SS, limit 350 ps    361.3 (miss)   350.6 (miss)
tap latencies, plan 140 +- 20 ps          125.1 to 131.7 119.0 to 126.5 (tap P misses)
core_clk skew, worst corner               39.8           42.6
hold buffers, limit 7,500                 7,165          7,897 (miss)
least port hold margin at FF              17.4 (TLP in)  12.9 (TLP in)
AXI4-Lite inputs' setup at SS             564.3          544.0
strip edges at capacity, free strip rows  18, 184.9 um2  6, 200.1 um2
floorplan check                           76 passed      76 passed
scan shift, 8 chains                      pass           pass
========================================= ============== ==============

The head's layout misses three own targets where caca6cc's missed one, and it
has had no whole sign-off. Placement moved again with the one-term change of
8ba08a5, and the hold buffers rose by 732, most of them in shift mode (4,153
against 3,342), where the scan links follow the new placement.
